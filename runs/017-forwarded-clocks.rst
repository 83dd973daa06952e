Run 017: forwarded clocks and line start, scan treatment, zone SRAM inputs
==========================================================================

The top was rebuilt on the RTL change for review case C3 (commit 5ef00b4 and
after): ``sample_clk0`` to ``sample_clk3`` and ``serial_clk`` leave the chip
through clock gates, ``line_start`` is registered on ``ref_clk`` and
``core_clk`` is generated from it, and ``sample_start0`` to ``sample_start3``
start the ADC groups (Gubbio-MBF specification, Forwarded clocks and line
start). The slice did not change. All runs at 8 threads.

The slice, unchanged
--------------------

The slice was built again from an empty build folder on commit 5ef00b4, in a
worktree of its own (``make mbf_slice-gds mbf_slice-abstract-final``, 8
threads): ``final.odb``, ``12_eco.odb``, the LEF, the three Liberty views,
``final.v`` and ``final.def`` came out byte for byte the same as run 016's
(``md5sum``, ``b010a512...`` for ``final.odb``). Commits after 5ef00b4 change
``flow/common/repair_design.tcl`` and ``flow/common/global_route.tcl``,
which the slice also reads, only on paths that the slice does not take (a
setting that only the top has, and a report after antenna repair); the slice
was not built again on them.

The slice's own clock report on that database: ss insertion 2.435 ns, skew
0.355 ns (2.080 to 2.435 ns); ff 0.925 ns, 0.164 ns; clock pin slew at tt
0.118 ns. Its skew share is 0.25 ns.

