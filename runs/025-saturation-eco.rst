Run 025: release 1.1 rebuilt, and the output saturation flags as ECO 1 on its routed top
=========================================================================================

What was run
------------

- **025 base**: in a fresh clone of commit 1d3e67a (release 1.1's records)
  with an empty build folder, ``make mbf_slice-gds mbf_slice-abstract-final``
  and ``make gubbio_mbf-gds`` at eight threads, from 23:50 to 02:03. The
  top's ``final.odb`` and ``final.def`` came out byte-identical to run 024's
  (ss setup +1.369 ns, ff hold +0.034 ns in the final stage's report).
- **025 sign-off**: ``make signoff`` (``SIGNOFF_JOBS=8``) in that folder,
  started four times as ECO 1's fixes landed. Every start reran only what
  the content of its inputs said, and the release 1.1 stages were never
  rebuilt:

  - 02:03, commit b405f9d: every release 1.1 step passed (below). Stopped
    at 02:33 as the ECO's layout began, since its scripts were being fixed.
  - 02:34, commit 084407d, ``SIGNOFF_FROM=eco1_layout``: the ECO to GDS
    (1,120 s), then ``eco1_frozen_list`` failed, because the new clock leaf
    buffers were not yet in the committed exceptions.
  - 02:55, commit d066c68, ``SIGNOFF_FROM=eco1_frozen_list``: the ECO's
    sign-off failed on its bench (the bench copy had not been built),
    crossings, the clock pin slew at tt and the goals; the reset simulation
    failed on the new ID. The ECO's layout was then run again at commits
    10b54d5 and dad5f80 (``make eco1-gds eco1-function``, from its routing
    stage and from its repair).
  - 03:46, commit abb73f8, ``SIGNOFF_FROM=eco1_layout``: the ECO's
    sign-off failed on crossings alone (stage 1 of ``g_clip_sync[7]`` fed
    the lockup latch). Stopped; the layout ran again at commit df28e13,
    stopped in the splice (no flop at chain 1's start could end it), and
    again at commit 807b3f0.
  - 04:34, commit 20db5f6, ``SIGNOFF_FROM=eco1_layout``: the ECO's layout
    already built, its exceptions list, sign-off with ``--record``, every
    own check on its database and ``make eco1-handoff``.

- **025 trial** (copy of run 024's build, commit aa07df7's scripts): the
  ECO's first layout and a whole sign-off run on it, which found the
  first faults below.
- **025 release**: ``signoff run --release`` on the slice and the ECO
  configuration of 025's build, each in its own output folder.
- **CI**: ``.ci/run`` in a clean clone of commit de800e3, empty HOME,
  ``CI_JOBS=8``, while the ECO ran at eight threads beside it.

The patch
---------

``eco/patch.py`` compares release 1.1's synthesized netlist with the patched
one. A random simulation (256 patterns, the register, macro and port names as
inputs) found no register changed beyond the new ones and those it is told
of: the read path's registers change only for an access to 0x0014 and in the
ID constant, a decode too rare for random patterns, so the script names them.
``register_index[1:0]``, which synthesis keeps as ``command_index[1:0]`` in
the patched netlist, was matched by its function.

.. code-block:: text

   patch: 42 registers changed, 48 added, 0 dropped
   patch: 496 cells copied, 48 registers added, 295 released cells removed, 547 nets new, 42 pins reconnected

The 42 changed registers are ``ahb_hrdata`` (32), ``ahb_hreadyout``,
``ahb_hresp`` and the slave's one-hot state (8). The 295 removed cells are
the released read multiplexer with the status and read-back logic that it
selects, the address decode, the ID constant and their repair buffers.

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1

   * - found in
     - miss
     - cause
     - fix
   * - trial, repair pass 1
     - ``repair_design`` stopped (RSZ-3006) on ``u_tgc/pending_gains[27]``
     - a released net's load was held (dont_touch)
     - the repair resizes only new cells and adds buffers itself (aa07df7)
   * - trial, repair pass 1
     - a hold miss on ``g_clip_sync[7]`` stage 0 in the flow's SDC
     - the flow's SDC times shift paths on functional pins and mixes corners
     - each mode at each corner in a session of its own with sign-off's SDC
       (``eco/check_pass.tcl``, b405f9d)
   * - trial sign-off
     - crossings: ``g_clip_sync[7]`` stage 0 fed the new lockup latch
     - the splice matched ``stage[0]`` against names with escapes, and
       missed it
     - matched without escapes (605c902, 10b54d5)
   * - trial sign-off
     - electrical: 99 pins over 0.75 ns at ss, worst 0.907 ns
     - the checks read the extraction with ``/`` as the divider, and the
       nets of new cells, made flat in the released database, read with no
       wire (STA-1650; ``eco1_net_45``, 0.0573 pF, read as 0)
     - read with ``|`` as the divider (084407d); the checks then saw 99
       misses, as sign-off had
   * - trial sign-off
     - electrical: 32 AHB ports met new logic with no buffer
     - the patch's search for the buffer behind a port stopped at the port
     - it follows the port's input buffer (084407d)
   * - trial sign-off
     - clocks: 98 clock pins over 150 ps at tt, worst 191 ps; scan enable
       nets at 0.86 ns
     - four new sinks on a released clock leaf, and every new flop's enable
       on one released net
     - new leaf buffers beside the released ones, at most six flops each
       (084407d, 10b54d5)
   * - start 3 sign-off
     - clocks: 17 pins over 150 ps at tt, worst the lockup latch's
       ``GATE_N`` at 260 ps
     - the latch sat by the chain's first flop, far from its leaf
     - the latch sits by the last new flop (10b54d5)
   * - start 4 sign-off
     - crossings: stage 1 of ``g_clip_sync[7]`` fed the lockup latch
     - every synchronizer stage before the last must feed only the next
       flop of its clock; the splice kept only first stages away
     - no stage before the last ends the stretch (df28e13); when distance
       gives the stretch only such stages, one flop is exchanged with chain
       0's share (807b3f0)
   * - second layout, repair
     - a buffer a pass before the same pin (passes 1 to 5)
     - new registers were taken for released cells by their escaped names,
       and buffers went at the loads
     - new cells known without escapes, so new registers are resized, and
       buffers go half way (dad5f80)

The ECO's layout
----------------

The last layout (commit 807b3f0) placed 544 new cells, nine clock leaf
buffers, nine enable buffers and the lockup latch with every released cell
locked (largest move of a new cell 36.6 um). The splice put 24 ``hclk`` flops
into chain 0 and the eight core toggles and 16 ``hclk`` flops into chain 1,
one of them exchanged with chain 0's share, which left the chains at 982 and
981 flops.

.. code-block:: text

   eco: u_rsp_sync/g_clip_sync\[6\].u_sync/stage\[2\]$_DFF_PN0_ moved to chain 1's start, u_rsp_sync/g_clip_sync\[5\].u_sync/stage\[1\]$_DFF_PN0_ to chain 0
   eco: 807 nets routed again
   route: 0 router markers, 1 antenna violations after 2 antenna rounds
   pass 1: eco1: 226 slew or capacitance pins, 1 hold endpoints, 0 setup endpoints miss
   pass 1: eco1: 56 new or resized cells, 183 nets routed again
   pass 2: eco1: 35 slew or capacitance pins, 0 hold endpoints, 0 setup endpoints miss
   pass 2: eco1: 8 new or resized cells, 24 nets routed again
   pass 3: eco1: no miss

Pass 1's checks read, at ss, func setup +1.357 ns and 229 slew or
capacitance misses, and at ff one hold miss in shift mode, on the released
``u_cmd_fifo/g_read_sync[2]`` stage 0 (-0.037 ns), which a delay cell
mended; its antenna round cleared the last antenna violation. The repair
resized new cells (one to three drive steps by the size of the miss) and put
buffers on the nets that no resize served, two of them released nets whose
slew had crossed the limit by 1% with no new load on them
(``u_tgc/pending_gains[27]``, ``u_tgc/total[97]``). Pass 3 found no miss in
either mode at either corner.

Results
-------

**Release runs.** ``signoff run --release`` on 025's build, checkout of
commit 20db5f6: ``mbf_slice`` SIGNOFF PASS, 29 passed; ``gubbio_mbf_eco1``
SIGNOFF PASS, 32 passed. The pending row below was written after them.

**Release 1.1, rebuilt.** The top's ``final.odb`` and ``final.def`` are
byte-identical to run 024's. First start of ``make signoff``: slice SIGNOFF
PASS, 28 passed; top SIGNOFF PASS, 30 passed (``--record``, setup +1.369 ns,
hold +0.034 ns); reset simulation, scan simulation, slice clock, flat
timing, clock tree report and IR split passed. ``--release`` on the slice:
SIGNOFF PASS, 29 passed.

**ECO 1.** Whole sign-off run (``--record``, last start):

.. code-block:: text

   figures: bench_latency_cycles=14 bench_element_ksps=20000 synth_cells=10264 die_area_um2=4.547e+06 core_area_um2=4.5196e+06 cell_area_um2=1.8223e+05 wire_length_um=1.2666e+06 power_mw=136.99 period_ns=50 setup_slack_ns=1.3522 hold_slack_ns=0.007866 timed_endpoints=10372 exceptions=48 excepted_endpoints=495 max_delays_ns=77.5
   SIGNOFF PASS gubbio_mbf_eco1: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 024)
     - release 1.2 (run 025)
   * - setup, worst (func ss)
     - +1.369 ns
     - +1.352 ns
   * - hold, worst (shift ff)
     - +0.034 ns
     - +0.008 ns (func ff +0.023 ns)
   * - power, workload at tt
     - 136.74 mW
     - 136.99 mW
   * - wire
     - 1.237 m
     - 1.267 m
   * - frozen: cells added, removed, resized, moved; nets routed again
     -
     - 570, 295, 0, 0; 1,450 (targets at most 700, exactly 295, 0, 0, at most 1,500)
   * - equivalence with the patched synthesis
     -
     - 1,974 of 1,974 registers, 172 of 172 outputs
   * - bench, gate simulation, coverage, mutants
     - passed
     - bench 17 of 17, gatesim 24 of 24, coverage 552 of 552, mutants 30 of 30 and 18 of 20 (survivors 102 and 109, proved in release 1.1)

Own checks on the ECO's database (last start):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset simulation, patched RTL
     - passed (it had failed on the ID read in start 3, before
       ``eco/reset_tb.patch``)
   * - scan shift simulation
     - passed, ten chains; the top's 982 and 981 flops with two and one
       lockup latches
   * - floorplan and chain check
     - passed; chains 982 and 981, every flop on a chain
   * - flat timing
     - passed: func ss setup +1.293 ns, hold +0.220 ns; func ff hold
       +0.023 ns; shift ss setup +14.653 ns; shift ff hold +0.008 ns
   * - clock tree report
     - **failed at ss**: flat skew 0.687 ns (0.6 ns), the top's sinks
       0.454 ns from the slices' mean (0.25 ns); insertion 5.073 ns (6.0
       ns); ff 0.224 and 0.138 ns passed
   * - IR split
     - passed: top VPWR 0.287%, VGND 0.271%
   * - hand-off from the ECO's database
     - passed: the PLL merge check (11 of 11 pins) and the integrator's read-back of the top's abstract and Liberty at ss and ff (every group)

**CI** on commit de800e3 (clean clone, empty HOME, ``CI_JOBS=8``, with an
eight-thread ECO run beside it): 8 passed, 0 failed, in 608 s; the ECO's
function checks, the longest step, took 608 s, the top's flow 376 s.

What failed or went unchecked
-----------------------------

- The clock tree report on the ECO's database misses at ss (above). A probe
  of the final database at ss found the cause: the eight new core toggles
  sit one buffer deeper than their released neighbours, since their new
  leaf buffers (``eco1_clock_leaf_15`` and ``17``, clkbuf_8) hang below the
  released leaf buffers ``clock_delay8997`` and ``clock_delay9017`` rather
  than beside them, adding 0.38 to 0.40 ns: ``clip_toggle_core[0]`` is
  clocked at 5.05 ns, ``toggle_core[0]`` at 4.57 ns. The fix is to hang the new
  leaves at the depth of the released flops beside them, and to check each
  new sink's arrival before routing. The row ``clock_tree_eco1`` stands
  in ``signoff/pending``. Run 026 found this reading of the probe
  incomplete: the latest sinks were 32 released flops on
  ``clkbuf_leaf_70`` and ``69``, slowed by 0.42 ns because the new leaf and
  its wire loaded the clkbuf_1 that feeds their leaf (record of run 026).
- The IR split and the hand-off's abstract and Liberty read the ECO's
  extraction with ``/`` as the divider, under which the new cells' nets read
  with no wire (STA-1650), so they may be optimistic there.
- The repair's log before commit dad5f80 called nets driven by new
  registers released; the runs of 025 before that commit are not the final
  layout.
- The ECO's mutant survivors rest on release 1.1's proofs, not run again on
  the patched RTL.
