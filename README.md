# Gubbio-MBF

Gubbio-MBF is the receive micro-beamformer of a 3-D ultrasound probe ASIC. It
takes 128 transducer elements sampled at 20 MS/s, applies a coarse delay to
each element from tables that follow depth, sums eight 4 x 4 subapertures and
scales each sum by a time-gain. Eight 16-bit sums leave on the east edge every
four cycles of the 80 MHz core clock. The design is one hardened partition,
`mbf_slice`, placed four times, the top logic `gubbio_mbf` with its AHB-Lite
slave, five sky130 SRAMs and the analog team's PLL, in sky130hd.

![mbf_slice routed](doc/img/mbf_slice_routed.png)

The routed slice of run 020 (commit 0fdccd9, built from empty; the picture is
byte-identical to those of runs 014, 018a and 019b), 770.5 x 873.1 um. The table SRAM lies along the
north edge, mirrored about x, with 40 um columns beside it for the port nets
and its side pins; port 0's registers sit in the strip above it, and the
datapath fills the rows below.

![gubbio_mbf routed](doc/img/gubbio_mbf_routed.png)

The routed top of run 017h, 3,232.0 x 1,406.9 um: the PLL (black box) in
the north-west corner, the zone SRAM in the north-east, the top logic in the
north strip, and the four slices in a row below it with their channels, where
the forwarded clocks `sample_clk0` to `sample_clk3` leave on the south edge.

**The design is not signed off.** The latest run is run 021: `make
signoff` in a fresh clone of commit bcc65a9 with an empty build folder,
eight threads; commits 56ca058 and 6f938fa (the ECO's fresh route) were
pulled into that clone before its top's ECO started, and only
`flow/common/eco_pass.tcl` differs between them and bcc65a9. Its slice
rebuilt from empty to GDS with views byte-identical to run 020's, and
`signoff run signoff/mbf_slice.toml --release` on it says SIGNOFF PASS, 29
passed (setup +1.293 ns, hold +0.036 ns, 26.57 mW; these rest on the table
SRAM's typical-only Liberty and its assumed power, so they are estimates
there). Its top: global route with no overflow and +0.633 ns of setup at ss
after its repair and its buffer rounds (run 020: +0.377 ns), detailed route
0 router markers and 9 antenna nets, and the routed, extracted top at the
ECO's first pass read ss setup +0.076 ns (no setup miss) and ff hold
-0.024 ns (2 endpoints), with 62 slew misses for the ECO. The cause of the
ECO's long routes is found: congestion at the zone SRAM's southwest corner,
where the channel between slices 2 and 3 opens into the band under the SRAM,
sends some 55 nets round slice 3 through the south strip, 1 to 2 mm past
their pins, and their slews are what the ECO mends (run 021).
Its ECO's first pass (74 cells) routed the top afresh to 0 router markers
and left 6 antenna nets, in 2 hours 25 minutes; but its four clock buffers
by hand on the top registers' clock nets moved their clocks, and the second
pass read hold -0.684 ns at ss and -0.246 ns at ff routed and extracted,
changed 97 cells (53 of them hold buffers) and was routing the whole top
again when the build was stopped for the landing. Run 021 therefore has no
final top database, and no top sign-off, own top checks or `make handoff`
ran on the final commit.
The last top sign-off is run 018a's, SIGNOFF FAIL, 26 passed. The top layout
picture above is run 017h's. CI passed 7 of 7 on commit 6f938fa (about 20
minutes); the final commit adds `flow/common/eco_buffers.tcl` to the global
route stage's listed inputs (left out of run 021's build, whose stamps had
been written without it) and the records.

## Targets

