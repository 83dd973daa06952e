Run 026: ECO 1's clock leaves at the tree's strong nets, and release 1.2 rebuilt from empty
===========================================================================================

What was run
------------

- **026 probe** (run 025's build, a scratch folder outside it): the ECO's
  final database at ss, func mode, with its SPEF, every core-clock sink's
  arrival and the drivers on its path. It found run 025's reading of the
  clock tree miss incomplete (below).
- **026 trial** (a copy of run 025's build with release 1.1's top already
  built): ``SIGNOFF_FROM=eco1_layout make signoff`` at commit 432e44c, six
  threads. Its ECO layout, exceptions list, sign-off and first own checks
  passed; the machine was then replaced, and its later own checks and
  products were lost with it.
- **026 release**: ``make signoff`` (``SIGNOFF_JOBS=8``) in a fresh clone of
  commit d17ed64 with an empty build folder on the new machine, started
  once at 06:51: release 1.1's two levels from empty to GDS (06:51 to
  11:27), then every release 1.1 step (to 12:24). It was then stopped as
  it began the ECO's layout, which the second clone had already built.
- **026 ECO**: when release 1.1's top had passed its layout, both levels'
  build folders were copied into a second fresh clone of d17ed64, and
  ``SIGNOFF_FROM=eco1_layout SIGNOFF_JOBS=6 make signoff`` ran there from
  11:27: ECO 1 to GDS, its exceptions list, its sign-off with
  ``--record``, its own checks and its hand-off. Six threads, as in the
  trial whose database gave the committed exceptions, and beside the
  release 1.1 steps of the first clone, which the ECO does not read. The
  copy left out the slice's own sign-off run, which the ECO's sign-off
  reads for the slice (below); it was copied in at 13:05, and the ECO's
  ``signoff run --record`` ran again by hand in that clone, into the same
  output folder that ``make signoff`` uses.
- **026 release runs**: ``signoff run --release`` on the slice (first
  clone's build, 09:50) and on the ECO configuration (second clone's build,
  from a third clean clone of d17ed64 whose ``build`` links to it, 13:13),
  each in its own output folder.
