Run 018: two builds from empty build folders, the ECO's setup and SRAM output passes, the top tree's insertion fault
=======================================================================================================================

What was run
------------

- **018a**: ``make signoff`` in a fresh clone of commit 8485fca with an empty
  build folder, eight threads. Both levels were built from empty to GDS with
  their ECOs; the slice's and the top's whole ``signoff run --record`` ran.
  The session stopped the run during the own checks (after the reset
  simulation), so the flat timing, clock tree, IR split, scan simulation and
  ``make handoff`` of this run did not run.
- **018b**: ``make signoff`` in a fresh clone of commit f05cd4d (the top
  tree's insertion fix below) with an empty build folder, eight threads. It
  was stopped in the top's ECO, pass 2, when the session ended; nothing of it
  was signed off.
- A trial of one ECO pass (flow/common/eco_pass.tcl of 8485fca) on run 017h's
  fourth pass, in a scratch folder.
- CI (``.ci/run`` in a clean clone, empty HOME) on 8485fca: 7 of 7 passed.

018a, sign-off (commit 8485fca)
-------------------------------

- ``mbf_slice``: SIGNOFF PASS, 27 passed.
- ``gubbio_mbf``: SIGNOFF FAIL, 26 passed (recorded in runs/signoff.csv):
  setup -0.552 ns, hold +0.020 ns, 137.05 mW.

  - crossings: passes on the design; it fails only because the pending row
    ``gubbio_mbf:crossings`` still stood ("nothing fails under the pending
    row"). The stitch fix of fb490bc is confirmed on a routed top; the row is
    removed.
  - slack, ss functional: ``u_zone_ram/u_macro/dout1[26]`` to
    ``u_table_fetch/next_gains[58]``, -0.552 ns, 2 of 4,755 endpoints. The
    SRAM's port 1 gives its data after the falling edge, so this is a
    half-cycle path, and its buffered net runs from the SRAM's north edge
    round the SRAM, south to the slice row (y = 20 um) and back north to the
    register west of the SRAM (about 4.8 ns of wire and buffers). Global
    route read -1.514 ns and its repair left -0.624 ns, and detailed routing
    went ahead (run 017h read +0.372 ns there).
  - electrical: slew at ``eco_buffer10700/A`` 1.027 ns (4 pins) on a 784 um
    net between two ECO buffers on the scan_out[8] route.
  - The ECO's new setup repair did not converge: its estimates of +0.07 to
    +0.24 ns read -0.24 to -0.70 ns after each pass's routing and
    extraction, and after six passes cells were still changing. The
    repaired nets have no extracted parasitics in the pass (EST-0027, wire
    load models), so the repair judges the new wires as free.
  - The zone SRAM output pass worked: it buffered dout0[10], [26] and [28]
    in pass 1 and [12] in pass 2, and electrical no longer names an SRAM pin.

018b (commit f05cd4d), as far as it ran
---------------------------------------

The top tree took the slice insertion as 2.435 ns (the slice view's max
clock tree path) where it means the mean of the min and the max, 2.258 ns:
a Tcl regular expression takes its greed from its first quantifier, so its
non-greedy ``.*?`` matched both arcs at once. Run 017h's top sinks sat
0.153 ns after the slices' mean in the flat clock report, and its top share
read 0.361 ns. With the fix the tree's target is 5.337 ns at ss (5.515 ns in
018a). Timing at global route: ss -1.172 ns, -0.695 ns after repair; after
detailed route -0.549 ns (placement parasitics); the ECO's first pass read
-0.548 ns extracted. The path is the same half-cycle SRAM read. The skew
share was not measured, since the run did not reach its own checks.

ECO trial on 017h
-----------------

On 017h's fourth ECO pass, the setup repair at a 0.05 ns margin resized four
cells on the scan_out[8] route (estimate +0.100 ns), which read -0.034 ns
after routing and extraction; hence the top's 0.3 ns ECO margin. The SRAM
output pass buffered dout0[14], [26] and [31]; 0 router markers.

Hand-off Liberty (commit 54325cf)
---------------------------------

``scripts/handoff/forwarded_liberty.tcl`` was run by hand on 017h's final
database (its views written one corner a session by flow/common/abstract.tcl),
and the read-back on the completed Liberty passed every group at ss and ff
(table in the integration notes). On the bare model it fails the forwarded
clocks and the south and east groups. ``make handoff`` with it did not run on
a build of this run.

Mutant 102 (zone_seq ``frames_left[13]``)
-----------------------------------------

An equivalence proof (scripts/mutant_proofs, entry t102, harness B): the
mutated copy inverts the flop's bit 13 for every reader, its own hold path
included, as the sign-off tool's netlist mutation does. With the invariant
"while a frame is valid, the mutant's flop equals the gold's with bit 13
flipped in odd phases" and every other flop in lockstep, SymbiYosys
k-induction (smtbmc yices, depth 4) passed in 366 s. The sanity run with the
flop held in lockstep from the first step passed at depth 4, which shows
nothing (four steps end inside the reset synchronizer), and failed as
expected at depth 16, at step 7, on the lockstep assertion of
``frames_left``. Survivor 102 is proved equivalent.

Open after this run
-------------------

- The half-cycle SRAM read path (``dout1`` to ``next_gains``) and its route;
  the next step is to place ``u_table_fetch``'s gain registers by the SRAM's
  north edge, or to stop before detailed routing when global route misses
  setup, rather than to rely on the ECO.
- The ECO's setup repair, which judges new wires as free.
- Own checks and ``make handoff`` on a build of the final commit.
