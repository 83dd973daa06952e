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
  - 03:46, commit abb73f8, ``SIGNOFF_FROM=eco1_layout``: the ECO's layout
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
   * - second layout, repair
     - a buffer a pass before the same pin (passes 1 to 5)
     - new registers were taken for released cells by their escaped names,
       and buffers went at the loads
     - new cells known without escapes, so new registers are resized, and
       buffers go half way (dad5f80)

The ECO's layout
----------------

The third layout (commits 10b54d5 and dad5f80) placed 544 new cells, nine
clock leaf buffers, nine enable buffers and the lockup latch with every
released cell locked (largest move of a new cell 36.6 um). The splice put 24
``hclk`` flops into chain 0 and the eight core toggles and 16 ``hclk`` flops
into chain 1, which left the chains at 982 and 981 flops.

.. code-block:: text

   eco: 807 nets routed again
   route: 0 router markers, 0 antenna violations after 1 antenna rounds
   pass 1: eco1: 62 new or resized cells, 198 nets routed again
   pass 2: eco1: 11 new or resized cells, 37 nets routed again
   pass 3: eco1: 2 new or resized cells, 6 nets routed again
   pass 4: eco1: 1 new or resized cells, 5 nets routed again
   pass 5: eco1: no miss

Pass 1 found 239 slew or capacitance pins and one hold miss, on the released
``u_cmd_fifo/g_read_sync[2]`` stage 0 in shift mode at ff (-0.033 ns),
which a delay cell mended. The repair resized new cells (one to three drive
steps by the size of the miss) and put buffers on 11 nets, two of them
released nets whose slew had crossed the limit by 1% with no new load on
them (``u_tgc/pending_gains[27]``, ``u_tgc/total[96]``).