Slice trial F, one attempt at the skew share: leaves of 16 sinks within 60 um
in place of 30 within 100 (the top's change of run 016), from the clock tree
stage of the same build on, in a worktree of its own. The tree's balancing
on placement parasitics reached 0.240 ns as before, and the routed slice read
0.401 ns at ss (2.069 to 2.470 ns) and 0.175 ns at ff: worse. Smaller leaves
are not the cause; the growth lies between placement parasitics and the
routed maximum-RC extraction across the whole tree. The trial was not taken
into the flow.

The top: first builds
---------------------

Each first build stopped at a cause, which was fixed before the next:

- 017a: global route overflowed by 36 (met3 31) at (2,843, 966) um, under
  the zone SRAM's south edge among u_tgc and u_out_stage. The stage that was
  meant to buffer the SRAM's inputs had put in none (below); the next builds'
  placement, on the changed constraints, routed with no overflow there.
- 017b: with the five forwarded-clock gates and their buffer chains set
  ``dont_touch``, global route's repair stopped (RSZ-3006) on the enable's
  net into a gate, and antenna repair (ODB-0373) on a chain net. Only the
  chain buffers are held now. The serializer's gate drove 900 um to its first
  buffer at 0.95 ns of slew: a buffer now stands beside each gate.
- The flow's sessions load ss and ff together, which gives a generated clock
  the slow corner's latency at the fast one: the forwarded clocks' ports read
  -8 ns of setup and -3.7 ns of hold there, on a layout whose ports meet both
  one corner at a time. The flow-only SDC now leaves those clocks' ports out
  of repair; the tree script sets their arrival and sign-off times them.
- The lockup latches' links between trees missed functional-mode hold by
  0.23 ns at ff (``scan_lockup_0_1`` into ``u_out_stage/transport_valid``),
  and with time borrowing through the latch a set_max_delay on them read
  -7.98 ns. In functional mode their D-to-Q arc is disabled (nothing reads
  their data with ``scan_en`` at 0), the links are bounded like the
  crossings and their hold check dropped; shift mode times them on test_clk.
- 017d: the antenna repair's incremental route ended with GRT-0116 after a
  first pass with no overflow; it now reports the congestion left and lets
  the detailed route decide.

Placed timing, one corner a session as sign-off reads it (functional SDC,
propagated clocks, placement parasitics, 017b after the tree's repair):

.. list-table::
   :header-rows: 1

   * - ports
     - ff hold slack
     - ss setup slack
   * - ``adcK_data`` against ``sample_clkK``
     - +1.298 to +1.454 ns
     - +1.575 to +1.994 ns
   * - ``sample_startK`` against ``sample_clkK``
     - +0.247 to +0.520 ns
     - +3.870 to +4.573 ns
   * - sums against ``serial_clk``
     - +0.446 ns
     - +3.740 ns
   * - ``line_start_ref`` to ``zone_seq``, with 0.5 ns more uncertainty
     - +0.526 ns
     - +5.842 ns

The tree script set each forwarded clock's arrival at its pin at ff against
the registers it serves (target +0.3 ns for the ADC groups, -0.3 ns for the
serializer), with placement parasitics: ``sample_clk0`` to ``sample_clk3``
+0.238 to +0.251 ns after slice K's registers at ff (+0.684 to +0.715 ns at
ss), with four delay cells each; ``serial_clk`` -0.372 ns before
``out_stage``'s registers at ff (-0.882 ns at ss), three delay cells.

017e (flow of commit ff9cf20) routed with 0 markers and 7 antenna
violations after two antenna rounds; its ECO ran six passes (85, 20, 10, 6,
4 and fewer new or resized cells), final figures of the flow ss setup
+0.344 ns, hold +0.419 ns, ff setup +3.801 ns, hold +0.052 ns. Its zone SRAM
input buffers were missing: the pattern that looked up each pin's timing pin
matched nothing (RSZ-3015), so no buffer went in, and the ECO's passes were
again repairing ``din0`` slew (``din0[19]`` 1.03 ns, ``din0[12]`` 0.93 ns in
its fifth pass, 12 diodes on one of those nets). The stage now finds the pin
by its full name and stops if the buffers in the database differ from the
pins buffered; 017g rebuilt the top from that stage with 32 buffers.

017g: the layout with the SRAM's inputs buffered
------------------------------------------------

017g (flow of commit 21db31e, from the repair stage on 017e's placement)
put 32 buffers at ``din0``. Its ECO's first pass stopped once on DRT-1231 and
ran again with that pin's net routed again; six passes (95, 35, 20, 8 and
fewer cells), the last changing nothing. The flow's final figures: ss setup
+0.228 ns, hold +0.402 ns; ff setup +3.810 ns, hold +0.063 ns.

Its whole ``signoff run`` was made with the RTL and bench of commit 1f6c259
except ``rtl/pll_ctrl.sv``, which was taken from 21db31e to match the
layout: 23 of 27 checks passed, among them electrical (19 of 19), slack
(42 of 42), clocks, sdc, lvs, ir and power. It failed crossings (the first
stage of the PLL request synchronizer drove ``scan_lockup_0_0``), antenna
(one clock leaf net, ``clknet_leaf_101_clock_tap_regs``, ratio 748.71 on met1
against 400), bench and gatesim (``test=reset_fabric`` on the PLL handshake
before its fix, below), and mutants could not run with a bench run failing.

Its own checks (``make flat-timing clock-tree ir-split scan-sim``): flat
timing met hold at ff in both modes (+0.050 ns) and counted the five
forwarded-clock ports as unconstrained endpoints (the script now leaves
clock source ports out); insertion 4.938 ns and flat skew 0.453 ns at ss
(1.834 ns, 0.173 ns at ff); IR 0.244% and 0.232% on the top, 0.155% on VDDA;
the scan shift simulation passed through all ten chains, with the forwarded
clocks low in all 3,142 samples in test mode.

The PLL control handshake
-------------------------

The bench's new reset runs, at each reset's minimum length and across a
PLL_CTRL write, found two misses in ``pll_ctrl``: a 100 ns ``hresetn``
during a write's handshake left the controls at the reset value, neither the
old nor the written one, and a stale acknowledge showed PLL_BUSY for a few
cycles after the release. ``hresetn`` cleared the fabric side of the
handshake while the reference side still held it. The fabric side now keeps
its toggle, value and acknowledge synchronizer over a fabric reset (hclk runs
through it), only a reference reset clears them, and a write in flight
completes (commit 1f6c259; Gubbio-MBF interface, Clocks and resets). All
twelve bench runs and the four-state reset simulation pass on it.

017h: the top on the final RTL
------------------------------

017h (flow of commit 1f6c259) rebuilt the top from synthesis in a build
folder of its own, with the slice's routed database and views of 5ef00b4.
Global route: overflow 0, no congestion after antenna repair. Detailed
route: 0 markers, 1 antenna violation after two rounds. ECO: 84, 27, 10, 1
and 0 new or resized cells. Flow's final figures: ss setup -0.178 ns (the
path below), hold +0.394 ns; ff setup +3.921 ns, hold +0.022 ns.

