# Gubbio-MBF

Gubbio-MBF is the receive micro-beamformer of a 3-D ultrasound probe ASIC. It
takes 128 transducer elements sampled at 20 MS/s, applies a coarse delay to
each element from tables that follow depth, sums eight 4 x 4 subapertures and
scales each sum by a time-gain. Eight 16-bit sums leave on the east edge every
four cycles of the 80 MHz core clock. The design is one hardened partition,
`mbf_slice`, placed four times, the top logic `gubbio_mbf` with its AHB-Lite
slave, five sky130 SRAMs and the analog team's PLL, in sky130hd.

![mbf_slice routed](doc/img/mbf_slice_routed.png)

The routed slice of run 023 (commit 6cd4d4c, built from empty; the picture
is byte-identical to run 020's, and so to those of runs 014, 018a and
019b), 770.5 x 873.1 um. The table
SRAM lies along the north edge, mirrored about x, with 40 um columns beside
it for the port nets and its side pins; port 0's registers sit in the strip
above it, and the datapath fills the rows below.

![gubbio_mbf routed](doc/img/gubbio_mbf_routed.png)

The routed top of run 023 (commit 6cd4d4c, built from an empty build
folder), 3,232.0 x 1,406.9 um: the PLL (black box) in the north-west corner,
the zone SRAM in the north-east, the top logic in the north strip, and the
four slices in a row below it with their channels, where the forwarded
clocks `sample_clk0` to `sample_clk3` leave on the south edge.

**Both levels are signed off at commit 6cd4d4c** (run 023: `make signoff`
in a fresh clone with an empty build folder, ten threads; the build was
stopped and started again in the same folder three times while the last
top fixes landed, and every stage's stamp holds the content of 6cd4d4c;
its run record says what ran when).

- `mbf_slice`: SIGNOFF PASS, 28 passed (`--record`); setup +1.293 ns, hold
  +0.036 ns, 26.57 mW. These rest on the table SRAM's typical-only Liberty
  and its assumed power, so they are estimates there.
- `gubbio_mbf`: SIGNOFF PASS, 30 passed (`--record`); setup +0.520 ns, hold
  +0.0079 ns, 136.65 mW, no slew, capacitance or fanout miss. Paths that
  touch the zone SRAM and the power of the macros are estimates, as above.
