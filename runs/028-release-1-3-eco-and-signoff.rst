Run 028: release 1.3's top ECO taken on from its second pass, and release 1.3's sign-off runs
==============================================================================================

Run 027 laid release 1.3 out from an empty folder and was left in the top's
ECO stage, in its second pass. This run takes the same build on from there.

Cause and fix
-------------

**Where the ECO's time goes.** Each ECO pass routes the nets of its new and
resized cells and then runs up to two antenna rounds, each a further
detailed route. In run 027 and here the antenna rounds' routes spent most
of their time in the router's single-threaded "guides tiles" iterations,
10 to 22 minutes each (pass 2's second antenna round: 14.5, 12.4, 22.0 and
17.1 minutes), on shorts and spacing errors on met1, met2 and met5 that stayed
at some 60 to 90 for several iterations. Pass 2 took 2 h 4 min (its
first route 2 minutes, its antenna rounds' routes 42 and 72 minutes) and
pass 3 38 minutes. The cause of the stalls was not found.

**A clean extraction settles the ECO** (commit e652209). A pass now starts
by reading the extracted level's slew and capacitance violators and its
worst setup and hold slack at ss and ff; with no miss at all it changes
nothing, and the stage ends there. In run 024, passes 7 to 10 each changed a
cell or two that ``repair_design`` found on its own estimates with no miss
on the extraction. A pass that starts with a miss runs as before, so run
027's first two passes (107 and 17 slew or capacitance pins before them)
and the slice's first two are unchanged. Tried on the slice's third-pass
input (no miss, settles) and on the top's second-pass input (107 pins,
carries on).