- **CI**: ``.ci/run`` in clean clones with an empty HOME and a bare
  environment (``env -i``): on commit d17ed64 at ``CI_JOBS=6`` beside the
  release run's slice layout (8 passed, 0 failed, 1,655 s), and on commit
  053db23 (this record's results) at the default eight jobs on the idle
  machine: 8 passed, 0 failed, 1,262 s (slice flow 315 s, slice function
  919 s, top function 906 s, ECO function 1,126 s).

Cause of run 025's clock tree miss
----------------------------------

Run 025 read its clock tree miss as the eight new core toggles sitting one
buffer deeper than their neighbours. The probe of its database at ss
showed more: the latest sinks were 32 released flops (``u_tgc`` products)
on ``clkbuf_leaf_70`` and ``clkbuf_leaf_69``, clocked at 5.07 ns against
4.65 ns in release 1.1. The new leaf buffers ``eco1_clock_leaf_15`` and
``17`` (clkbuf_8) had been hung on the output nets of the tree's balancing
cells ``clock_delay8997`` and ``clock_delay9017``, which are clkbuf_1: the
new leaf's input and its wire loaded each clkbuf_1 and slowed everything
below it by 0.42 ns, the released leaves that it also feeds included.

.. list-table::
   :header-rows: 1

   * - miss (run 025)
     - cause
     - fix
   * - flat skew 0.687 ns at ss (0.6 ns); top sinks 0.454 ns from the
       slices' mean (0.25 ns)
     - a new clkbuf_8 leaf on the net of a clkbuf_1 balancing cell slowed
       that cell and the 32 released flops below its other leaf
     - ``eco/route.tcl`` (a32d55d): a new core-clock leaf walks up from its
       twin leaf's feed to the nearest net driven by a clock buffer or
       buffer of drive 8, 12 or 16, and hangs from there through copies
       of the weak buffers and delay cells in between
       (``eco1_clock_leaf_N_chain_K``), so that the released cells keep
       their load and the new sinks their depth. The ``hclk`` and enable
       leaves were already fed by clkbuf_16 and buf_16 and are unchanged.
   * - the IR split and the hand-off's abstract and Liberty read the
       ECO's SPEF with ``/`` as the divider: over 1,000 STA-1650 in each
       of run 025's, the new cells' nets read with no wire
     - the ECO's new cells are flat in a hierarchical database, so their
       nets are named with ``/`` inside one name
     - ``eco/spef_names.tcl`` (024820a) reads a copy of the SPEF with
       ``*DIVIDER |`` and the path divider ``|``, and stops on STA-1648 or
       STA-1650; ``eco/abstract.tcl``, ``eco/final.tcl``,
       ``eco/forwarded_liberty.tcl`` and the IR split (``IR_PRELUDE``) use
       it

In the trial the copies came out as clkdlybuf4s25_1, clkdlybuf4s15_1 and
clkbuf_1 beside the two core leaves, fed from ``clknet_4_10_0`` and
``clknet_4_5_0``. Its ECO database read, at ss: the new toggles at 4.53 to
4.69 ns, the top's sinks 4.388 to 4.740 ns (release 1.1: 4.374 to 4.732 ns)
and a slice mean of 4.619 ns. The four copies join the clock leaves in
``signoff/gubbio_mbf_eco1_frozen.toml`` (432e44c, generated by
``eco/frozen.py`` from the trial's database): 13 clock leaf entries, 49 new
sinks, 295 removed cells.

Commit 12d96d5 then wrote the group's middle, a net's driver and the
half-way buffer place once each in the ECO's scripts; with it the trial's
patch and first repair databases came out byte-identical
(``1_patch.odb`` and ``2_repair.odb``).

Results
-------

**Release 1.1, rebuilt from empty on the replaced machine.** Both levels
to GDS took 4 h 36 min at eight threads (run 025: 2 h 13 min), with CI and
the slice's release run beside it for part of the time. The top's final
stage read ss setup +1.369 ns and ff hold +0.034 ns, as in runs 024 and 025,
and its ECO passes changed 70, 34, 9, 4, 4, 3, 2, 2, 2 and 1 cells, as in
run 024. MD5 of the products, for later rebuilds to compare:

.. code-block:: text

   97837cff5c241a8bc982041e86e75525  gubbio_mbf/final.odb
   5c6faef9b0986fa2b41d5c7daa22b020  gubbio_mbf/final.def
   b010a51251866527e8ffcb366d335087  mbf_slice/final.odb

**Release 1.1's sign-off in ``make signoff``** (``--record``, eight
jobs): ``mbf_slice`` SIGNOFF PASS, 28 passed; ``gubbio_mbf`` SIGNOFF PASS,
30 passed, setup +1.3685 ns, hold +0.033898 ns, 136.74 mW, wire 1.2368 m,
as in run 025; ``runs/signoff.csv`` unchanged by ``--record``.

**Release run of the slice.** ``signoff run signoff/mbf_slice.toml
--release -j 4`` on the rebuilt slice, its own output folder:

.. code-block:: text

   figures: bench_latency_cycles=14 bench_element_ksps=20000 synth_cells=15182 die_area_um2=6.7274e+05 core_area_um2=6.5801e+05 cell_area_um2=1.8917e+05 wire_length_um=5.5645e+05 power_mw=26.569 period_ns=12.5 setup_slack_ns=1.293 hold_slack_ns=0.035771 timed_endpoints=11582 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS mbf_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

**ECO 1's layout** (second clone, six threads, 11:27 to 12:26). The patch
gave the same edits as in run 025 (496 cells copied, 48 registers added,
295 released cells removed, 547 nets new, 42 pins reconnected) and the same
clock leaves as the trial: ``eco1_clock_leaf_15`` fed from
``clknet_4_10_0_clock_tap_regs`` through copies of clkdlybuf4s25_1 and
clkbuf_1, ``eco1_clock_leaf_17`` from ``clknet_4_5_0_clock_tap_regs``
through copies of clkdlybuf4s15_1 and clkbuf_1. Its databases' MD5 sums
begin with the digits noted for the trial's (``1_patch.odb``
e764e1d5ec1864b5adc8c2e5daca0fb0, ``2_repair.odb``
1fd3ea6fa3bec07d44c006e1108b06e5; the trial's were noted as e764e1d5 and
1fd3ea6f), and its frozen figures equal the trial's.

