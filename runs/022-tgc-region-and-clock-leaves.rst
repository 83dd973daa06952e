Run 022: u_tgc held off the band, the clock tree's long nets and macro leaves
============================================================================

What was run
------------

- **Placement trials on run 021's netlist** (``3_scan_insert`` of run 021,
  a worktree of 502eac3 with the trial's settings, not committed; four
  threads each, global placement to global route):

  - 022A: ``u_tgc`` held to x 1,850 to 2,330 um, y 990 to 1,330 um in
    global placement (after a first box of x 1,650 to 2,330 um, y 990 to
    1,400 um pushed other logic and the read strip out and failed
    legalization);
  - 022B: soft placement blockages along the zone SRAM's west edge (x 2,330
    to 2,446 um) and the band's west end (x 2,446 to 2,700 um, y 903 to
    983 um), no region;
  - 022C: 022A and ``u_out_stage`` held east of the SRAM (x 2,945 to
    3,170 um).

- **022K**: commit 7f544ec's clock tree stage on run 021's
  ``7_detail_place``, two threads.
- **022**: ``make signoff`` in a fresh clone of commit 7f544ec with an empty
  build folder, twelve threads (``SIGNOFF_JOBS=12``), from 09:37 on the
  session's clock. Commit 8cb68c2 (the region of 022A;
  ``flow/gubbio_mbf/legalize.tcl`` and ``flow/gubbio_mbf/settings.tcl``
  only, which the slice does not read) was pulled into the clone while the
  slice was in its clock tree stage, before the top's first stage.
- **022 slice release**: ``signoff run signoff/mbf_slice.toml --release``
  on 022's slice, in its own output folder, three jobs, beside the top's
  build.
- **022N**: commit 488d896's clock tree stage on 022's ``7_detail_place``,
  then its clock tree repair and global route, two and three threads.
- **Probes** (scratch scripts, not in the repository): clock nets with
  driver, loads, span and slew at ss on placement parasitics; nets whose
  global route guides reach more than 150 um outside their pins' box; the
  zone SRAM's clock nets and their guides; the routed net of ``wmask0[3]``
  with its driver resized on the final extraction.
- **CI** (``.ci/run`` in a clean clone of commit 8cb68c2, empty HOME, three
  jobs).

Changes
-------

- **ECO and clock nets** (commit 7f544ec, ``flow/common/eco_pass.tcl``).
  The ECO's buffers by hand leave clock nets to the tree, as the global
  route's rounds do; run 021's four such buffers had moved the top
  registers' clocks.
- **Long branch nets** (commit 7f544ec, ``flow/gubbio_mbf/cts.tcl``). A
  tree net that reaches a load more than 800 um from its driver gets a
  clkbuf_16 half way to that load group, until none does. On run 021's
  placement (022K) 12 buffers went on 11 nets, and the worst net of the
  top registers' tree read 0.379 ns at ss on placement parasitics in place
  of 0.766 ns (``clknet_3_6_0_clock_tap_regs``, 2,103 um from a clkbuf_16
  to five branch buffers).
- **u_tgc held west of the zone SRAM** (commit 8cb68c2,
  ``flow/gubbio_mbf/legalize.tcl``, ``place_regions``). Global placement
  holds ``u_tgc`` (84.7k um2 of cells) to a box of 163k um2 west of the
  SRAM, below the fetch buffer's block and 120 um short of the SRAM's west
  edge; the region is taken off after the placer, since legalization kept
  cells outside it and failed its region check (DPL-0008).
- **Macro clock leaves** (commit 488d896, ``flow/gubbio_mbf/cts.tcl``). A
  tree buffer that drives a macro's clock pins alone, more than 60 um from
  the nearest, is moved beside that pin, outside the macro's halo.
- **Up to ten ECO passes at the top** (commit 1533ee8).
- **No ECO repair buffer weaker than buf_8 at the top** (commit cfb33c8,
  ``eco_dont_use``).
- **The top's sinks balanced 0.13 ns later** (commit 7a16a7c,
  ``balance_offset``).

The last four came from 022's results below and were first built in run
023.

Placement trials
----------------

Measured on each trial's global route stage, after its repair and its
buffer rounds, against run 021's same stage. "Round slice 3" counts nets
with a pin in the band whose guides reach the south strip east of x
2,400 um; repair buffers split some detoured nets into pieces that this
count does not see, so it is a floor.

.. list-table::
   :header-rows: 1

   * - trial
     - overflow
     - nets over 150 um outside their pins' box
     - round slice 3
     - slew pins left
     - ss setup
   * - run 021
     - 0
     - 50 (worst 1,492 um)
     - 5
     - 11
     - +0.633 ns
   * - 022A, u_tgc region
     - 0
     - 34 (worst 582 um)
     - 0
     - 7 (3 of them on clock nets of the old tree)
     - +0.926 ns
   * - 022B, soft blockages
     - 493 (stopped)
     - not judged
     - not judged
     - not judged
     - not judged
   * - 022C, u_tgc and u_out_stage regions
     - 13,161 (stopped)
     - not judged
     - not judged
     - not judged
     - not judged

