Run 014: the slice signed off, the top routed
=============================================

The slice's ECO was rebuilt on its routed database of run 011 until its whole
``signoff run`` passed. The top was taken twice from floorplan to a routed
database and into its ECO. Two builds are recorded: the first on commit
7fb6f15 in this workspace's build folder, the second on commit cffe7bc (flow
files unchanged since, up to 8a0472e) in a second worktree's build folder,
both at 8 threads.

Diagnosis of run 013's top route
--------------------------------

Run 013 read the stopped detailed route as not converging. Its log says
otherwise: the first pass ended with no violations after 9 min 30 s on 6
threads; the explosion came in the antenna round after it::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 267 net violations.
    [INFO GRT-0015] Inserted 1595 diodes.
    [INFO DRT-0199]   Number of violations = 17249.

So the top's antennas were taken back to global route, where the diodes are
in place before the detailed router starts.

Trials on a copy of the top (7 threads, slice views of run 013)
---------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - global route
     - outcome
   * - A
     - adjustments 0.6, 0.45, 0.2, 0.15 on met1 to met4 (from 0.25, 0.2, 0.1,
       0.1), scan_en free in the flow
     - overflow 7,621, all at x 2,400 to 3,200 um: the channel between slices
       2 and 3, the east margin and the top strip round the zone SRAM
     - rejected; the light adjustments stay
   * - B
     - light adjustments, scan_en free, antennas at global route
     - overflow 0; ss setup -1.205 ns before repair, +0.157 ns after, ff
       hold +0.052 ns; 1,434 diodes in 5 iterations, 3 nets left
     - no GRT-0228 this time. test_mode, still under case analysis, read
       5.63 ns of slew at ``u_slice3/test_mode``
   * - C
     - B with test_mode free as well
     - overflow 11, one gcell at (2,787.6, 1,373.1) um with no capacity, over
       the zone SRAM's top pins
     - the SRAM's top edge sat 6.32 um above a multiple of the 6.9 um gcell
       grid; it now sits 0.8 um above one, as the slice's does (0.0, +1.38 um)

Slice ECO on each corner's extraction
-------------------------------------

The flow extracted with the platform's single rule file, sign-off with the
kit's maximum rules at ss and minimum rules at ff. With the same rules
(``flow/common/rc.tcl``) the flow now reads the same slews as sign-off to the
fourth digit (ANTENNA_317/DIODE 0.7959 ns in both). The ECO runs in passes,
each on a fresh extraction in a session of its own, until a pass changes no
cell.

On commit 7fb6f15 (8 threads) pass 1 found 13 slew, 2 capacitance and 1
fanout violations and changed 14 cells; pass 2 changed none. The whole
``signoff run`` of that slice (recorded in ``runs/signoff.csv``) stayed open
on electrical alone::

    fail slew/func/ss_100C_1v60: 26 pins over; worst ANTENNA_317/DIODE 0.7959 ns (at most 0.75)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_table/u_macro/dout1[25] 29.19 fF (at most 27.56)

repair_design saw these pins in its own report and changed nothing: it reads
the wires through its own estimates (EST-0027) and passes over the far end of
net3073, a 440 um scan net from ``wire3075`` (buf_6) to
``table_wdata_q[19]`` with 20 diodes of the detailed route's antenna rounds.
``flow/common/eco_buffers.tcl`` now buffers what it leaves: beside the driver
where the driver or the capacitance is over, half way to the loads where only
the loads are. A trial on a copy (7 threads) buffered 6 nets in pass 1,
changed 1 cell in pass 2 and none in pass 3, and
``signoff run --only electrical,slack,antenna`` then passed electrical but
for the stale pending row, slack (48 of 48) and antenna.

Top, commit 7fb6f15 (8 threads, slice views of that slice)
-----------------------------------------------------------

Tree (placement parasitics): slice pins 2.669, 2.669, 2.664 and 2.664 ns at
ss, 1,522 top sinks balanced to 4.950 to 5.144 ns, 2.284 to 2.478 ns after
the slice pins' mean (slice insertion 2.436 ns by its routed views).

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup (ns)
     - ss hold (ns)
     - ff setup (ns)
     - ff hold (ns)
   * - 9_cts_repair
     - +0.540
     - +0.385
     - +3.951
     - +0.050
   * - 10_global_route, before repair
     - -1.146
     - +0.381
     - +3.156
     - +0.054
   * - 10_global_route, repaired
     - +0.541
     - +0.376
     - +3.864
     - +0.050
   * - 11_detail_route (placement parasitics)
     - +0.509
     - +0.388
     - +3.982
     - +0.051

