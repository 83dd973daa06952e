Run 027: release 1.3, short losses of lock and the PLL_CTRL capture, laid out from the RTL
==========================================================================================

Two faults of release 1.2's RTL (and release 1.1's) needed the RTL changed,
so release 1.3 is a new layout of the whole top from its RTL, the
``SATURATION`` register included, and ECO 1 leaves the build.

Cause and fix
-------------

**Short loss of lock.** The core reset's request is ``core_rst_n & lock``,
and its synchronizer released it two core edges after the request ended, so
a loss of lock of a few nanoseconds gave a core reset that the fabric side
saw for one ``hclk`` cycle or not at all. The core side's FIFO read pointer
and its write-pointer synchronizer were cleared while the fabric's write
pointer was not, so the core popped the ring's old entries again, a COMMIT
among them, and the halves swapped onto tables that the host had not
committed since. The toggles of ``rsp_sync`` (events and clips) and
LINE_COUNT's Gray code had the same weakness (design review S2). The fix
lengthens the core reset synchronizer (``u_core_reset``) to twelve stages,
so every core reset, whatever its request, lasts more than eleven core
periods (137.5 ns) after the request ends. The fabric side has seen it and
cleared its FIFO pointer within 100 ns, and masks the cleared toggles until
they have arrived (within 125 ns); ``core_down`` then falls no earlier than
162.5 ns after the assertion (Gubbio-MBF specification, Core reset length).
The forwarded clocks' enable keeps its two-flop synchronizer.

**``hresetn`` at the end of a PLL_CTRL write.** ``pll_ctrl``'s request
toggle and six value bits have no reset, and took the write strobe, decoded
from the AHB slave's state, which ``hresetn`` clears asynchronously. At an
edge where ``hresetn`` fell, each of the seven flops could see the strobe
differently and hand the PLL a value that was never written. The strobe now
goes into one flop without reset (``write_taken``) and the written fields
into a copy of the bus data taken at every edge (``write_data``), and the
toggle and value load from those one edge later. PLL_BUSY and the read-back
cover the capture cycle, and the handshake ends one ``hclk`` cycle later
(Gubbio-MBF interface, Registers and table windows). The command FIFO's
entry words are the only other unreset ``hclk`` flops that take a signal
that ``hresetn`` clears; a word torn there is never read, because
``hresetn`` clears both pointers.

**New checks, seen to fail on release 1.2's RTL.** The bench's
``test=lock_pulse`` drops the PLL model's lock through a test hook of the
model (it stays outside ``dut``) for 1, 3, 5, 8, 12, 20, 30, 60 and 200 ns
at six phases to ``hclk``, with the PLL output running and stopped: 108
cases. After each it polls STATUS until CORE_READY has read 0 and 1, raises
``line_start`` and checks that no ``sum_valid`` comes and that STATUS shows
TABLES_VALID 0 and UNDERRUN 1. On release 1.2's RTL the first case already
fails:

.. code-block:: text

   MISMATCH at 108637.625 ns: lock low 1 ns from 0.5 ns after an hclk edge, clock running: CORE_READY read 1 in all 40 polls after the pulse
   MISMATCH at 112768.750 ns: lock low 1 ns from 0.5 ns after an hclk edge, clock running: 3 cycles of sum_valid with no tables committed since
   MISMATCH at 112820.975 ns: lock low 1 ns from 0.5 ns after an hclk edge, clock running: STATUS 0x0000000e, expected TABLES_VALID 0 and UNDERRUN 1

and on release 1.3's RTL ``losses of lock: 108 cases, 0 failed``, BENCH
PASS. With the bench's error limit raised in a scratch copy, 70 of the 108
cases failed on release 1.2's RTL. ``make reset-race`` (scripts/reset_race)
is a structural check on the elaborated top: it groups the unreset flops on
the fabric clock by the ``hresetn``-cleared flops in their input cones, and
fails on a group of more than one flop that is not listed with a reason. On
release 1.2's RTL:

.. code-block:: text

   reset race: FAIL (1 group(s) of unreset flops share a signal that hresetn clears: u_pll_ctrl.request_toggle, u_pll_ctrl.request_value[5:0])

and on release 1.3's, ``reset race: all passed``, with the FIFO words as the
one listed group and ``u_pll_ctrl.write_taken`` as a single capture flop.

What was run
------------

