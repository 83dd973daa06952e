Run 019: the fetch buffer beside the zone SRAM, the slices' reset branch, the global route gate, the ECO's estimates
======================================================================================================================

What was run
------------

- **Trials** on a copy of run 018b's build folder (commit f05cd4d, the slice
  complete), the top rebuilt from its floorplan with each change below,
  eight threads, judged at global route:

  - 019-t1: the fetch buffer's registers in the six rows above the zone
    SRAM;
  - 019-t2: the registers in a packed block at the SRAM's northwest corner,
    the slices' reset branch;
  - 019-t3: the block spread and kept below the SRAM's top edge;
  - 019-t3a and 019-t3b: t3's placement with two sets of global routing
    layer adjustments (the chosen one is t3a).

- **Gate check**: flow/common/global_route.tcl of this run on run 018b's
  ``9_cts_repair`` database (four threads), to see the new setup gate stop
  a run that misses.
- **ECO probe**: a scratch session on run 018b's routed, extracted top that
  reads the extraction with and without placement estimates under it and
  puts one buffer 200 um off the scan_out[8] route.
- **019a**: ``make signoff`` in a fresh clone of commit 0f27dd7 with an
  empty build folder, eight threads (``NUM_CORES=8 SIGNOFF_JOBS=8``). The
  slice ran as in 018a up to its ECO (global route +0.486 ns, the gate
  passed), where the first pass stopped: with placement estimates read under
  the extraction (the ECO change of 0f27dd7), ``repair_design`` stops with
  EST-0104, inconsistent parasitics state. The probe below had not run a
  repair. The run was stopped; commit fcf4fea takes the change back.
- **019b**: ``make signoff`` in a fresh clone of commit fcf4fea with an
  empty build folder, eight threads.

Causes found
------------

**The half-cycle zone SRAM read** (``dout1`` to ``u_table_fetch/next_gains``,
-0.552 ns in 018a). The macro drives ``dout1`` after the falling edge, and
its pins are on its north edge. The placer put the 112 fetch buffer
registers where ``tgc`` reads them, west of the SRAM at mid-height (mean
x = 2,256 um, y = 1,059 um on 018b), so each ``dout1`` net ran round the
macro through 4.3 ns of repeaters. At global route 018a read +0.16 ns on this
path and the routed extraction -0.65 ns.

**The slices' reset.** ``u_slice3/rst_n`` was reached 9.6 ns after the core
reset synchronizer: the core reset's net reaches every register of the top,
and repair had built its buffers as a chain of 26 stages with the four
slice pins near its end. 018b read -0.697 ns at global route and -0.548 ns
routed on it; 018a's ECO repaired it to +0.196 ns.

**The ECO's setup repair.** With the extraction alone read into the pass,
the repair saw every net that it changed as bare (EST-0027, wire load
models). In the probe, the buffer's new net read 0.009 pF without placement
estimates and 0.067 pF with them, and the path 0.18 ns apart (scan_out[8]
slack +0.560 ns against +0.378 ns); the unchanged nets read the same in both
(-0.548 ns worst, identical). Estimating from placement first and reading
the extraction over it keeps every extracted net and estimates the changed
ones. Once a repair ran on that state, though, it stopped with EST-0104
(019a), so the ECO reads the extraction alone again and keeps its 0.3 ns
setup margin at the top; the cure stays open.

Trials at global route
----------------------

.. list-table::
   :header-rows: 1

   * - trial
     - ss setup after the tree (repaired)
     - global route overflow
     - note
   * - 018b (before)
     - -1.911 ns (+0.135 ns)
     - 0
     - -0.695 ns after global route's repair
   * - 019-t1, rows above the SRAM
     - +0.937 ns (+0.993 ns)
     - 7,702
     - the 112 outputs had only the band's horizontal tracks to leave by;
       nets went over the macro
   * - 019-t2, packed block at the northwest corner
     - +0.937 ns (+0.993 ns)
     - 665 (635 gcells, 585 of them of no capacity, over the macro and
       slice 3)
     - the block filled its rows to some 90% and blocked the band
   * - 019-t3, spread block below the top edge
     - +1.096 ns (+1.176 ns)
     - 75, all at x 2,400 to 2,500 um, y 850 to 1,000 um
     - the corner where the channel between slices 2 and 3 meets the band
       under the SRAM
   * - 019-t3, met1 0.2, met2 0.15, met3 0.05, met4 0.05
     - same placement
     - 15 (14 on met3), same corner
     -
   * - 019-t3a, met1 0.2, met2 0.15, met3 0, met4 0.05
     - same placement
     - 0
     - ss +0.243 ns, +0.364 ns after repair; ff hold -0.001 ns after the
       antenna repair
   * - 019-t3b, met1 0.15, met2 0.1, met3 0, met4 0
     - same placement
     - 0
     - ss +0.538 ns, +0.372 ns after repair; ff hold +0.044 ns