Global route: overflow 0; antennas 471 at the first iteration, 1,214 diodes
in 5 iterations, 9 nets left. Detailed route: first pass 0 violations; 55
antenna nets then took 377 diodes, and the second pass went from 7,222
violations to 0::

    route: 0 router markers, 4 antenna violations after 2 antenna rounds

Left over at global route, with the test controls free: the scan inputs,
still under case analysis in the flow, up to 4.03 ns of slew
(``u_slice3/scan_in[0]``, 2.4 mm from its west pin), and the hclk tree's
root buffer 1.41 ns, 1.3 mm from ``u_hclk_mux``, whose wire the tree builder
leaves bare. The next build frees ``scan_in*`` in the flow and puts repeaters
on that wire (``flow/gubbio_mbf/cts.tcl``).

ECO of the top
--------------

The first try stopped at its placement check after the fill::

    [WARNING DPL-0011] Padding check failed (20).
    [ERROR DPL-0033] detailed placement checks failed.

The 20 cells were tie cells (``..._DFF_PN0__9760``, conb_1) with fill in the
site that their padding keeps free; the detailed route's stage fills the same
way without the check. The ECO now checks placement before the fill and fills
without the tie cells' padding.

The second try ran its first pass through (repair_design: 73 slew and 2
capacitance violations, 25 resized cells, 29 buffers; hand buffers on about
40 nets; 88 cells changed, 183 nets rerouted, detailed route 5,539 violations
to 0 in 18 minutes), and then spent over 25 minutes in ``group_diodes`` after
the antenna round's 170 diodes: it walked the supply nets of every diode. It
was stopped; the proc now skips supply nets.

A pass session was also broken once by a script copied over the one it was
reading (``invalid command name "te_db"``): OpenROAD reads a script as it
runs, so scripts are replaced by rename while runs are live.

Second build, commit cffe7bc (8 threads)
----------------------------------------

Slice: ECO pass 1 buffered 6 nets by hand beside repair_design's 14 cells,
pass 2 changed 1 cell, pass 3 none. Final, extracted: ss setup +0.732 ns,
ff hold +0.050 ns. The whole ``signoff run signoff/mbf_slice.toml --record``
(4 cores, 22 minutes) passed::

    SIGNOFF PASS mbf_slice: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    figures: ... power_mw=26.578 period_ns=12.5 setup_slack_ns=1.293 hold_slack_ns=0.035771 timed_endpoints=11582

It ran in the second worktree, beside which no locked limits lie, so its lock
check was not applicable there; the limits it read are the configuration's
own copies, which the lock check in CI compares (7 of 7 passed on 8a0472e).
The slice's own clock report on that layout, each corner on its own
extraction: ss insertion 2.080 to 2.435 ns, skew 0.355 ns (over its 0.25 ns
share); ff 0.761 to 0.925 ns, skew 0.164 ns; tt clock pin slew 0.118 ns.

Top: repeaters from ``u_hclk_mux`` (2, 1,469 um) and ``u_ref_clk_mux`` (1,
683 um) to their roots; slice pins 2.660, 2.660, 2.653 and 2.652 ns at ss;
top sinks balanced to 4.953 to 5.179 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup (ns)
     - ss hold (ns)
     - ff setup (ns)
     - ff hold (ns)
   * - 9_cts_repair
     - +0.253
     - +0.310
     - +4.015
     - +0.048
   * - 10_global_route, repaired
     - +0.036
     - +0.367
     - +3.909
     - +0.048
   * - 11_detail_route (placement parasitics)
     - +0.194
     - +0.308
     - +4.012
     - +0.051
   * - 12_eco pass 1, input extracted
     - +0.214
     - +0.376
     - +3.817
     - +0.045

Global route: overflow 0, 9 antenna nets left after 5 iterations. Detailed
route: 0 router markers, 6 antenna violations after 2 antenna rounds. ECO
pass 1: repair_design found 68 slew and 2 capacitance violations (23
resized, 28 buffers), 25 nets were buffered by hand, 76 cells changed and 156
nets were rerouted; its detailed route reached 0 violations before its
antenna round. At the time of this record the ECO, final database, GDS and
the top's whole ``signoff run`` had not finished; they are not reported here.

CI (``make ci`` in a clean clone of 8a0472e with an empty HOME): 7 of 7
passed. On cffe7bc the top's floorplan check had failed on 1,916 scan flops
whose SCE sat behind repair's buffers on scan_en; the check now follows those
buffers and was seen to fail on a copy with one SCE moved to test_mode.
