Run 020: the serial clock's chain, and the release run of commit 0fdccd9
=========================================================================

What was run
------------

- **020**: ``make signoff`` in a fresh clone of commit 0fdccd9 with an
  empty build folder, eight threads (``NUM_CORES=8 SIGNOFF_JOBS=8``), from
  21:50 on the session's clock.
- **020t**: the same commit in run 019b's build folder, the slice's database
  held (``make gubbio_mbf-gds -o build/mbf_slice/final.odb``, six threads):
  the top from its clock tree onwards, to see the tree change, global route
  and the ECO about 40 minutes ahead of 020.
- **020-slice release**: ``signoff run signoff/mbf_slice.toml --release`` on
  020's slice, in its own output folder, four jobs, while 020's top was
  routing.
- **ECO probe**: the first pass of the top's ECO (flow/common/eco_pass.tcl
  up to its first detailed route, then three router iterations) on 020t's
  routed database, four threads, to find where the ECO's route spends its
  time.
- **CI** (``.ci/run`` in a clean clone, empty HOME, with ``PDK_ROOT``,
  ``FLOW_HOME`` and ``PYTHON_EXE`` unset) on commit 10562f0.

Cause fixed
-----------

**The serial clock's chain** (``u_serial_clk_0_net``, 2.50 ns of slew at
``u_serial_clk_1/A`` in 019b's ECO). The chain from the serial clock's gate
at the trunk's split (x = 1,642 um) to the east port took its buffers at the
trunk's 800 um spacing, so its first net ran 900 um along the band between
the slices and the zone SRAM, y = 922 um. In 019b's extraction that net read
0.70 pF, of which most was coupling to the long slice nets beside it in the
band, where a trunk leg of 800 um reads 0.19 pF. Commit 0fdccd9 gives the
forwarded clocks' chains a buffer every 300 um: the serial chain now has 7
buffers over 1,824 um (019b: 3), the sample chains keep their 2 over 226 to
228 um. After the tree, the serial clock's pin reads -0.367 ns at ff against
the mean of ``out_stage``'s registers, with one delay cell (target -0.300 ns),
and -0.799 ns at ss.

In 020t's first ECO pass no forwarded clock chain net had a slew or
capacitance miss (019b's pass named ``u_serial_clk_0_net``).

Results
-------

**Slice (020).** Built from empty to GDS with its ECO in 2,068 s. Its layout
picture is byte-identical to 019b's. ``signoff run signoff/mbf_slice.toml
--release`` (020-slice release) says SIGNOFF PASS, 29 passed (not
applicable: frozen, rebuilt, levels, goals, faults), with setup +1.293 ns,
hold +0.036 ns, 26.569 mW, 15,182 cells, 11,582 timed endpoints, bench
latency 14 cycles and 20,000 kS/s per element, and the record check compares
16 of 16 figures with the committed run table. Its timing rests on the table
SRAM's typical-only Liberty (10% derate) and its power on the SRAM power
that the configuration assumes: those parts are estimates.

**Top (020 and 020t).** The two builds are the same database up to the
ECO: their logs of global route and detailed routing match line for line,
violation counts included, at eight and at six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - ss setup
     - ff hold
     - note
   * - after the tree, repaired
     - +1.176 ns
     - +0.048 ns
     - as 019b
   * - global route, after its repair
     - +0.377 ns
     - +0.008 ns
     - overflow 0 (019b: +0.364 ns)
   * - detailed route, placement parasitics
     - +1.098 ns
     - +0.051 ns
     - first route 0 violations at its 15th iteration (019b: 27th), 75
       antenna nets; two antenna rounds, 0 router markers, 12 antenna nets
       left to the ECO (019b: 4)
   * - ECO pass 1 input, routed and extracted
     - -0.048 ns
     - -0.028 ns
     - scan_out[8] (max delay to the port, the 3 mm route from slice 3 to
       the west edge); 71 slew and 13 capacitance misses at the ECO's
       margins, 9 hold endpoints, 12 zone SRAM outputs over 95% of their
       capacitance limit

The ECO's first pass changed 111 cells (33 repair buffers, 24 resized, 4
hold buffers, 30 buffers by hand on the SRAM's outputs, slice pins and long
nets) and routed 236 nets again. Its detailed route started from 9,954
violations and was at 7 after 46 iterations and some two hours (020t);
each "stubborn tiles" iteration took 4.5 minutes.

ECO probe
---------

The first pass's route, stopped after three iterations (1,691 markers),
puts its markers in four places: 783 at x 2,400 to 2,500 um, y 918 to
999 um (the mouth of the channel between slices 2 and 3 under the zone
SRAM's southwest corner), 481 plus 127 at x 1,605 to 1,790 um, y 900 to
964 um (the mouth of the channel between slices 1 and 2, at the trunk's
split, among the table loader's logic), and 85 at the SRAM's north edge. The
nets are the band's own logic (``u_table_loader``, ``u_out_stage``,
``u_zone_ram``), ripped up round the ECO's new cells: 1,342 shorts and 346
spacing markers, on met1 and met2 for the most part. The cells there are not
dense: on 020t's ``7_detail_place``, the standard cells between the slices'
top edge (y = 903 um) and the zone SRAM's bottom edge (y = 983 um) fill 0.19
to 0.23 of the band at x 1,600 to 1,800 um and 0.41 to 0.50 at x 1,900 to
2,500 um, in 100 um bins. The wires are: the slices' ports on their
north edges, the clock legs and the channels' nets meet the top's logic
there.

A second probe ran the same first pass with the ECO's 111 new and resized
cells padded by two sites on each side while they were legalized (the
padding taken off again before the fill), to give the router room round
their pins. Its route's first eleven iterations read 9,530, 3,809, 3,065,
1,920, 1,277, 1,092, 1,075, 941, 927, 927 and 708 violations, against
9,954, 3,845, 3,165, 1,691, 1,275, 951, 767, 670, 670, 634 and 413 without
the padding (020t): no better, so the padding was not taken, and the probe
was stopped there. The probes' scripts were scratch copies of the ECO pass
and are not in the repository.

State at the landing
--------------------

At 02:56 on the session's clock, 020t's first ECO pass was at its 53rd
router iteration with 6 violations, and 020's (about 30 minutes behind it,
the same database) at its 51st with 6. Both builds were then stopped. Neither had reached its antenna
rounds or its second pass, so run 020 has no final top database: no top
sign-off, no own checks on the top and no ``make handoff`` ran on commit
0fdccd9. ``make signoff`` had passed its ``slice_layout`` step (2,068 s)
and was in ``top_layout``.

CI
--

``.ci/run`` in a clean clone of commit 10562f0 with an empty HOME and
``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` unset: 7 of 7 passed in
20 minutes 45 seconds. An earlier attempt under ``env -i`` (no PATH beyond
the system's and none of those variables) failed five of seven steps on
``PDK_ROOT``, which commit 10562f0 lets ``.ci/run`` set to the machine's
locations when the caller lacks them.

Next steps
----------

- Keep the top's logic and the ECO's new cells out of the two channel
  mouths under the band (placement blockages over x 1,600 to 1,800 um and
  2,400 to 2,500 um, y 903 to 983 um), and judge it at global route (the
  gcells' usage there) and by the ECO's route time, before the next run
  from empty.
- Then ``make signoff`` from empty and the release runs of both levels.
