Run 023: both levels signed off from an empty build folder
==========================================================

What was run
------------

- **023**: ``make signoff`` in a fresh clone of commit 1533ee8 with an empty
  build folder, ten threads (``SIGNOFF_JOBS=10``), from 11:24 on the
  session's clock. The slice was built from empty to GDS in 2,020 s and the
  top's synthesis ran. The build was then stopped and started again three
  times, each time with ``git pull`` of the clone and ``make signoff`` in
  the same build folder, which rebuilds only what the content of its inputs
  says:

  - at 12:02, with the top in global placement, for commit cfb33c8 (the
    ECO's repair without buf_4 and buf_6; ``flow/gubbio_mbf/settings.tcl``
    only, so the top restarted at its floorplan);
  - at 12:10, with the top in repair, for commit 7a16a7c (the top's sinks
    balanced 0.13 ns later; ``flow/gubbio_mbf/cts.tcl`` and
    ``settings.tcl``, the top again from its floorplan);
  - at 13:38, when the top's ECO stage had ended and its final stage had
    begun, for commit 6cd4d4c (the upsizing stage after the ECO and the
    final stage's input from the Makefile). The slice's final stage ran
    again for its changed ``final.tcl``, with the same input, and its GDS
    after it; the top's ECO database was kept, since none of its inputs
    changed.

  Every stage of both levels was therefore built in this folder from empty,
  and the stamps of all of them hold the content of commit 6cd4d4c: the
  last start rebuilt only the new and changed stages (the slice's final
  stage and GDS, the top's upsizing and final stages and GDS; 61 s and
  76 s in ``make signoff``'s two layout steps). From 13:38 the run went
  through unattended: both
  levels' whole sign-off runs with ``--record``, the own checks and
  ``make handoff``.
- **023 release**: ``signoff run signoff/NAME.toml --release`` on each level
  of 023's build, in their own output folders, three and two jobs, beside
  the own checks.
- **CI** (``.ci/run`` in a clean clone of commit 6cd4d4c, empty HOME, three
  jobs).

Results
-------

**Slice.** Built from empty in 2,020 s; its netlist, Liberty and LEF views
are byte-identical to runs 021 and 022. The whole sign-off run
(``--record``): SIGNOFF PASS, 28 passed (setup +1.293 ns, hold +0.036 ns,
26.569 mW, 15,182 cells; estimates where they rest on the table SRAM's
typical-only Liberty).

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
     - both zone SRAM clock leaves moved beside their pins (clk0's from
       506 um away); 4 long nets, 4 buffers half way; target 5.425 ns at ss
       with the 0.13 ns shift; the top's sinks balanced to 5.276 to
       5.502 ns
   * - global route, after its repair and buffer rounds
     - +0.831 ns
     - +0.054 ns
     - overflow 0; 22 and 1 buffers by hand; one net left over the slew
       limit (``u_pll_ctrl/_084_``, for the ECO)
   * - detailed route
     -
     -
     - 0 router markers, 3 antenna nets left to the ECO, 21 minutes at ten
       threads
   * - ECO pass 1 input, routed and extracted
     - +1.351 ns
     - -0.008 ns (2 endpoints)
     - 40 slew misses by repair's count; no clock net over a limit
   * - ECO passes 1 to 7
     - +0.520 ns (pass 7 input)
     - +0.008 ns (pass 7 input)
     - 53, 13, 2, 2, 2, 2 and 0 cells; pass 1 routed the top afresh (122
       nets again, 0 router markers, 2 antenna nets), the others 34 and
       4 nets between kept wires; settled after six passes that changed
       cells, 53 minutes in all
   * - upsizing stage
     - +0.520 ns
     - +0.008 ns
     - no miss left on the extracted wires, 0 cells resized

The top's whole sign-off run (``signoff run signoff/gubbio_mbf.toml
--record``, ten jobs): **SIGNOFF PASS, 30 passed** (not applicable: frozen,
rebuilt, faults, record). ``slack`` 42 of 42 (setup +0.520 ns, hold
+0.0079 ns), ``electrical`` 19 of 19, ``clocks`` 16 of 16, ``drc``,
``lvs`` 11 of 11, ``antenna``, ``ir``, ``power`` (136.65 mW), ``gatesim``
24 of 24, ``bench`` 17 of 17, ``coverage`` and ``mutants`` passed; wire
length 1.208 m, 10,667 cells synthesized, die 4,547,004 um2. Paths that
touch the zone SRAM, and the slices' power, are estimates: the SRAM's
timing views are typical only, and each slice counts with its own run's
26.57 mW.

The ECO's passes 3 to 6 each put a buffer on the same net, the wire from
the channel beside slice 0 to the ``scan_out[8]`` port on the west edge:
its half-way point lies over slice 0, and legalization put each buffer
beside the port, where it did not shorten the wire. Each cost scan_out[8]'s
output bound 0.1 to 0.2 ns: the worst ss setup, which that bound sets
(a probe of pass 5's database), went from +1.140 ns at pass 3's input to
+0.520 ns at pass 7's, and pass 7 found no miss left. This is an open weakness of the ECO's buffers by hand, listed in the
README.

**Own checks** (``make signoff``'s steps on 023's build, 10 passed, 1
failed):

- reset simulation, and the scan shift simulation through all ten chains
  with the PLL model running (the forwarded clocks low in all 3,142
  samples while the chains shift): passed;
- the slice's clock report: insertion 2.435 ns, skew 0.355 ns at ss
  (0.925 ns and 0.164 ns at ff): passed;
- flat timing with every slice's parasitics: func ss setup +0.628 ns, hold
  +0.401 ns; func ff hold +0.050 ns; shift ss setup +14.444 ns, hold
  +0.270 ns; shift ff hold +0.008 ns: passed;
- the clock tree report: insertion 4.927 ns at ss and 1.867 ns at ff
  (func; 5.184 ns and 1.943 ns in shift mode), flat skew 0.510 ns at ss and
  0.233 ns at ff in both modes, slices' clock entries within 0.093 ns, the
  top's 1,524 sinks within 0.183 ns of the slices' mean at ss: passed; the
  zone SRAM's clock pins 0.325 ns from the slices' mean at ss (clk0
  4.927 ns, clk1 4.860 ns, the slices' sinks 4.602 ns on average), against
  0.2 ns: **failed**, the step's only miss (0.145 ns at ff);
- the IR split: slice VPWR 0.103%, VGND 0.097%; top VPWR 0.282%, VGND
  0.267%, VDDA 0.155%, VSSA 0.154%: passed;
- ``make handoff``: the PLL merge check (cell ``gubbio_pll``, instance
  ``u_pll``, origin (30.360, 1,226.720) um, orientation N, 150 x 150 um, 11
  of 11 pins) and the integrator's read-back of the top's LEF and Liberty
  at ss and ff against the interface's port budgets passed every group. At
  ss: adc0 to adc3 setup +4.254 to +4.785 ns, hold +1.907 to +2.115 ns
  against their ``sample_clkK`` pins; ``sample_start0`` to ``3`` setup
  +3.429 to +4.445 ns, hold +0.943 to +1.954 ns; the 129 sum bits setup
  +2.542 ns, hold +1.814 ns against ``serial_clk``; ``line_start`` hold
  +1.709 ns against ``ref_clk``; the AHB inputs and outputs hold +0.816 and
  +0.943 ns against hclk's mean arrival.

On 022's figures the balancing shift did what it was for: the top's
registers came from 0.343 ns to 0.183 ns of share and the flat skew from
0.712 ns to 0.510 ns. The zone SRAM's pins, whose leaves now sit beside
them, came out 0.26 to 0.33 ns late against the slices' mean; the tree
stage's balancing had put them with the top's other sinks on placement
parasitics.

**Release runs** (``signoff run signoff/NAME.toml --release`` on 023's
build, 14:06 to 14:35 on the session's clock): ``mbf_slice`` SIGNOFF PASS,
29 passed (not applicable: frozen, rebuilt, levels, goals, faults);
``gubbio_mbf`` SIGNOFF PASS, 31 passed (not applicable: frozen, rebuilt,
faults), with the same figures as the ``--record`` runs. Commit 6cd4d4c
carries the annotated tag ``v1.0``.

**CI** on commit 6cd4d4c: 7 passed, 0 failed.