| target | limit | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, 5% OCV, 375 ps uncertainty, extracted | 12.5 ns | slice setup +1.293 ns, hold +0.036 ns (estimates on the table SRAM's typical-only Liberty); top run 017h: setup -0.178 ns at ss on one functional-mode bound (scan_out[8], missed), every other setup and every hold item met at ss, tt and ff in both modes (41 of 42 items); not yet judged on the final commit's top | slice: `signoff run --release`, run 020; top: `signoff run`, run 017h |
| south and east ports against the forwarded clocks, `line_start` against `ref_clk` (review case C3) | 4.4 ns in, 5.6 ns out, 5.0 ns in | met at ss and ff in run 017h's sign-off timing (forwarded clocks generated on their ports, one corner a session) | `signoff run`, run 017h |
| flat timing, both levels with every slice's parasitics | met | run 017h: func ss setup -0.071 ns (scan_out[8], functional-mode bound; missed), hold +0.396 ns; ff hold +0.050 ns; shift ss/ff hold +0.401/+0.022 ns, setup met | `make flat-timing`, run 017h |
| latency, south pins to east pins | 16 cycles | 14 | bench `test=workload`, `signoff run` bench, run 020 (slice release run) |
| throughput per element | 20,000 kS/s | 20,000 | bench `test=workload`, `signoff run` bench, run 020 (slice release run) |
| slice size | 15,000 cells planned, 30,000 at most | 15,182 synthesized | `signoff run --release`, slice, run 020 |
| die, derived at RTL freeze | at most 4,547,100 um2 (goal of the limits) | 3,232.00 x 1,406.87 um = 4,547,004 um2 | top `signoff run` goals, run 017h |
| slice insertion and skew, own share | 2.5 ns, 0.40 ns (re-derived in run 017 from 0.25) | ss 2.435 ns, 0.355 ns; ff 0.925 ns, 0.164 ns | `make mbf_slice-clock`, run 017h's slice (the database of 5ef00b4) |
| core clock insertion, PLL pin to every flop and SRAM | 6.0 ns | run 017h: 5.004 ns at ss, 1.861 ns at ff (func); 5.260 ns and 1.936 ns (shift) | `make clock-tree`, run 017h |
| core clock skew, flat | 0.6 ns | run 017h: 0.534 ns at ss, 0.212 ns at ff | `make clock-tree`, run 017h |
| top registers and zone SRAM from the slices' mean, own share | 0.2 ns | run 017h: top registers 0.361 ns, zone SRAM 0.261 ns at ss (missed, `signoff/pending`); 0.127 and 0.104 ns at ff | `make clock-tree`, run 017h |
| clock pin slew at tt | 150 ps | slice passes; top passes (16 of 16 items, run 017h) | `signoff run`, run 017h |
| static IR drop, VPWR/VGND | 3% (slice 1.0%, top 2.0%) | slice 0.103% and 0.097%, top 0.243% and 0.232%, VDDA 0.155% (VSSA 0.154%); `signoff run` ir passes at both levels | `make ir-split`, run 017h |
| DRC, LVS and antenna | clean | both levels pass `signoff run` drc, lvs and antenna (top run 017h: lvs 11 of 11; the slice and the SRAMs as black boxes at the top) | `signoff run --release`, run 020 (slice), and run 017h (top) |
| scan shift through all ten chains | every chain | all ten chains on the final databases, with the PLL model running | `make scan-sim`, run 017h |
| forwarded clocks low in test mode | always | low in all 3,142 samples while the chains shift | `make scan-sim`, run 017h |
| coverage, lines and branches | 90% | passes, 4 of 4 items (2 of 278 points left out by the one exclusion) | `signoff run`, run 017h |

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
(`signoff/pending`) or in the run records 017 to 021.

- Top layout of the final commit (`top_routed_final`): run 021 rebuilt the
  top from empty. The global route now buffers the slew misses that its
  repair leaves (the slews of the nets taken round slice 3), so the routed
  top came to the ECO with no setup miss, 2 hold endpoints and 62 slew
  misses (run 020: -0.048 ns, 9, 71 and 13 capacitance), and an ECO pass
  that routes more than 100 nets again routes the whole top afresh, which
  converges where the route between kept wires did not: run 021's first
  pass routed to 0 router markers in 2 hours 25 minutes. Its four clock
  buffers by hand on the top registers' clock nets then moved their
  clocks, and the second pass read -0.684 ns of hold at ss, put in 53 hold
  buffers and was routing again at the landing. The ECO should leave clock
  nets to the tree, as the global route's rounds now do, and the tree
  should not leave them over the slew limit (its level-3 nets to the top
  registers run 1 to 2.3 mm).
  The cause left is the congestion at the zone SRAM's southwest corner,
  where `u_tgc` and `u_out_stage` sit on both sides of the SRAM and their
  nets cross with slice 3's table port and the SRAM's port 0 in the 80 um
  band; the next step is to keep them on one side, judged by the nets
  taken round slice 3 at global route (83 before repair on run 021's tree).
  Each ECO pass that routes afresh is now a whole detailed route (run
  021's first, with its two antenna rounds, took 2 hours 25 minutes at
  eight threads), so the ECO's passes set the top's build time.
- Top, slack and electrical: not judged on the final commit; the routed,
  extracted top of run 021 read ss setup +0.076 ns and ff hold -0.024 ns
  before the ECO's repairs. The ECO's setup repair still sees the nets it
  changes as bare (EST-0027), and its 0.3 ns margin stands in.
- Own clock report (`top_skew_share`): the top's registers and the zone SRAM
  missed their 0.2 ns share in run 017h (0.361 and 0.261 ns at ss). The cause
  was a fault in the top tree's slice insertion (the max clock tree path in
  place of the mean, 0.18 ns late), fixed in commit f05cd4d and not yet
  measured on a finished build. The slice's share was re-derived as 0.40 ns
  after one attempt and is met (0.355 ns); R12 is met.
- Own flat timing (`top_flat_timing`): last run on 017h.
- Hand-off (`top_liberty_forwarded`): the top's Liberty carries the
  forwarded clocks and the south and east ports' arcs (the hand-off Liberty
  script), and the integrator's read-back passed every group at ss and ff on
  017h's views; `make handoff` has not run on a build of the final commit.
- Mutants: every survivor of both levels has an equivalence proof by
  SymbiYosys k-induction (the mutant proofs, runs 017 and 018); one of them
  rests on an unproved memory model.
- Release 1.0 was not made and `v1.0` is not tagged: the slice passes the
  release bars (runs 020 and 021), and the top has no routed database of
  the final commit that finished its ECO.
- The top's own checks were last run on 017h, with `make` in its build
  folder on commit 4f6a299.