022B's overflow lay over the SRAM itself (x 2,400 to 2,800 um, y 1,100
to 1,350 um), on the nets of the fetch buffer and ``u_tgc``, which the
blockages had pushed round it. 022A was taken.

Results of run 022
------------------

**Slice.** Built from empty in 1,952 s; its netlist, Liberty and LEF views
are byte-identical to run 021's. ``signoff run signoff/mbf_slice.toml
--release``: SIGNOFF PASS, 29 passed (setup +1.293 ns, hold +0.036 ns,
26.569 mW, 15,182 cells; estimates where they rest on the table SRAM's
typical-only Liberty). The whole run's slice sign-off (``--record``) passed
as well.

**Top.**

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup
     - ff hold
     - note
   * - clock tree
     - 
     - 
     - 4 long nets, 4 buffers half way; the top's sinks balanced to 5.146 to
       5.386 ns at ss (target 5.295 ns)
   * - global route, after its repair and buffer rounds
     - +0.812 ns
     - +0.054 ns
     - overflow 0; 20 and 1 buffers by hand; 2 slew pins left, one net
       (``u_pll_ctrl/_084_``, an o311ai_0 driving a buf_8); 40 nets over
       150 um outside their pins' box (021: 50), the worst 424 um (021:
       1,492 um)
   * - detailed route
     - 
     - 
     - 0 router markers, 13 antenna nets left to the ECO, 26 minutes at
       twelve threads
   * - ECO pass 1 input, routed and extracted
     - +1.074 ns
     - -0.015 ns (2 endpoints)
     - 47 nets over the slew limit by repair's count
   * - ECO passes 1 to 6
     - +1.098 ns (pass 6 input)
     - 0.000 ns (pass 6 input)
     - 59, 38, 15, 7, 4 and 1 cells; pass 1 routed the top afresh (129 nets
       again), the others 71, 25, 12, 7 and 2 nets between kept wires; 39
       minutes in all; still changing after its six passes

The top's whole sign-off run (``signoff run signoff/gubbio_mbf.toml
--record``, twelve jobs): **SIGNOFF FAIL, 29 passed, failed: electrical.**
``slack`` passed all 42 items (setup +1.098 ns, hold +0.000119 ns over
both modes and all corners), and ``drc``, ``lvs`` (11 of 11), ``antenna``,
``clocks`` (16 of 16), ``ir``, ``power`` (136.84 mW), ``gatesim``,
``bench`` and ``mutants`` passed. ``electrical`` failed on two pins at ss
in both modes: the zone SRAM's ``wmask0[3]`` at 0.8245 ns and its ``clk0``
at 0.8209 ns, against 0.75 ns.

- ``clk0``: the tree builder had put the SRAM's two clock leaves between
  their pins, over the macro, and legalization moved them into the rows
  north of it; clk0's leaf sat at (2,586, 1,391) um, 506 um from its pin
  at the SRAM's southwest corner, and the route went round the SRAM's east
  side (guides to x 2,953 um). The ECO named the net in every pass and,
  under its new rule, left it to the tree. Fixed by commit 488d896: on
  022's placement (022N) the leaf sits at (2,474.8, 974.6) um and clk0's
  net global-routes within 7 x 14 um.
- ``wmask0[3]``: the net from slice 3's table port to the SRAM was taken
  round slice 3 at global route; its repair buffers stood along the
  south strip and the east margin, and each ECO pass's repair put another
  buffer on it (from (3,225, 213) um to (3,210, 830) um) without bringing
  the slew under the limit. On the final extraction its last driver, a
  buf_6, gives 0.825 ns; resized to a buf_8 it gives 0.673 ns and to a
  buf_12 0.496 ns. Commit cfb33c8 bars buf_4 and buf_6 from the top ECO's
  repair.

**Own checks on 022** (``make signoff``'s steps): reset simulation, scan
shift through all ten chains, the slice's clock report, flat timing (func
ss setup +1.098 ns, hold +0.401 ns; ff hold +0.034 ns; shift met), IR
split (top VPWR 0.283%, VGND 0.268%) and ``make handoff`` passed; the clock
tree report failed. At ss the flat skew read 0.712 ns against 0.6, the
top's sinks 0.343 ns from the slices' mean against 0.2, and the zone SRAM
0.369 ns. The top's 1,524 sinks came at 4.240 to 4.612 ns, mean 4.453 ns;
the slices' sinks at 4.397 to 4.850 ns, mean 4.583 ns; the SRAM's clk0 at
4.952 ns on its detour. The clock tree stage had balanced the top's sinks
to 0.05 ns short of its target on placement parasitics, so the routed tree
brings them 0.13 ns earlier against the slices than the estimate. Commit
7a16a7c balances them 0.13 ns later (at ff the shares were met: 0.121 and
0.193 ns, flat skew 0.314 ns).

**CI** on commit 8cb68c2: 7 passed, 0 failed.