.. code-block:: text

   eco: 811 nets routed again
   route: 0 router markers, 1 antenna violations after 2 antenna rounds
   pass 1: eco1: 221 slew or capacitance pins, 5 hold endpoints, 0 setup endpoints miss
   pass 1: eco1: 61 new or resized cells, 193 nets routed again
   pass 2: eco1: 42 slew or capacitance pins, 0 hold endpoints, 0 setup endpoints miss
   pass 2: eco1: 8 new or resized cells, 22 nets routed again
   pass 3: eco1: no miss
   timing: final, extracted ss setup 1.330 ns (total 0.000), hold 0.323 ns (total 0.000)
   timing: final, extracted ff setup 4.182 ns (total 0.000), hold 0.002 ns (total 0.000)

Pass 1's five hold misses (shift ff, worst -0.064 ns on
``g_clip_sync[0]`` stage 0) took a delay cell each. The worst hold after
pass 2, +0.002 ns in shift mode at ff, is a margin the repair does not act
on. ``make eco1-frozen-check`` passed: the committed exceptions match this
build's patch.

**Clock tree report on the rebuilt ECO database** (``make eco1-clock-tree``
with its own output folder, run by hand in the second clone while the
ECO's sign-off ran, at 12:32): **all passed**, the check that run 025
missed.

.. list-table::
   :header-rows: 1

   * - figure (func ss unless named)
     - limit
     - release 1.1 (run 024)
     - run 025's ECO
     - run 026's ECO
   * - flat core-clock skew
     - 0.6 ns
     - 0.512 ns
     - 0.687 ns
     - 0.501 ns (shift ss 0.501, ff 0.198)
   * - top sinks from the slices' mean
     - 0.25 ns
     - 0.244 ns
     - 0.454 ns
     - 0.233 ns (ff 0.082)
   * - zone SRAM from the slices' mean
     - 0.25 ns
     -
     - 0.031 ns
     - 0.032 ns
   * - insertion, PLL pin to every sink
     - 6.0 ns
     - 4.886 ns
     - 5.073 ns
     - 4.886 ns (shift ss 5.141 ns, ff 1.837 ns)


**ECO 1's sign-off.** The first run in ``make signoff`` (``--record``, six
jobs) failed ``levels`` and ``lvs``: ``mbf_slice: no run of its own has
judged this GDS`` and ``nothing shows that this macro is clean``, because
the second clone held the slice's layout but not its sign-off run; the
top's power then read 30.7 mW, the slices' own power left out. Every other
check passed (29), and a ``--release`` run started beside it failed the
same way. With the first clone's slice run (SIGNOFF PASS, 28 passed, on the
same GDS) copied in, the ECO's ``--record`` run gave:

.. code-block:: text

   figures: bench_latency_cycles=14 bench_element_ksps=20000 synth_cells=10264 die_area_um2=4.547e+06 core_area_um2=4.5196e+06 cell_area_um2=1.8227e+05 wire_length_um=1.2665e+06 power_mw=137 period_ns=50 setup_slack_ns=1.3302 hold_slack_ns=0.001731 timed_endpoints=10372 exceptions=48 excepted_endpoints=495 max_delays_ns=77.5
   SIGNOFF PASS gubbio_mbf_eco1: 31 passed; not applicable: rebuilt, faults, record

With the slice's run in place, ``signoff run --release`` on the ECO
configuration (third clone of d17ed64, its own output folder, 13:13 to
13:46):

.. code-block:: text

   figures: bench_latency_cycles=14 bench_element_ksps=20000 synth_cells=10264 die_area_um2=4.547e+06 core_area_um2=4.5196e+06 cell_area_um2=1.8227e+05 wire_length_um=1.2665e+06 power_mw=137 period_ns=50 setup_slack_ns=1.3302 hold_slack_ns=0.001731 timed_endpoints=10372 exceptions=48 excepted_endpoints=495 max_delays_ns=77.5
   SIGNOFF PASS gubbio_mbf_eco1: 32 passed; not applicable: rebuilt, faults