- **027 build**: in the main checkout, from an empty build folder at eight
  threads: ``make mbf_slice-gds`` from 22:57 on the session's clock (slice
  to GDS by 23:40), then ``make mbf_slice-abstract-final`` and ``make
  gubbio_mbf-gds`` from 23:40 on release 1.3's RTL (commit cf78332; the
  later commits change no layout input). ``signoff run
  signoff/mbf_slice.toml --record`` on the slice, ``signoff run
  signoff/gubbio_mbf.toml --only lock,design,bench,coverage,mutants`` on the
  top, the reset simulation, ``make reset-race``, and the bench on both RTL
  copies.
- **027 clone**: ``make signoff`` (``SIGNOFF_JOBS=8``) in a fresh clone of
  commit e22b61b with an empty build folder, from 00:16; stopped at 02:35
  in the top's detailed route, to leave the machine to the first build.
- **CI**: ``.ci/run`` in a clean clone of e22b61b, empty HOME, ``env -i``,
  ``CI_JOBS=6``, beside both builds.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``mbf_slice`` layout
     - ``final.odb`` MD5 b010a51251866527e8ffcb366d335087, as in runs 024
       to 026 (both builds)
   * - ``mbf_slice``, ``signoff run --record``
     - SIGNOFF PASS, 28 passed; setup +1.293 ns, hold +0.036 ns; power
       26.5646 mW (run 026: 26.5686 mW, cause not looked into), so
       ``runs/signoff.csv`` changed in that row only
   * - ``gubbio_mbf``, ``--only lock,design,bench,coverage,mutants``
     - 5 passed: bench 17 of 17 items, coverage 100% lines and branches,
       mutants 100% (control 90%), survivors 102 and 109 in ``zone_seq`` as
       in run 026
   * - top synthesis, scan
     - 10,525 cells with the macros; chains of 985 and 985 flops (release
       1.2: 982 and 981)
   * - top, global route
     - overflow 0; repaired ss setup +0.854 ns, ff hold +0.049 ns
   * - top, after the tree and its repair
     - ss setup +1.321 ns, hold +0.326 ns; ff hold +0.051 ns
   * - top, detailed route (01:10)
     - 0 markers, 8 antenna violations after two antenna rounds; ss setup
       +1.298 ns, ff hold +0.051 ns (placement parasitics)
   * - top, ECO stage pass 1
     - extracted before it: ss setup +1.118 ns, ff hold -0.015 ns (total
       -0.049 ns); 84 new or resized cells, over 100 nets, so the whole
       level routed afresh; after it 0 markers and 4 antenna violations,
       extracted ss setup +1.133 ns, ff hold +0.003 ns
   * - top, ECO stage pass 2
     - 20 new or resized cells, 37 nets; the incremental route read 84 and
       83 violations at its fifth and sixth iterations (03:06) and 0 at its
       13th (03:27); the reroute after its first antenna round read 124
       and 87 violations at its first two iterations (03:42), when the
       build was left to end with the session
   * - clone against build
     - ``1_synth``, ``4_global_place``, ``9_cts_repair`` and
       ``10_global_route`` of the top byte-identical
   * - CI on e22b61b
     - 8 passed, 0 failed, 1,120 s (slice flow 308 s, slice function
       975 s, top function 1,023 s, top flow 697 s)

The slew misses that pass 2 took on, from its own report:

.. code-block:: text

   u_slice3/rst_n                          0.75    1.43   -0.68 (VIOLATED)
   wire9440/X                              0.75    1.42   -0.67 (VIOLATED)
   ANTENNA_1487/DIODE                      0.75    1.02   -0.27 (VIOLATED)
   u_zone_ram/din0_30_pin_buffer6813/A     0.75    1.02   -0.27 (VIOLATED)
   u_slice3/tbl_wdata[30]                  0.75    1.01   -0.26 (VIOLATED)

The table write-data nets into the slices and the zone SRAM carry ten or
more antenna diodes each after pass 1's full route and its antenna rounds.
The cause of pass 2's slow route was not looked into further.

State at the landing
--------------------

Release 1.3 has no final top database: no top sign-off, no own checks on
its layout (scan shift, flat timing, clock tree, IR split, floorplan) and
no hand-off. Release 1.2 (tag ``v1.2``) stays the signed-off release, and
no ``v1.3`` tag was made. The next run is ``make signoff`` from an empty
folder.
