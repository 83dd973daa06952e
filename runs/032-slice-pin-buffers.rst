Run 032: a buffer at every slice pin before the top's repair, and the GDS antenna check on a top layout
======================================================================================================

Run 031's top did not settle on the antenna rule: its detailed route left 15
nets over the limit, and each ECO pass's route put a few other nets into the
slices' pins over it (5 after pass 1, 4 after pass 2). The slice's abstract
gives each input pin 0.06 um2 of gate and no output pin any diffusion, so a
top net that ends on a slice input may carry some 15 um of one metal
without a diode and some 100 um with one, and a net that a slice output
drives is checked as if no diffusion joined it. Buffers only at pins found
over the limit came too late: the detailed route's wiring differs from the
global route's estimate (``u_slice0/tbl_wdata[2]`` read 680 on met5 at the
global route and 17,611 after the detailed route, against 7,495 with its
diodes). This run puts a ``buf_4`` beside every slice pin, bar the clock and
the ADC inputs, before the repair on the global routes. All times are on the
session's clock.

What changed
------------

- ``flow/gubbio_mbf/antenna_buffers.tcl``: ``pin_antenna_buffers`` puts a
  ``buf_4`` outside the slice's nearest edge, past its halo, beside each
  signal pin of the four slices but ``clk`` and ``adc_data*`` (whose nets
  run straight up from the south ports' buffers). At an input the long net
  then ends on the buffer's gate (0.2475 um2); at an output it starts at the
  buffer's diffusion; the slice pin keeps a net of a few um. Nets with no
  other pin are left alone (``sum_valid`` and ``sum_zone_start`` of slices
  1 to 3). The later step on pins over 70% of their limit
  (``antenna_buffer_step``) is as in run 031.
- ``flow/common/global_route.tcl``: sources the level's file at the start
  of the repair on the global routes, runs ``pin_antenna_buffers`` ahead of
  ``repair_design`` and ``repair_timing`` (so that the repair times the new
  buffers), and holds the buffers as placed (dont_touch) through that
  repair only. ``insert_buffer`` legalizes each buffer and needs the
  legalizer set up, so a ``detailed_placement`` runs first; without it the
  stage stopped with signal 8 in ``dpl::Opendp::pointOffMacro``. The slice
  has no such file; its global route ran again and wrote the same database.

What was run
------------

.. list-table::
   :header-rows: 1

   * - run
     - what
     - result
   * - trial 032A
     - the top's global route by hand (eight threads) on run 031's
       ``9_cts_repair.odb``, with the scripts of commit 9fd8ddd
     - see Results
   * - 032
     - ``make signoff`` (eight threads) in a clean clone of commit 9fd8ddd,
       with copies of run 031's slice build and of its top databases up to
       ``9_cts_repair`` (same inputs), from 07:12
     - see Results
   * - 032B
     - the GDS antenna check on a GDS streamed from run 031's ECO pass 2
       database (``12_eco_pass2.odb``, four threads)
     - see Results
   * - 032C
     - release 1.3.1's top (commit 5b81250) from synthesis to the detailed
       route (six threads, niced), on release 1.3.1's slice abstract
       without antenna data, then the GDS antenna check on its GDS, to see
       whether the check finds the kind of faults that the customer's
       measurement found in release 1.3.1
     - see Results

Results
-------

Trial 032A and run 032's global route (``10_global_route.odb`` equal
byte for byte, MD5 0e29a036):

- 534 buffers at the slices' pins, 268 at inputs and 266 at outputs,
  legalized at most 13.6 um from where they were put.