t2 and t3 carry the reset branch. t3a was taken: it leaves met1 and met2,
which carry the cells' pins, as derated as t3b would not.

The gate check stopped as intended on 018b's database: "global route: worst
setup slack -0.695 ns at ss, under 0.000 ns", exit 1, with the database
written beside the stage's.

t3a was carried on to detailed routing at four threads beside 019b: its
first route reached 0 violations at the 27th iteration (018a's at the 8th),
and the route after the antenna repair still had 34 at the 15th when the
trial was stopped, to leave the cores to 019b. Its ECO did not run.

019b (commit fcf4fea)
---------------------

**Slice.** Built from empty to GDS with its ECO in 34 minutes (global route
+0.486 ns, as in 018a; ECO passes at +0.735, +0.727 and +0.727 ns extracted).
Its layout picture is byte-identical to 018a's. ``signoff run
signoff/mbf_slice.toml --release`` (its own output folder, six jobs) says
SIGNOFF PASS, 29 passed (not applicable: frozen, rebuilt, levels, goals,
faults), with setup +1.293 ns, hold +0.036 ns, 26.57 mW, 15,182 cells, and
the record check compares 16 of 16 figures with runs/signoff.csv.

**Top.** After the tree ss setup +1.096 ns (+1.176 ns repaired), hold
repaired to +0.296 ns at ss and +0.048 ns at ff; global route overflow 0,
+0.243 ns before and +0.364 ns after its repair, the gate passed; the same
figures as trial t3a. In detailed routing the first route reached 0
violations at its 27th iteration and left 74 antenna nets; the repair put in
337 diodes, and the second route held 34 violations (met1 and met2 shorts)
from its 12th to its 16th iteration, each taking some 3.5 minutes on one
core, then 25, 15, 13, 3 and 0 at its 35th. The second antenna repair took
19 nets (119 diodes; 018a: 54 nets and 351 diodes, then 16 and 88), and the
third route ended with 0 router markers and 4 antenna violations; ss setup
+1.094 ns and ff hold +0.051 ns on placement parasitics.

The top's ECO stopped in its first pass: its hand buffering of slew misses
tried the forwarded serial clock's chain net ``u_serial_clk_0_net``, 2.50 ns
at ``u_serial_clk_1/A`` (a 900 um net from beside the gate at the trunk's
split, x = 1,642 um, to x = 2,544 um, y = 922 um, in the zone SRAM's
southwest corner), and the resizer refused it (RSZ-3003), since the chain's
buffers are held as built (dont_touch) to keep their delays against the
ports' budgets. ``make signoff`` went on: the slice's whole run passed again
(550 s, SIGNOFF PASS), the top's had no database, and the run was stopped in
its own checks, where ``make mbf_slice-clock`` had begun to rebuild the
slice's ECO on the commit below (its databases are untouched; its
``12_eco.log`` was emptied).

**019c** (commit 29045fd): the ECO names such a miss and leaves it to
sign-off. ``make gubbio_mbf-gds`` in 019b's folder, the slice's database held
(``-o build/mbf_slice/final.odb``), reran the top from its ECO. At its first pass the routed, extracted top read ss setup
+0.528 ns (so the setup repair did not run) and ff hold -0.088 ns before the
hold repair; the pass's detailed route stood at 254 violations, still
converging, when this record was written.

CI (``.ci/run`` in a clean clone, empty HOME): 7 of 7 passed on fcf4fea
(23 minutes) and on 324ce87 (21 minutes).