Its whole ``signoff run --record`` (commit 4f6a299, 4 cores, the slice's
report of the same build folder present)::

    SIGNOFF FAIL gubbio_mbf (not signed off): 26 passed; failed: crossings, slack, electrical; not applicable: lock, frozen, rebuilt, faults, record
    figures: bench_latency_cycles=14 bench_element_ksps=20000 synth_cells=10667 die_area_um2=4.547e+06 ... power_mw=136.78 period_ns=50 setup_slack_ns=-0.17803 hold_slack_ns=0.021879 timed_endpoints=10130 exceptions=46 excepted_endpoints=477

Passed among others: slack of every hold item and every forwarded-clock
port at ss, tt and ff; clocks (16 of 16, clock pin slew at tt and port skew);
sdc (22 of 22, with ``sample_start*`` given its 5.6 ns output budget against
its pin); antenna; drc; lvs (11 of 11); ir; power; bench (12 runs); gatesim
(24 of 24); coverage; mutants (two survivors listed in ``zone_seq``); levels
and goals (die 4,547,004 um2). Failed:

- crossings: ``u_pll_ctrl/u_request_sync/stage[1]``, the second of three
  stages, drives ``scan_lockup_0_0``. The stitch of 1f6c259 kept only first
  stages away from a tree change; commit fb490bc keeps every stage that
  another follows away, checked on this build's placed top in a trial
  folder (the segment now ends on ``stage[2]``).
- slack: ``output_setup/func/ss``, -0.178 ns, ``u_slice3/scan_out[0]`` to
  ``scan_out[8]``, the functional-mode bound of 12.5 ns on a 3 mm route
  through 11 buffers (017g met it by +0.489 ns in the flat check).
- electrical: ``u_zone_ram/u_macro/dout0[26]`` drives 28.37 fF at ss and
  27.57 fF at tt against 27.56 fF.

Own checks on 017h, by ``make`` in its build folder at commit 4f6a299:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing
     - func ss setup -0.071 ns (the scan_out[8] path), hold +0.396 ns; func
       ff hold +0.050 ns; shift ss hold +0.401 ns, ff +0.022 ns; no
       unconstrained endpoint (the five forwarded-clock ports left out as
       clock sources)
   * - clock tree (func)
     - insertion 5.004 ns at ss, 1.861 ns at ff; flat skew 0.534 ns, 0.212
       ns; each slice 0.355 ns (share 0.40); slice entries within 0.067 ns;
       top registers 0.361 ns and zone SRAM 0.261 ns from the slices' mean
       at ss (share 0.2, missed), 0.127 and 0.104 ns at ff
   * - slice clock report
     - ss 2.435 ns, skew 0.355 ns; ff 0.925 ns, 0.164 ns; tt pin slew
       0.118 ns; passes at the 0.40 ns share
   * - IR split
     - slice 0.103% and 0.097%; top 0.243% and 0.232%; VDDA 0.155%, VSSA
       0.154%
   * - scan shift simulation
     - all ten chains (958, 957 and eight of 1,314 to 1,315 flops), the
       forwarded clocks low in all 3,142 samples in test mode

The hand-off target was not run on 017h: its read-back fails on the south and
east groups until the top's timing model relates them to ``ref_clk``
(Gubbio-MBF integration notes, Hand-off views).

CI (``.ci/run`` in a clean clone, empty HOME) passed 7 of 7 on commit
4f6a299.