- Own checks of the same run (`make signoff`'s steps, 10 passed, 1
  failed): the reset simulation, the scan shift simulation through all ten
  chains, the slice's clock report, flat timing in both modes at ss and
  ff, the IR split and `make handoff` (the PLL merge check and the
  integrator's read-back at ss and ff) passed; the clock tree report failed
  on the zone SRAM's share alone (0.325 ns at ss against 0.2), with the flat
  skew met (0.510 ns at ss).
- Release 1.0 (below): `signoff run --release` says SIGNOFF PASS on both
  levels of the same build.
- CI passed 7 of 7 on commit 6cd4d4c.

The closure came in runs 021 to 023: buffers at global route (021), the ECO
routing the top afresh when a pass changes over 100 nets (021), `u_tgc`
held west of the zone SRAM in global placement, which took the nets out of
the SRAM's southwest corner (022), the clock tree's long branch nets and
the SRAM's clock leaves beside their pins (022), the ECO leaving clock nets
to the tree (022), the top's sinks balanced 0.13 ns later on the routed
figures of run 022, and a last stage that resizes the drivers of any slew
miss left after the ECO (023).

## Release 1.0

Release 1.0 is commit 6cd4d4c, tagged `v1.0` (annotated). It was built by
run 023: `make signoff` in a fresh clone with an empty build folder at ten
threads (both levels to GDS with their ECOs, the whole `signoff run
--record` on each level, every own script and `make handoff`), then
`signoff run signoff/NAME.toml --release` on each level of that build, in
their own output folders.

| item | result |
|---|---|
| `mbf_slice`, `--release` | SIGNOFF PASS, 29 passed (setup +1.293 ns, hold +0.036 ns, 26.57 mW, 15,182 cells; estimates where they rest on the table SRAM's typical-only Liberty) |
| `gubbio_mbf`, `--release` | SIGNOFF PASS, 31 passed (setup +0.520 ns, hold +0.0079 ns, 136.65 mW, wire 1.208 m; estimates where they rest on the zone SRAM's typical-only Liberty and the macros' stated power) |
| `mbf_slice`, `--record` in `make signoff` | SIGNOFF PASS, 28 passed |
| `gubbio_mbf`, `--record` in `make signoff` | SIGNOFF PASS, 30 passed |
| own scripts (`make signoff`'s steps) | 10 passed, 1 failed: reset simulation, scan shift simulation (ten chains), slice clock report, flat timing, IR split and `make handoff` (PLL merge check, integrator's read-back at ss and ff) passed; the clock tree report failed on the zone SRAM's share (0.325 ns at ss against 0.2; flat skew 0.510 ns against 0.6 met) |
| pending rows (`signoff/pending`) | `top_skew_share`, the zone SRAM's share above |
| CI on 6cd4d4c | 7 passed, 0 failed |

The hand-off views (GDS with the PLL as a black box, LEF, Liberty at ss, tt
and ff, netlists, SPEF of each corner, SDC of each mode) are built by `make
handoff` from the final databases and are not committed; the integration
notes say what each holds.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty, extracted | 12.5 ns | slice setup +1.293 ns, hold +0.036 ns (estimates on the table SRAM's typical-only Liberty); top setup +0.520 ns, hold +0.0079 ns, slack 42 of 42 items passed | `signoff run --record`, both levels, run 023 |
| south and east ports against the forwarded clocks, `line_start` against `ref_clk` (review case C3) | 4.4 ns in, 5.6 ns out, 5.0 ns in | met in the top's sign-off timing (forwarded clocks generated on their ports, one corner a session; slack 42 of 42) and in the integrator's read-back at ss and ff (every group) | `signoff run` slack and `make handoff`, run 023 |
| flat timing, both levels with every slice's parasitics | met | func ss setup +0.628 ns, hold +0.401 ns; func ff hold +0.050 ns; shift ss setup +14.444 ns, hold +0.270 ns; shift ff hold +0.008 ns | `make flat-timing`, run 023 |
| latency, south pins to east pins | 16 cycles | 14 | bench `test=workload`, `signoff run` bench, run 023 |
| throughput per element | 20,000 kS/s | 20,000 | bench `test=workload`, `signoff run` bench, run 023 |
| slice size | 15,000 cells planned, 30,000 at most | 15,182 synthesized | `signoff run`, slice, run 023 |
| die, derived from the placed slice of the frozen RTL (run 011) | at most 4,547,100 um2 (goal of the limits) | 3,232.00 x 1,406.87 um = 4,547,004 um2 | top `signoff run` goals, run 023 |
| slice insertion and skew, own share | 2.5 ns, 0.40 ns (re-derived in run 017 from 0.25) | ss 2.435 ns, 0.355 ns; ff 0.925 ns, 0.164 ns | `make mbf_slice-clock`, run 023 |
| core clock insertion, PLL pin to every flop and SRAM | 6.0 ns | 4.927 ns at ss, 1.867 ns at ff (func); 5.184 ns and 1.943 ns (shift) | `make clock-tree`, run 023 |
| core clock skew, flat | 0.6 ns | 0.510 ns at ss, 0.233 ns at ff (both modes) | `make clock-tree`, run 023 |
| top registers and zone SRAM from the slices' mean, own share | 0.2 ns | top registers 0.183 ns at ss (met), 0.061 ns at ff; zone SRAM 0.325 ns at ss (missed, `signoff/pending`), 0.145 ns at ff | `make clock-tree`, run 023 |
| clock pin slew at tt | 150 ps | both levels pass (top 16 of 16 items) | `signoff run` clocks, run 023 |
| static IR drop, VPWR/VGND | 3% (slice 1.0%, top 2.0%) | slice 0.103% and 0.097%, top 0.282% and 0.267%, VDDA 0.155% (VSSA 0.154%); `signoff run` ir passes at both levels | `make ir-split` and `signoff run` ir, run 023 |
| DRC, LVS and antenna | clean | both levels pass drc, lvs and antenna (top lvs 11 of 11; the slice and the SRAMs as black boxes at the top) | `signoff run`, run 023 |
| scan shift through all ten chains | every chain | all ten chains on the final databases, with the PLL model running | `make scan-sim`, run 023 |
| forwarded clocks low in test mode | always | low in all 3,142 samples while the chains shift | `make scan-sim`, run 023 |
| coverage, lines and branches | 90% | passes, 4 of 4 items (2 of 278 points left out by the one exclusion) | `signoff run`, run 023 |

Figures that rest on the SRAMs' typical-only Liberty are estimates, and so
are top figures that rest on the slice's abstract (the sign-off timing of
the top reads the slice by its routed Liberty views).

## RTL freeze

The RTL was frozen at commit 365a1b9. Two changes came after it, each for a
reason that a review or a test gave: commit 5ef00b4 added the forwarded
clocks, the line start's register on `ref_clk` and `sample_start0` to
`sample_start3` for review case C3 (Gubbio-MBF design review, rows A1 to A5
and F1 to F9); commit 1f6c259 kept the PLL control handshake over a fabric
reset, after the bench's reset tests at the minimum reset lengths found that
a write in flight at `hresetn` handed the reference side the reset value and
that a stale acknowledge showed PLL_BUSY after the release. Coverage
(`signoff run --only coverage`, 90% of lines and branches) runs in CI.

## Using it

The project needs these tools on the path, as installed on this machine:
`signoff` (the project's sign-off command), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, and the sky130A PDK
with its SRAM macros (`$PDK_ROOT`). `scripts/install.sh` adds the Debian
packages and fails if a tool is missing.

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
four-state reset simulation, the slice through global placement with its gates
(unconstrained endpoints, constraints that match nothing, illegal macros,
unconnected supplies) and its floorplan check, the top through detailed
placement with its floorplan check, and `signoff run --early` on the placed
slice and the placed top. It ends with a line `N passed, N failed` and takes
about 30 minutes on 8 cores.

`make signoff` rebuilds both levels from a clean checkout to GDS (the slice,
its routed views one corner a session, then the top on them), runs the whole
`signoff run` on each level, and then our own checks: the reset simulation,
the scan shift simulation through all ten chains with the PLL model running
(`make scan-sim`), the slice's clock report (`make mbf_slice-clock`), flat
timing of both levels with every slice's parasitics (`make flat-timing`),
insertion and skew from the PLL pin across both levels (`make clock-tree`),
the IR split (`make ir-split`) and the hand-off views (`make handoff`: GDS,
LEF, Liberty at ss, tt and ff, netlist, SPEF and SDC of each level). It takes
hours and runs outside CI. Only SIGNOFF PASS is signed off; each miss stands
in `signoff/pending`.

Other targets: `make bench` (all bench runs with times), `make reset-sim`,
`make LEVEL-place`, `make LEVEL-route`, `make LEVEL-final`, `make LEVEL-gds`,
`make LEVEL-timing`, `make pictures`. Stages rerun when the content of an
input changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and the self-checking testbench |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and our own stage scripts, `common/` and one folder per level |
| `views/gubbio_pll/` | the PLL's LEF, Liberty (ss, tt, ff) and behavioural model |
| `designs/`, `signoff/` | design files and sign-off configurations; `signoff/*.limits.toml` are the specification's limits |
| `scripts/` | own checks (floorplan of each level, reset and scan shift simulations, flat timing, clock tree, IR split), pictures, CI and `make signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and records |

## Open items

Each item below is in the pending list of the sign-off configuration
(`signoff/pending`) or in the run records 022 and 023.

- Own clock report (`top_skew_share`): in run 023 the zone SRAM's clock
  pins came 0.325 ns after the slices' mean at ss, against the 0.2 ns share
  (0.145 ns at ff); the top's registers meet theirs (0.183 ns), and the flat
  skew meets 0.6 ns at every corner (0.510 ns at ss). `make signoff`'s
  clock tree step fails on this item alone, so not every own script passes.
  No attempt of its own has been made on the SRAM's share.
- The ECO's buffers by hand: a buffer put half way between a driver and its
  loads can land over a slice, and legalization then puts it beside the
  loads, where it does not shorten the wire. In run 023 four passes each
  put one such buffer on the wire to the `scan_out[8]` port and each cost
  that port's output bound 0.1 to 0.2 ns (ss setup +1.140 ns at the third
  pass, +0.520 ns at the end). The pass settled and sign-off passed, but the
  rule should keep such buffers off the macros.
- Known repeats left in the flow scripts (the `duplicates` listing):
  `flow/common/eco_upsize.tcl` reads a routed, extracted level as
  `flow/common/eco_pass.tcl` does, and the tree's long-net rule in
  `flow/gubbio_mbf/cts.tcl` groups loads as its branch split does. A common
  procedure would touch files that every stage of both levels lists, and
  was left until a rebuild is due anyway.
- Mutants: every survivor of both levels has an equivalence proof by
  SymbiYosys k-induction (the mutant proofs, runs 017 and 018); one of them
  rests on an unproved memory model.
- Estimates: the zone and table SRAMs have typical-only Liberty views, so
  the sign-off timing of paths that touch them, and the power of the
  macros, are estimates.
