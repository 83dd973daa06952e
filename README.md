# Gubbio-MBF

Gubbio-MBF is the receive micro-beamformer of a 3-D ultrasound probe ASIC. It
takes 128 transducer elements sampled at 20 MS/s, applies a coarse delay to
each element from tables that follow depth, sums eight 4 x 4 subapertures and
scales each sum by a time-gain. Eight 16-bit sums leave on the east edge every
four cycles of the 80 MHz core clock. The design is one hardened partition,
`mbf_slice`, placed four times, the top logic `gubbio_mbf` with its AHB-Lite
slave, five sky130 SRAMs and the analog team's PLL, in sky130hd.

![mbf_slice routed](doc/img/mbf_slice_routed.png)

The routed slice of run 014 (second build), 770.5 x 873.1 um. The table SRAM lies along the
north edge, mirrored about x, with 40 um columns beside it for the port nets
and its side pins; port 0's registers sit in the strip above it, and the
datapath fills the rows below. The placed top is in
`doc/img/gubbio_mbf_7_detail_place.png`.

**The design is not signed off.** The slice is: its whole `signoff run`
says SIGNOFF PASS, 27 passed (run 014, second build, commit cffe7bc). The top
is routed with no router markers and positive slack (run 014), and its ECO
was running when this was written; the top has no final database, GDS or
whole `signoff run` yet.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty, extracted | 12.5 ns | slice setup slack +1.293 ns, hold +0.036 ns (48 of 48 items, both modes, ss and ff); top routed, not yet signed: setup +0.214 ns at ss, hold +0.045 ns at ff on its extracted routed database (flow's STA) | slice: `signoff run`, run 014; top: ECO input, run 014 |
| latency, south pins to east pins | 16 cycles | 14 | bench `test=workload` (`signoff run`, run 014) |
| throughput per element | 20,000 kS/s | 20,000 | bench `test=workload` (`signoff run`, run 014) |
| slice size | 15,000 cells planned, 30,000 at most | 15,182 synthesized | `signoff run`, run 014 |
| slice utilization, placed with scan flops and taps, rows south of the SRAM band | 54% | 53.0% | CI floorplan check, run 011 |
| die, derived at RTL freeze | near 2:1, no growth after freeze | 3,232.00 x 1,406.87 um (4.547 mm2, 2.30:1) | run 011, specification Floorplan |
| slice insertion and skew, own share | 2.5 ns, 0.25 ns | ss 2.435 ns, skew 0.355 ns (missed); ff 0.925 ns, 0.164 ns | `scripts/clock_report.tcl` on the final slice, each corner on its own extraction, run 014 |
| core clock insertion, PLL pin to every flop and SRAM | 6.0 ns | not measured flat: the top has no final database. Estimate from the top's tree (run 014, placement parasitics): slice pins 2.66 ns at ss, slice registers up to 2.66 + 2.44 = 5.10 ns, top registers 4.95 to 5.18 ns | |
| core clock skew, flat | 0.6 ns | not measured flat. Estimate from the same figures: 2.66 + 2.08 = 4.74 to 5.18 ns, 0.44 ns | |
| static IR drop, VPWR/VGND | 3% (slice 1.0%, top 2.0%) | slice passes `signoff run` ir at 1.0%; top not measured | run 014 |
| static IR drop, VDDA | 2% | not measured (top not routed) | |
| DRC and LVS | clean | slice clean (`signoff run` drc, lvs); top not run | run 014 |
| scan shift through all ten chains | every chain | passed on the placed databases (both levels); not yet on final databases | run 008 |
| coverage, lines and branches | 90% | 100% and 100% (one exclusion) | `signoff run`, runs 007 and 014 |

Figures that rest on the SRAMs' typical-only Liberty are estimates, and so
are top figures that rest on the slice's abstract.

## RTL freeze

The RTL was frozen at commit 365a1b9 (rtl/ unchanged since). The runs of this
commit called for no RTL change. Later RTL changes need a reason from a
report, a review case or a failing test. Coverage (`signoff run --only
coverage`, 90% of lines and branches) runs in CI from the freeze on.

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

Everything below stands in `signoff/pending` and in the record of the run
that found it.

- The top is routed (0 router markers, run 014) but its ECO, final database,
  GDS and whole `signoff run` had not finished when this was written, so the
  top has no signed-off timing, DRC, LVS, flat timing, flat clock figures, IR
  split or VDDA figure yet. The scan shift simulation, flat timing, clock tree
  and IR split scripts exist and were run only on placed databases (runs 008
  and 010).
- The slice's own clock report misses its skew share: 0.355 ns at ss against
  0.25 ns (run 014), although the tree's balancing, judged on placement
  parasitics, reached 0.240 ns. The flat limit of 0.6 ns is not yet measured.
- The south and east ports have no clock outside the chip that matches the
  core clock at the port registers (review case C3, `signoff/pending`).
- The slice's mutant survivors are listed by `signoff run` (run 014); the bars
  are met, and the survivors are not proved equivalent.
- The detailed route's antenna rounds legalize with every cell free and
  without the tie cells' padding; only the ECO locks the cells it keeps.
  Changing that stage would rebuild the routed slice, and was left for a
  later run.
- The ECO's hand buffers go half way between a driver and its loads; where
  that point lies over a macro, legalization moves the buffer to the nearest
  free row (seen at the top, run 014).
