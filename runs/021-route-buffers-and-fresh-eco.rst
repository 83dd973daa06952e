Run 021: detours round slice 3, buffers at global route, and the ECO routed afresh
==================================================================================

What was run
------------

- **Probes on run 020's top** (scratch scripts, not in the repository): the
  routed slew misses that the ECO's first pass met, traced to their nets;
  the global route's guides of those nets; the nets whose guides reach far
  outside their pins' box; a congestion report of the top's global route
  with no rip-up iterations; two variants of that global route (the slice
  abstract's met5 obstruction taken off, and the top's met5 straps over the
  top strip thinned to one pair in two or in four).
- **021a**: a trial of commit bcc65a9's global route stage on run 020's
  tree (``9_cts_repair`` of commit 0fdccd9), eight threads, then its
  detailed route (six threads) and the first pass of its ECO (six threads,
  stopped in its route).
- **021a, fresh route**: 021a's first ECO pass again with the rule of
  commit 56ca058, stopped after three router iterations (14,356, 6,966 and
  5,806 violations) once the rule was seen to work, to give the release
  build the cores; and a variant that moved the pass's half-way buffers off
  the macros, stopped after four iterations (1,510 at the fourth, 021's
  own pass 1,754), not judged and not taken.
- **021**: ``make signoff`` in a fresh clone of commit bcc65a9 with an empty
  build folder, eight threads (``NUM_CORES=8 SIGNOFF_JOBS=8``), from 03:48
  on the session's clock. Commits 56ca058 and 6f938fa were pulled into that
  clone while its top was in the detailed route, before its ECO stage
  started at 05:40; the ECO ran with them (its stage stamp holds their
  ``eco_pass.tcl``). Between bcc65a9 and 6f938fa only
  ``flow/common/eco_pass.tcl`` differs; the slice had been built by then,
  and its ECO routes 44 and 2 nets again, under the new rule's 100.
- **021 slice release**: ``signoff run signoff/mbf_slice.toml --release``
  on 021's slice, in its own output folder, four jobs.
- **021b**: a trial of the global route stage with 20% slew and
  capacitance margins on its repair (a worktree of 6f938fa with that
  setting, not committed), on 021's tree, six threads, then its detailed
  route.
- **CI** (``.ci/run`` in a clean clone of commit 6f938fa, empty HOME,
  six jobs).

Cause found: nets taken round slice 3
-------------------------------------

The ECO's first pass on run 020 met 71 slew misses on the routed
extraction, the worst 5.03 ns on ``fetch_addr[5]`` (0.74 pF). The global
route had already seen them: after its repair the stage reported 100 slew
misses (worst 3.05 ns), and repair had not mended them. Their guides show
why. ``slice_rdata[10]`` runs from slice 3's pin at (2,745, 902) um to a
repair buffer at (2,350, 915) um, 400 um apart, and its guides span x 2,346
to 3,215 um and y 13 to 931 um: round slice 3's east side and back along
the south strip, some 2 mm. 55 nets of run 020's repaired global route
reach more than 150 um outside their pins' box; before repair, on the tree,
83 do, the longest 2.4 mm past its pins.

The global route overflows first where the channel between slices 2 and 3
opens into the band under the zone SRAM: at the SRAM's southwest corner (x
2,435 to 2,500 um, y 904 to 990 um) the horizontal gcells carry up to 6
nets over their capacity and the vertical ones up to 9, with the wires of
``u_out_stage``, ``u_tgc``, ``scaled`` and ``slice_rdata``. Its rip-up
iterations (38 of them) then move nets out of the band round slice 3. The
band is the only way past the SRAM's x range between y 903 and 983 um. On
run 020's global route 199 nets cross x = 2,690 um in the band, 58 in the
strip north of the SRAM and 35 over it; ``u_tgc`` has 76,606 um2 of cells
west of the SRAM and 10,705 um2 east of it, and ``u_out_stage`` about half
on each side, so ``scaled`` and ``u_out_stage``'s own nets cross with the
slice 3 table port and the SRAM's port 0.

Two probes of more room did not change it: without the slice abstract's
met5 obstruction, or with the top's met5 straps over the top strip thinned
to one pair in two or in four (met5 resources 46,689 to 55,351 and 59,838),
83, 83 and 79 nets still reached over 150 um outside their pins.

Changes
-------

- **Buffers at global route** (commit bcc65a9,
  ``flow/common/global_route.tcl``, ``route_buffer_rounds`` in the top's
  settings). After the repair and the antenna repair, the stage buffers
  the slew and capacitance misses left on the routes' parasitics by hand,
  as the ECO does: two rounds, ``buf_8``, the zone SRAM's outputs held 15%
  under their limit, clock nets named and left to the tree. On run 020's
  tree (021a) the rounds put in 35 and 7 buffers, and the stage ended with
  11 slew misses (worst 1.88 ns) and no capacitance miss, against 100 and
  4 (worst 3.05 ns); setup at ss +0.633 ns against +0.377 ns. A first
  version buffered two of the top registers' clock nets too, which moved
  their clocks and left -1.719 ns of hold at ss; clock nets are left alone
  since.
- **One buffer a macro output** (commit bcc65a9,
  ``flow/common/eco_buffers.tcl``). The SRAM outputs' nets went into the
  list by their database names (brackets escaped) next to the violators'
  timing names, and run 020's first pass put two buffers in a row on
  ``zone_load_rdata[10]`` and five more such outputs.