- The repair on the global routes added 98 buffers and 25 hold buffers.
- The antenna repair's first check found 534 violations (run 031: 636);
  its five iterations put in 649 jumpers and 1,074 diodes (run 031: 833
  and 1,567). The antenna buffer step then found 3 nets over the limit and
  6 pins over 70% of theirs, buffered 5 (``pin_antenna_buffer9750/A``, a
  pin buffer's own input, left to the diodes), and its antenna repair added
  13 jumpers and 64 diodes; its second round found none. 0 violations at
  the stage's end (``check_antennas``).
- Setup +0.854 ns at ss and hold +0.049 ns at ff at the stage's end, as in
  run 031.

Run 032's ``make signoff`` (clean clone of commit 9fd8ddd):

.. list-table::
   :header-rows: 1

   * - stage
     - written (session clock)
     - result
   * - ``mbf_slice``: the global route again (its script changed)
     - 07:10
     - 64 s; the same database, so nothing after it ran again, and the
       slice stays equal to release 1.3.1's (``final.odb`` b010a512)
   * - ``gubbio_mbf`` ``10_global_route``
     - 07:33
     - as trial 032A (above)
   * - ``11_detail_route``
     - 07:59
     - 0 router markers; 116 and 25 nets over the antenna limit after the
       first route and the first antenna round, 7 after the second (run
       031: 71, 21 and 15): two pins on clock nets (``clock_delay8904/A``
       and ``clock_delay8946/A``), the inputs of the pin buffers of one
       net into two slices (``net7600``, 2,203 on met3 against 400),
       ``u_out_stage/near_sums[74]`` and ``[9]``, two ``and2_1`` inputs
       and the zone SRAM's ``csb0`` (8,174 against 6,777 with its diodes)
   * - ECO pass 1
     - 08:25
     - before it: ss setup +0.589 ns, ff hold -0.041 ns (total -0.334 ns),
       235 slew or capacitance pins (run 031: 343), 7 antenna violations;
       at the antenna step, after the pass's cell changes, 21 pins over the
       limit, 19 buffered (the two clock pins left to the diodes); 83 new
       or resized cells, 165 nets, so the level routed afresh; 0 markers,
       5 nets over the limit at its end
   * - ECO pass 2
     - 08:45
     - before it: ff hold -0.003 ns, 110 slew or capacitance pins (run
       031: 242), 5 antenna violations; 9 pins over the limit, 4 buffered,
       5 left to the diodes (four pin buffers' inputs and
       ``clock_delay8930/A``); 31 cells, 68 nets; 1 net over the limit at
       its end
   * - ECO pass 3
     - 09:00
     - 24 slew or capacitance pins, 1 antenna violation; 3 pins over the
       limit, 1 buffered, 2 pin buffers' inputs left to the diodes; 8
       cells, 16 nets; 0 markers, 0 nets over the limit at its end
   * - ECO passes 4 to 6
     - 09:03 to 09:08
     - 0 antenna violations before and after each; 2 and 1 cells for
       slew, then none: the ECO settled after 5 passes that changed cells
       (12 slew or capacitance pins left on the flow's extraction, among
       them the clock net ``clock_long_net8891``, which the ECO leaves to
       the tree)
   * - ``12_eco_clock``
     - 09:11
     - the clock ECO stage's two resizes as in release 1.3.1
       (``clock_leg0_2`` to ``clkbuf_8``, ``clock_branch8888`` to
       ``clkbuf_1``); 4 nets routed again, 0 markers, 0 antenna
       violations
   * - ``final``, GDS and picture
     - 09:12
     - ss setup +0.573 ns, ff hold +0.001 ns on the final extraction;
       ``final.odb`` MD5 f3bc4a1d. The top's layout steps took 7,316 s

Trial 032B: the GDS antenna check on run 031's ECO pass 2 database
(``write_def``, streamed as ``make`` streams the final DEF, with run 031's
slice GDS; 07:09 to 07:18, four threads): PASS, 0 markers on li1 to met5,
where ``check_antennas`` on the same database found 4 nets over the limit
(``u_slice0/tbl_wdata[0]``, ``u_slice2/tbl_addr[0]``, ``u_slice3/tbl_re``,
``u_slice3/seq_zone_switch``). The GDS check counts the gates that those
pins drive inside the slice, the ``buf_4`` inputs of the slice's port
buffers (0.2475 um2, four times the abstract's 0.06 um2), so the flow's
check is the stricter one on these nets. The check took 8.5 minutes on the
top's GDS.

Trial 032C: release 1.3.1's top flow (commit 5b81250; the slice's
databases of this build, equal to release 1.3.1's, with its abstract
written again by release 1.3.1's script, so without antenna data) from
synthesis to the detailed route, at six threads beside run 032, then a GDS
streamed from ``11_detail_route.odb`` and the GDS antenna check (08:58 to
09:08):

- The detailed route ended with 0 markers and 8 nets over the limit by
  ``check_antennas``, as release 1.3.1's did.
- The GDS antenna check: FAIL, 3 markers on met2 and 20 on met3. Each
  met3 marker was matched to the nets whose met3 wires in the DEF cross
  it (a script in the scratch folder, not kept). One lies on the clock
  net ``clknet_3_7__leaf_clock_tap_regs`` alone; each of the other 19
  crosses the wires of one of three nets into the slices' pins (some of
  them other nets' wires too): ``net8196`` (``tbl_addr[3]`` of slices 1
  and 2, 8 markers), ``net7594`` (``seq_zone_switch`` of slices 1 and 2,
  4 markers) and ``slice_rdata[84]`` (slice 1's output ``tbl_rdata[20]``
  into the table loader, 7 markers). The 3 met2 markers cross wires of
  several top nets, none of them into a slice, and were not matched to
  one net.
- So the GDS check finds faults of the kind that the customer's
  measurement found in release 1.3.1 (met2 and met3 on nets into the
  slices' pins) on a layout of release 1.3.1's flow. This is the detailed
  route's layout, not release 1.3.1's final GDS, whose ECO rerouted nets:
  the nets differ from the customer's list, and the customer's met5
  entries (``u_slice0/tbl_wdata[2]``, 9,480 against 3,669) were not seen
  here.

Run 032's first start went on through ``make signoff`` (09:13 to 10:20):
13 of 15 steps passed.

- ``mbf_slice``: ``signoff run --record`` SIGNOFF PASS, 28 passed (setup
  +1.293 ns, hold +0.036 ns, 26.57 mW).
- ``gubbio_mbf``: SIGNOFF FAIL, 29 passed, failed: electrical (17 of 19
  items: slew at ss in both modes, 12 pins over 0.75 ns, worst 0.905 ns,
  all on the clock net ``clock_long_net8891``: 11 diodes and
  ``clkbuf_0_clock_tap/A``). Antenna, drc and lvs passed; setup +0.573 ns,
  hold +0.0007 ns, 136.83 mW.
- GDS antenna check: PASS at both levels, 0 markers on li1 to met5 (733 s).
- Clock tree report: FAIL, 6 items: the zone SRAM's clock pins 0.960 ns
  after the slices' register mean at ss (at most 0.25) and 0.331 ns at ff,
  in both modes, and the flat skew 1.154 ns at ss (at most 0.6), which the
  SRAM's pins set. Every other budget passed (slices' entries within
  0.092 ns at ss, top registers within 0.230 ns).
- Flat timing, the scan and reset simulations, the IR split, the floorplan
  check, the reset race check and ``make handoff`` passed.

Cause, read from the final database and DEF: the SRAM's clock branch runs
from ``clock_long8899`` (x 2,130 um, y 1,270 um) to ``clkbuf_0_clock_tap``
in the strip above the SRAM (2,690 um, 1,390 um), which drives the delay
cells at the SRAM's south-west (``clk0``) and north-east (``clk1``)
corners. The router took ``clock_long_net8891`` south of the SRAM, through
the band above slice 3 and up the SRAM's east side: 1,929 um of wire,
540 um of it on met1 and 578 um on met2 (0.375 pF), and took
``clknet_0_clock_tap`` to ``clk0`` round the east side and under the SRAM
(1,263 um, mostly met1 and met2). The tree's delay cells were set on the
placement's estimates.

Trial 032D, on the first start's ``12_eco_upsize.odb`` by hand (eight
threads), with the clock ECO stage of commit 7e64a72 and the final stage:
``clock_long_net8891`` split by a ``clkbuf_16`` at the SRAM's north-west
corner (halves of 0.080 pF and less), and ``clock_delay9014`` (the first
delay cell of ``clk0``'s chain) set from ``clkdlybuf4s50_1`` to
``clkdlybuf4s15_1``. On the final extraction: ``clk0`` at 5.098 ns and
``clk1`` at 5.301 ns at ss (slices' mean 5.165 ns in the first start's
report), 2.069 and 2.180 ns at ff; setup +1.074 ns at ss, hold +0.001 ns
at ff. With the split alone, ``clk0`` came at 5.641 ns.

Run 032's second start: ``make signoff`` with ``SIGNOFF_FROM=top_layout``
in the same clone, pulled to commit 7e64a72, from 11:29: the top from its
clock ECO stage, then every later step.

Second start (clean clone, ``SIGNOFF_FROM=top_layout``, commit 7e64a72):
14 of 14 steps passed, to 14:38 on the session clock.

- ``12_eco_clock``: 4 cells changed (the two resizes of release 1.3.1, the
  delay cell, the split buffer), 8 nets routed again, 0 markers, 0 antenna
  violations; final extraction ss setup +1.074 ns, ff hold +0.001 ns,
  equal to trial 032D.
- ``mbf_slice``: SIGNOFF PASS (837 s).
- ``gubbio_mbf``: ``signoff run --record`` SIGNOFF PASS, 30 passed
  (setup +0.658 ns, hold +0.000887 ns, 136.79 mW, wire 1.2257 m, cell
  area 185,720 um2); antenna, drc and lvs passed.
- GDS antenna check: PASS at both levels, 0 markers on li1 to met5.
- Clock tree report: passed; zone SRAM 0.175 ns, top registers 0.230 ns
  from the slices' mean at ss; flat skew 0.468 ns at ss.
- Flat timing, scan and reset simulations, slice clock, IR split,
  floorplan, reset race and ``make handoff``: passed.
- CI on commit 9fd8ddd (clean clone, empty HOME, ``CI_JOBS=6``): 9 of 9.

Weaknesses: hold at the top is +0.0009 ns in sign-off; the clock ECO's
split and delay cell fit this build's routes only; the GDS check was not
run on release 1.3.1's final GDS.