**Restart at pass 2 and pass 3.** The flow's ``ECO_FIRST_PASS`` restarts the
stage from the last pass's database; each pass reads only the database
before it and that database's extraction. Pass 2 ran again from run 027's
``12_eco_pass1.odb`` on the scripts of commit 135d3a3 (the same scripts as
run 027's first pass), and once it had written ``12_eco_pass2.odb`` the
stage was stopped and started again at pass 3 on commit e652209's rule.
Since the rule leaves passes 1 and 2 as they were, the database is the one
that ``make`` gives from an empty folder on e652209, at eight threads.
The slice's ECO stage ran again from pass 1 on the new rule.

Pass 2 ran to its end and wrote its database, but its session then failed:
``eco_pass.tcl`` had been edited while the pass ran, and OpenROAD, which had
read the old script, went on reading the longer file past the old end
(``invalid command name "_report"``, after ``write_db``). The restart at
pass 3 reads ``12_eco_pass2.odb``, which that session had written in full.

What was run
------------

- **028 build** (run 027's build folder, eight threads): ``ECO_FIRST_PASS=2
  make gubbio_mbf-gds`` from 04:04 on the session's clock; after pass 2
  (06:08), ``make mbf_slice-gds mbf_slice-abstract-final`` (the slice's ECO
  stage again from pass 1 on the new rule) and ``ECO_FIRST_PASS=3 make
  gubbio_mbf-gds`` from 06:27 to 07:31 (passes 3 to 10, the upsize stage,
  final, GDS and picture).
- **Sign-off and own checks**: ``signoff run signoff/gubbio_mbf.toml -j 8
  --record`` beside ``SIGNOFF_FROM=reset_sim make signoff`` at six jobs
  (the own checks and ``make handoff``).
- **Mutant proofs** of the top's survivors on release 1.3's RTL, in a
  scratch folder at four processes (``scripts/mutant_proofs/README.txt``).
- **CI** on commits e9f83ee (``CI_JOBS=4``, beside the build) and 9cb1c00
  (``CI_JOBS=3``, beside the release runs): clean clone, empty HOME,
  ``env -i``.
- **Release runs**: ``signoff run signoff/NAME.toml --release`` on each
  level, in a clean clone of the commit that carries this record, with the
  build's slice and top copied into its build folder, each in its own output
  folder.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - slice ECO again on the new rule
     - passes 1 and 2 as before (258 and 38 slew or capacitance pins before
       them), pass 3 settled on a clean extraction; ``final.odb`` MD5
       b010a51251866527e8ffcb366d335087, as in runs 024 to 027
   * - top ECO, passes 2 to 10
     - 20, 9, 2, 2, 2, 2, 2, 2 and 2 cells changed; 0 router markers and 0
       antenna violations after each; still changing after ten passes
   * - top, upsize stage
     - ``wire9533`` from ``clkbuf_4`` to ``buf_16`` on ``u_slice3/rst_n``'s
       net, 2 nets routed again, 0 markers, 0 antenna violations
   * - top, final extraction
     - ss setup +1.133 ns, ff hold +0.003 ns; ``final.odb`` MD5
       41395b1524a26e2bc3343c469549ced9, ``final.def``
       737333663ec2964b839afea0e53ef5c0
   * - ``gubbio_mbf``, ``signoff run --record``
     - SIGNOFF PASS, 30 passed; setup +0.640 ns (output budget,
       ``sum6_data[11]``), register to register +1.133 ns at ss; hold
       +0.0025 ns (shift, ff); 136.77 mW; wire 1.269 m; 10,519 cells
   * - own checks
     - 8 of 9 passed; ``make clock-tree`` failed four items (below)
   * - ``make handoff``
     - passed: merge check 11 of 11 labels, read-back at ss and ff (every
       group; integration notes, Hand-off views)
   * - mutant proofs
     - t102 and t109 PASS by k-induction (685 s, 822 s); strict variants
       fail at steps 7 and 0; lemmas pass; cover reached at step 31
   * - CI on e9f83ee
     - 8 passed, 0 failed, about 1,800 s at ``CI_JOBS=4`` beside the build
       (slice function 1,792 s, top function 1,189 s, top flow 778 s)
   * - CI on 9cb1c00
     - 8 passed, 0 failed, 1,974 s at ``CI_JOBS=3`` beside the release runs
   * - release runs (clean clone of 9cb1c00)
     - ``mbf_slice`` SIGNOFF PASS, 29 passed (lock included); ``gubbio_mbf``
       SIGNOFF PASS, 31 passed, record 17 of 17

The ECO's misses before each pass from pass 4 on were the same net:

.. code-block:: text

   pass 4:  u_slice3/rst_n   0.75    1.11   -0.36 (VIOLATED)
   pass 7:  u_slice3/rst_n   0.75    0.96   -0.21 (VIOLATED)
   pass 10: u_slice3/rst_n   0.75    0.90   -0.15 (VIOLATED)

The clock tree report's misses, the same in both modes at ss:

.. code-block:: text

   PASS func ss insertion 4.957 ns, at most 6.00
   PASS func ss skew 0.578 ns, at most 0.60
   PASS func ss u_slice0 trunk 2.428 ns to its clock entry, at most 3.00
   PASS func ss u_slice2 trunk 2.591 ns to its clock entry, at most 3.00
   FAIL func ss slice clock entries within 0.164 ns, at most 0.15
   FAIL func ss top sinks within 0.277 ns of the slice mean (1542 sinks), at most 0.25
   PASS func ss zone_ram sinks within 0.048 ns of the slice mean (2 sinks), at most 0.25

Both stand in ``signoff/pending`` as one row. On the routed, extracted top
the trunk reaches slices 2 and 3 0.163 ns later than slices 0 and 1; the
cause was not looked into, and no clock ECO was tried in this run.

The top's worst setup is the sums' output budget, from sign-off's report at
ss (run 024's read-back of release 1.1 gave the group +1.421 ns):

.. code-block:: text

   5.2158 ^ u_out_stage/out_sums[107]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_4)
   6.2864 ^ u_out_stage/out_sums[107]$_DFFE_PN0P_/Q (sky130_fd_sc_hd__sdfrtp_4)
   6.7194 ^ wire9335/X (sky130_fd_sc_hd__buf_12)
   ...       (wire9334 to wire9328 and wire8694, eight more buf_12)
   10.2359 ^ output7358/X (sky130_fd_sc_hd__buf_4)
   10.2383 data arrival time, 10.8782 data required time, 0.6399 slack (MET)

Why the register lies that far from its port on this build was not looked
into.

State at the landing
--------------------

Both levels of release 1.3 pass ``signoff run``, with ``--record`` in the
build and ``--release`` in a clean clone; one own check, the clock tree
report, misses two shares at ss and is listed in ``signoff/pending``, so
release 1.3 is not signed off while that row stands. The commit that
carries this record is tagged ``v1.3``.