- **The ECO routes afresh** (commit 56ca058,
  ``flow/common/eco_pass.tcl``). A pass that routes more than 100 nets
  again removes every signal wire and routes the whole level from its
  guides. 021a's first pass (74 cells, 166 nets) routed between the kept
  wires went from 5,434 violations to 537 in ten iterations, as run 020's
  had, while the whole top routes from its guides to 0 in 16.

- **The global route stage's inputs** (the landing commit, ``Makefile``).
  The stage sources ``flow/common/eco_buffers.tcl`` since bcc65a9, and its
  stamp now lists it. Run 021's build was stamped without it, and the
  change was held back until that build was stopped, since a new input
  list reruns the stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage (021; 021a is the same database up to its ECO)
     - ss setup
     - ff hold
     - note
   * - global route, after its repair and the buffer rounds
     - +0.633 ns
     - +0.014 ns
     - overflow 0; 35 and 7 buffers by hand; 11 slew misses left (020:
       +0.377 ns, 100 slew and 4 capacitance misses)
   * - detailed route, placement parasitics
     - +1.117 ns
     - +0.051 ns
     - its three routes at 0 after 16, 15 and 23 iterations (020: 16, 40,
       30); 0 router markers, 9 antenna nets left to the ECO (020: 12); 66
       minutes at eight threads
   * - ECO pass 1 input, routed and extracted
     - +0.076 ns
     - -0.024 ns
     - no setup miss (020: -0.048 ns on scan_out[8]); 2 hold endpoints
       (020: 9); 62 slew misses (020: 71, and 13 capacitance)

The ECO's first pass changed 74 cells (30 repair buffers, 22 resized, 1
hold buffer, 21 buffers by hand) and routed 165 nets again, so it routed
the top afresh: 14,356 violations, 222 at the 14th iteration, and 0 at the
46th, in about an hour at eight threads. The route left 56 antenna nets,
and the pass's first antenna round put in 259 diodes and routed again.

**021b** (20% margins on the global route's repair): repair found 325 slew
and 18 capacitance misses at those margins, resized 258 cells and put in
252 buffers (021: 144); the buffer rounds put in 7 and 5; the stage ended
with 19 pins over the slew limit (the worst 1.91 ns on
``u_slice3/fetch_addr[2]``, a net taken round slice 3), setup +0.605 ns at ss and
hold +0.007 ns at ff.

**Slice (021).** Built from empty in 1,961 s. Its Liberty and LEF views are
byte-identical to run 020's. ``signoff run signoff/mbf_slice.toml
--release`` says SIGNOFF PASS, 29 passed, with setup +1.293 ns, hold
+0.036 ns, 26.569 mW, 15,182 cells and latency 14 cycles, as run 020;
these rest on the table SRAM's typical-only Liberty and assumed power, so
they are estimates there.

**CI** on commit 6f938fa: 7 of 7 passed, 1,165 s in its steps.

State at the landing
--------------------

Run 021's ECO finished its first pass at 08:06 on the session's clock, 2
hours 25 minutes after the stage started: the whole top routed afresh to 0
violations in 46 iterations, then two antenna rounds (259 and 65 diodes,
routes of 43 and 32 iterations to 0), and 0 router markers with 6 antenna
nets at its end. On placement parasitics the pass's database read hold
-0.353 ns at ss and -0.357 ns at ff: its four clock buffers by hand, on
``clock_tap_net``, ``clknet_3_1_0_clock_tap_regs``,
``clknet_3_2_0_clock_tap_regs`` and ``clknet_1_0__leaf_clock_tap``, moved
the clocks of the top registers behind them, as the first version of the
global route's rounds had.

The second pass read, routed and extracted, ss setup +0.300 ns, hold
-0.684 ns at ss (total -9.464 ns) and -0.246 ns at ff, and 29 slew misses.
It changed 97 cells (53 hold buffers, 23 repair buffers, 17 resized, 4 by
hand) and routed 184 nets again, so it routed the whole top afresh again:
15,058 violations at its first iteration and 293 at its 13th, at 08:26 on
the session's clock. The build was stopped there for the landing: run 021 has no final top database, and no top sign-off,
own checks on the top or ``make handoff`` ran on it. ``make signoff`` had
passed its ``slice_layout`` step (1,961 s) and was in ``top_layout``.
021b's detailed route, with the 252 repair buffers of its margins, took 36
iterations to 0 on its first route (021: 16) and 30 on its first antenna
round (021: 15), and its second antenna round was at 6 violations after 35
iterations when it was stopped at 08:26, to give CI the cores. Its routed
extraction and the ECO's count of misses on it were not reached, so the
margins are not judged.

Next steps
----------

- Relieve the band at its cause: keep ``u_tgc`` and the input half of
  ``u_out_stage`` on one side of the zone SRAM (the plan puts them in the
  east half near the east pins), so that only ``scaled`` crosses, and keep
  the SRAM's southwest corner clear of cells; judge it by the nets taken
  round slice 3 at global route (83 before repair on 021's tree).
- The top registers' clock tree has level-3 nets of 1 to 2.3 mm
  (``clknet_3_6_0_clock_tap_regs`` drives 24 tree cells and clock pins over
  2,256 um); two of them are left over the slew limit at global route.
- The ECO's hand buffers on clock nets moved the top registers' clocks
  (-0.684 ns of hold at ss in the second pass); the ECO should leave clock
  nets to the tree, as the global route's rounds now do, and the tree
  should leave none over the slew limit.
- Each ECO pass is now a whole detailed route; an ECO that needs fewer
  passes (margins on its own repair, so that its second pass finds nothing
  to change) saves an hour a pass.
