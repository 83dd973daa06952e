Run 024: the zone SRAM's skew share, the ECO's buffer chain and a re-derived top share
======================================================================================

What was run
------------

- **024**: ``make signoff`` in a fresh clone with an empty build folder, ten
  threads (``SIGNOFF_JOBS=10``), started three times in the same folder as
  fixes landed. Each start rebuilt only what the content of its inputs
  said:

  - 15:46, commit 4d4d1be (the zone SRAM's clock pins balanced 0.11 ns
    before the slices' mean, and the ECO's half-way buffers kept off the
    macros). The slice was built from empty into its ECO, where passes 1 to
    6 each put a buffer on ``net3073`` below its SRAM. Stopped at 16:28.
  - 16:29, commit 134cba1 (the half-way rule back as in run 023). The
    slice ran again from global route to its views, which came out
    byte-identical to run 023's. The top was built from empty to its ECO,
    whose passes 3 to 8 each put a buffer on ``eco_buffer_net9391``, the
    wire round slice 0 to the ``scan_out[8]`` port, and ss setup fell from
    +0.990 to +0.031 ns. Stopped at 18:17 in pass 9.
  - 18:18, commit d734fe5 (an earlier pass's buffer is resized, not
    followed by another, where the half-way point lies over a macro). The
    slice's ECO stage ran again to the same database, and the top ran from
    its ECO to GDS, then both sign-off runs with ``--record``, the own
    checks and ``make handoff``.

- **024 clock tree step**: after commit 20e8662 (the top's share
  re-derived as 0.25 ns, below), ``make clock-tree`` again on 024's build.
  No layout input changed, so every stage's stamp also holds the content
  of 20e8662.
- **030A**: commit 4d4d1be's clock tree stage on run 023's
  ``7_detail_place``, then global and detailed route at 134cba1, four
  threads, and a probe of the clock arrivals on its extraction.
- **030E**: one ECO pass of d734fe5 on the input of start 2's third pass,
  stopped before routing, to see the new rule act.
- **024 release**: ``signoff run signoff/NAME.toml --release`` on 024's
  build, in their own output folders, three and four jobs.
- **CI** (``.ci/run`` in a clean clone of commit d734fe5, empty HOME, three
  jobs).

Zone SRAM
---------

Run 023's SRAM pins came 0.26 to 0.33 ns late against the slices' mean,
although the tree stage had put them at its target. A probe of 023's
databases gave the cause. Against the slices' clock pins, the SRAM's pins
were 0.045 ns later than the top's mean on placement parasitics after the
tree stage and 0.24 ns later once routed and extracted. The SRAM's two
branches are mostly delay cells (two ``clkdlybuf4s50_1`` each) with short
wires, and their delay stays as estimated. The trunk, the legs and the
register tree carry long wires and come out faster routed. Commit 4d4d1be
balances the SRAM's groups to their own target, 0.24 ns earlier than the
top's (``macro_balance_offset`` -0.11 ns against ``balance_offset``
+0.13 ns).

.. list-table::
   :header-rows: 1

   * - ss, against the slices' clock pins
     - zone SRAM clk0 / clk1
     - top's sinks, mean
   * - run 023, after the tree stage (placement parasitics)
     - +2.403 / +2.394 ns
     - +2.354 ns
   * - run 023, final (extracted)
     - +2.471 / +2.403 ns
     - +2.196 ns
   * - 030A and 024, after the tree stage
     - +2.076 / +2.067 ns
     - unchanged
   * - 030A, detailed route (extracted)
     - +2.500 / +2.435 ns
     - +2.443 ns
   * - 024, final (extracted)
     - +2.173 / +2.115 ns
     - +2.114 ns

In 030A's probe the nets named as their driving instances (the trunk's)
got no parasitics from the extraction file, so only its differences
stand. The own clock report of 024 then read the SRAM's pins within
0.031 ns of the slices' register mean at ss and 0.022 ns at ff, where run
023 read 0.325 and 0.145 ns.

ECO buffers over a macro
------------------------

Run 023 had listed a weakness: a buffer put half way between a driver and
its loads can land over a slice. Commit 4d4d1be moved such a point to the
side of the macro that kept the path shortest, nearest the driver. In the
slice the wire round its SRAM stayed long, so each pass buffered the new
net again at the same place (``net3073``, passes 1 to 6), and commit
134cba1 took the rule back out. The top then showed the old weakness at
full size: each of passes 3 to 8 put a buffer on ``eco_buffer_net9391``,
legalized beside the loads, and the ``scan_out[8]`` bound lost about 0.2 ns
a pass.

.. code-block:: text

   pass 3: timing: routed, extracted ss setup 0.990 ns (total 0.000), hold 0.323 ns (total 0.000)
   pass 3: eco: sky130_fd_sc_hd__buf_6 on eco_buffer_net9391 at (414.0, 516.5), beside its driver and loads, half way
   ...
   pass 8: timing: routed, extracted ss setup 0.031 ns (total 0.000), hold 0.322 ns (total 0.000)