Its record check compared the figures with those of d17ed64's
``runs/signoff.csv`` (run 025's).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 024, 026)
     - run 025's ECO
     - run 026's ECO
   * - setup, worst (func ss)
     - +1.369 ns
     - +1.352 ns
     - +1.330 ns (``u_tgc/product_low[85]`` to ``rounded[103]``)
   * - hold, worst (shift ff)
     - +0.034 ns
     - +0.008 ns
     - +0.002 ns (``clip_toggle_core[7]`` to ``g_clip_sync[7]`` stage 0);
       func ff +0.057 ns
   * - power, workload at tt
     - 136.74 mW
     - 136.99 mW
     - 137.00 mW
   * - wire
     - 1.237 m
     - 1.267 m
     - 1.267 m
   * - frozen: cells added, removed, resized, moved; nets routed again
     -
     - 570, 295, 0, 0; 1,450
     - 579, 295, 0, 0; 1,429 (targets at most 700, exactly 295, 0, 0, at
       most 1,500)
   * - equivalence with the patched synthesis
     -
     - 1,974 of 1,974 registers
     - 1,974 of 1,974 registers, 172 of 172 outputs, 664 of 664 macro
       inputs
   * - bench, gate simulation, coverage, mutants
     - passed
     - passed
     - bench 17 of 17, gatesim 24 of 24, lines and branches 100%, mutants
       100% and 90% (control; survivors 102 and 109, proved again in run
       026)

``runs/signoff.csv`` takes the ECO's figures of this ``--record`` run.

**Own checks on ECO 1's database** (``make signoff``'s steps in the second
clone): all seven passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset simulation, patched RTL
     - passed
   * - scan shift simulation
     - passed, ten chains
   * - floorplan and chain check
     - passed; chains 982 and 981 flops, 1,963 of 1,963 flops on a chain
   * - flat timing
     - passed: func ss setup +1.293 ns, hold +0.340 ns; func ff hold
       +0.050 ns; shift ss setup +14.653 ns; shift ff hold +0.002 ns
   * - clock tree report
     - passed (above; the step's own run gave the same figures)
   * - IR split
     - passed: top VPWR 0.288%, VGND 0.272%; slice 0.103% and 0.097%;
       the SPEF read by flat names, no STA-1648 or STA-1650
   * - hand-off from the ECO's database
     - passed: the PLL merge check (11 of 11 pins) and the read-back of
       the top's abstract and Liberty at ss and ff; the abstract and
       hand-off Liberty logs hold no STA-1648 or STA-1650

What failed or went unchecked
-----------------------------

- The ECO's first sign-off in ``make signoff`` failed (levels, lvs): a
  fault of the run's set-up, not of the design, mended by copying in the
  slice's own run. ``make signoff`` as committed runs the slice's sign-off
  itself, so a single start in one folder does not meet it.
- The hold margin of +0.002 ns in shift mode at ff, on a new flop's path
  into its synchronizer, is the ECO's thinnest; the repair acts only on a
  miss.
- Flat timing and the clock tree report read 36 STA-1650 warnings (in
  each session) on six nets inside slices 1 to 3 (``sum_valid`` and
  ``sum_zone_start``), in release 1.1's checks as in the ECO's: those
  nets' wires are not read there, so flat timing through them may be
  optimistic. The cause was not looked into; they are not clock nets, so
  the clock tree report's figures do not rest on them.
- The trial's sign-off passed (31 passed, ``--record``, setup +1.330 ns,
  hold +0.002 ns in shift mode at ff, on ``clip_toggle_core[7]`` to
  ``g_clip_sync[7]`` stage 0), but its own checks after the reset
  simulation were lost with the machine, and its hold margin is thin.
- The bench's strictness on the fourth core cycle after ``hresetn``, and
  design review cases S2 and S9 (not tested), stand as run 025 lists them.
- Seven pairs of repeated lines in the ECO's scripts (``duplicates
  --change --base 1d3e67a``), listed in the README.