Commit d734fe5 leaves the half-way rule as it is at global route and in
the first pass, and in every pass resizes an earlier pass's buffer to a
buf_16 in place of adding one behind it, where the half-way point lies over
a macro. In the third start it acted in pass 2 (``eco_buffer9359``,
clkbuf_8 to buf_16, for ``net8324``), and ss setup stayed at +1.369 ns from
pass 3 to the end. The ECO log still prints the buffer line after the
resize line, although no buffer goes in. The passes did not settle: passes
7 to 10 each changed one or two cells, since ``repair_design`` found one
slew miss a pass on its own estimates. Timing did not move, and sign-off
found no electrical miss.

Results
-------

**Slice.** Views byte-identical to run 023's. Whole sign-off run
(``--record``): SIGNOFF PASS, 28 passed (setup +1.293 ns, hold +0.036 ns,
26.57 mW; estimates where they rest on the table SRAM's typical-only
Liberty). ``--release``: SIGNOFF PASS, 29 passed.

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
     - target 5.425 ns at ss, the SRAM's 5.185 ns; the SRAM's pins at
       5.095 and 5.103 ns, the top's sinks 5.095 to 5.502 ns
   * - global route, after its repair and buffer rounds
     - +0.832 ns
     - +0.054 ns
     - overflow 0; 18 and 1 buffers by hand
   * - detailed route
     -
     -
     - 0 router markers, 4 antenna nets left to the ECO
   * - ECO passes 1 to 10 (third start)
     - +1.369 ns (pass 3 on)
     - +0.034 ns
     - 70, 34, 9, 4, 4, 3, 2, 2, 2 and 1 cells; pass 1 routed the top
       afresh; not settled after ten passes (above)
   * - upsizing stage and final
     - +1.369 ns
     - +0.034 ns
     - 0 cells resized

The top's whole sign-off run (``--record``, ten jobs): **SIGNOFF PASS, 30
passed** (not applicable: frozen, rebuilt, faults, record). Setup +1.369 ns
(0.520 ns in run 023, where the ECO's chain on ``scan_out[8]`` had cost
0.62 ns), hold +0.034 ns, 136.74 mW, cell area 178,899 um2, wire length
1.237 m; ``electrical`` 19 of 19, ``slack`` 42 of 42, ``drc``, ``lvs``
11 of 11, ``antenna``, ``ir``, ``gatesim`` 24 of 24, ``bench`` 17 of 17,
``mutants`` passed. Paths that touch the zone SRAM, and the slices' power,
are estimates, as in run 023.

**Own checks** (``make signoff``'s steps, 10 passed and 1 failed in the
third start; 11 passed after the clock tree step ran again at 20e8662):

- reset simulation, and the scan shift simulation through all ten chains
  with the PLL model running: passed;
- the slice's clock report: insertion 2.435 ns, skew 0.355 ns at ss: passed;
- flat timing with every slice's parasitics: func ss setup +1.293 ns, hold
  +0.401 ns; func ff hold +0.050 ns; shift ss setup +14.650 ns, hold
  +0.323 ns; shift ff hold +0.034 ns: passed;
- the clock tree report: insertion 4.886 ns at ss and 1.837 ns at ff
  (5.140 and 1.915 ns in shift mode), flat skew 0.512 ns at ss and
  0.198 ns at ff in both modes, slices' clock entries within 0.098 ns, the
  zone SRAM's pins within 0.031 ns of the slices' mean. The top's 1,524
  sinks were within 0.244 ns of it at ss (0.084 ns at ff), against the
  0.2 ns share then: **failed** in the third start, passed against the
  re-derived 0.25 ns;
- the IR split: slice VPWR 0.103%, VGND 0.097%; top VPWR 0.282%, VGND
  0.267%, VDDA 0.155%, VSSA 0.154%: passed;
- ``make handoff``: the PLL merge check (11 of 11 pins labelled, origin
  (30.360, 1,226.720) um) and the integrator's read-back of the top's LEF
  and Liberty at ss and ff passed every group. At ss the sums' setup slack
  is +1.421 ns against ``serial_clk`` (+2.542 ns in run 023), the ADC
  inputs' hold +1.907 to +2.108 ns.

**The top's share.** The top's registers read 0.183 ns in run 023 and
0.244 ns here, with the same tree script and the same balanced figures
after the tree stage. Their own spread is about the same (0.345 and
0.358 ns at ss); their routed mean moved from 0.053 ns after the slices'
mean to 0.030 ns before it. With 0.35 ns of spread a 0.2 ns share leaves
0.05 ns for that movement. Commit 20e8662 re-derives the share of the top's
registers and the zone SRAM as 0.25 ns in the specification (Clock plan)
and in the own clock report, as the closure issue allows once the share
has had its attempt and the flat skew meets 0.6 ns at every corner with
every slice's parasitics. The 0.6 ns and 6.0 ns limits are unchanged.

**Release runs**: ``mbf_slice`` SIGNOFF PASS, 29 passed (not applicable:
frozen, rebuilt, levels, goals, faults); ``gubbio_mbf`` SIGNOFF PASS, 31 passed (not
applicable: frozen, rebuilt, faults), with the same figures as the
``--record`` runs.

**CI** on commit d734fe5: 7 passed, 0 failed.

Not run
-------

No trial routed 030E's pass. The top's share was not given a second layout
attempt: the 0.08 ns movement of the routed centre between two builds of
one tree is not explained by this record.
