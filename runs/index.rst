Run records
===========

Each run that decided something has a record beside this table. Timing is at
ss (1.60 V, 100 C) with 5% derates (10% on the SRAMs), the specification's
uncertainty and placement parasitics, with ideal clocks unless a tree is
named. Hold before the clock tree is not meaningful and is left out.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 001 trial synthesis
     - 365a1b9
     - mbf_slice
     - synthesis
     -
     -
     -
     -
     -
     - 15,183 cells at BINS 14
   * - 002 slice placement
     - f93ef7f
     - mbf_slice (BINS 16)
     - detailed placement
     - +0.712
     - 0
     -
     - not routed
     -
     - 53.6% utilization
   * - 003 first bench
     - f93ef7f
     - gubbio_mbf
     - RTL simulation
     -
     -
     -
     -
     -
     - 7 of 9 runs passed, then 9 of 9
   * - 004 mutants
     - 365a1b9
     - both
     - RTL mutants
     -
     -
     -
     -
     -
     - bars met, 10 survivors, 2 then caught
   * - 005 both levels placed
     - ed32990
     - mbf_slice (BINS 14), gubbio_mbf
     - detailed placement
     - slice +1.677, top +1.40
     - slice 0, top 0
     -
     - not routed
     -
     - slice 53.5% utilization; die 3,071.92 x 1,323.20 um
   * - 006 slice tree and global route
     - see record
     - mbf_slice (BINS 14)
     - global route (stopped)
     - +0.332
     - 0
     - +0.039 (ff)
     - 5,580
     - not routed
     - ss skew 0.266 ns
   * - 007 coverage
     - 6a83eb0
     - both
     - RTL simulation
     -
     -
     -
     -
     -
     - 100% lines and branches, one exclusion; mutants 30/30 and 18/20
   * - 008 scan
     - 6a83eb0
     - both, on placed snapshots
     - scan stitch and shift simulation
     -
     -
     -
     -
     -
     - 2 lockup latches; ten chains shift
   * - 009 top tree, trial
     - 6a83eb0
     - gubbio_mbf on the 730 x 900 um stand-in
     - global route (stopped)
     - +1.638
     - 0
     - -2.183 (ff, slice pins)
     - 17,464
     - not routed
     - band under the zone SRAM 27.5 um
   * - 010 flat checks, trial
     - 6a83eb0
     - both, on placed snapshots
     - own flat checks
     -
     -
     -
     -
     -
     - scripts fail as they should on a placed top without a tree
   * - 011 slice routed
     - 0b1f630
     - mbf_slice (BINS 14)
     - GDS, routed views
     - +0.905 (extracted)
     - 0
     - +0.025 (ff, extracted)
     - 0
     - 0 markers, 0 antenna
     - 53.0% utilization; slice 770.50 x 873.12 um
   * - 012 slice sign-off, ECO
     - 0b1f630, 368b171
     - mbf_slice
     - whole signoff run, ECO stage
     - +1.292 (signoff)
     - 0
     - +0.036 (signoff)
     - 0
     - signoff drc and lvs pass
     - 26 passed; gatesim, electrical, record failed, then placement, electrical
   * - 013 slice ECO, top global route
     - see record
     - both
     - slice GDS and whole run; top global route
     - slice +1.292 (signoff); top +0.051 (global route)
     - 0
     - slice +0.035 (signoff); top +0.059 (ff)
     - 0 both
     - slice: signoff drc, lvs, antenna pass
     - slice SIGNOFF OPEN, 27 passed, open: electrical; top detailed route stopped
   * - 014 slice signed off, top routed
     - 7fb6f15, cffe7bc
     - both
     - slice GDS and whole run; top detailed route and ECO pass 1
     - slice +1.293 (signoff); top +0.194 (detailed route, placement parasitics)
     - 0
     - slice +0.036 (signoff); top +0.051 (ff)
     - 0 both
     - slice: signoff drc, lvs, antenna pass; top: 0 router markers
     - slice SIGNOFF PASS, 27 passed; top ECO, GDS and whole run not finished
   * - 015 top GDS and whole sign-off run
     - 45ceb05, ff55dee
     - both
     - slice whole run again; top ECO, final, GDS and two whole runs
     - slice +1.293 (signoff); top +0.637 (signoff)
     - 0
     - slice +0.036 (signoff); top -1.641 (shift, ss; functional +0.036 ff)
     - 0 both
     - both: signoff drc, lvs, antenna pass
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 27 passed, open: slack, clocks, electrical

   * - 016 both levels rebuilt, the top's tree for shift mode and tt slew
     - 0e5559d, cf65617 (016a), 84985b3 (016c)
     - both
     - slice rebuilt from empty and signed off; top 016a to GDS and whole run; top 016c in its ECO
     - slice +1.293 (signoff); top 016a +0.101, 016c +0.458 (signoff)
     - 0
     - slice +0.036 (signoff); top 016a -0.099 (tt; -0.057 ss, -0.072 ff, both modes)
     - 0 both
     - slice drc, lvs, antenna pass; top 016a drc, lvs pass, antenna 1 net
     - slice SIGNOFF PASS, 29 passed; top 016a SIGNOFF FAIL, 26 passed (antenna, record; open slack, clocks, electrical); top 016c SIGNOFF FAIL, 23 passed (stale pending rows, lvs and levels without the slice's report, record; open slack -0.020 ns ff on one scan path, electrical 3 SRAM pins), lvs passed alone
   * - 017 forwarded clocks and line start, PLL handshake, zone SRAM inputs
     - 5ef00b4 (slice), 21db31e (017g), 1f6c259 (017h)
     - both
     - slice rebuilt from empty, byte for byte run 016's, signed off; top 017g and 017h to GDS and whole runs
     - slice +1.293 (signoff); top 017g +0.228, 017h -0.178 (one functional-mode scan_out bound)
     - 017h -0.178
     - slice +0.036; top 017h met (+0.022 ff, flat)
     - 0 (017a overflowed by 36 before the fixes)
     - drc and lvs pass at both levels; 017g antenna 1 net, 017h antenna passes
     - slice SIGNOFF PASS, 27 passed; top 017h SIGNOFF FAIL (crossings, slack, electrical; see run record)
   * - 018 builds from empty, ECO setup and SRAM output passes, the top tree's insertion fault
     - 8485fca (018a), f05cd4d (018b, stopped in the ECO)
     - both
     - 018a both levels from empty to GDS and whole runs; 018b stopped at the top's ECO pass 2
     - slice +1.293 (signoff); top 018a -0.552 (signoff, half-cycle SRAM read path)
     - 018a -0.552
     - top 018a +0.020 (signoff)
     - 0 both
     - 018a drc and lvs pass at both levels, antenna passes
     - slice SIGNOFF PASS, 27 passed; top 018a SIGNOFF FAIL, 26 passed (crossings only for its stale pending row; slack, electrical open)
   * - 019 the fetch buffer beside the zone SRAM, the slices' reset branch, the global route gate
     - 0f27dd7 (019a, stopped at the slice's ECO), fcf4fea (019b)
     - both
     - 019b slice from empty to GDS and its release run; top through detailed route, its ECO stopped (RSZ-3003); 019c, the ECO rerun, unfinished
     - slice +1.293 (signoff); top +0.364 at global route after repair (018a -0.624)
     - 0
     - slice +0.036 (signoff); top +0.048 at ff after the tree
     - 0 both (trials 7,702, 665, 75, 15 before the fixes)
     - slice drc and lvs pass
     - slice SIGNOFF PASS, 29 passed (--release); top not judged
   * - 020 the serial clock's chain, the release run of 0fdccd9
     - 0fdccd9
     - both
     - 020 slice from empty to GDS and its release run; top from empty through detailed route, its ECO's first pass still routing at the landing (020t, the same database in 019b's folder, ahead of it)
     - slice +1.293 (signoff); top +0.377 at global route after repair, -0.048 routed and extracted before the ECO (scan_out[8])
     - top -0.048 routed and extracted
     - slice +0.036 (signoff); top -0.028 at ff routed and extracted before the ECO
     - 0
     - slice drc and lvs pass; top detailed route 0 markers, 12 antenna nets left to the ECO
     - slice SIGNOFF PASS, 29 passed (--release); top not judged
   * - 021 buffers at global route, the ECO routed afresh
     - bcc65a9 (ECO of 6f938fa)
     - both
     - 021 slice from empty to GDS and its release run; top from empty through detailed route and into its ECO (first pass routed to 0 markers, second pass routing at the landing); 021a and 021b global route trials
     - slice +1.293 (signoff); top +0.633 at global route after repair, +0.076 routed and extracted before the ECO
     - top 0 routed and extracted
     - slice +0.036 (signoff); top -0.024 at ff routed and extracted before the ECO
     - 0
     - slice drc and lvs pass; top detailed route 0 markers, 9 antenna nets left to the ECO
     - slice SIGNOFF PASS, 29 passed (--release); top not judged
   * - 022 u_tgc held off the band, long clock nets, macro clock leaves
     - 7f544ec (top from 8cb68c2)
     - both
     - 022 slice from empty to GDS and its release run; top from empty to GDS with its ECO (six passes), the whole sign-off and own checks; 022A, 022B and 022C placement trials
     - slice +1.293 (signoff); top +1.098 (signoff)
     - 0 both
     - slice +0.036 (signoff); top +0.000119 (signoff)
     - 0 both (022B 493, 022C 13,161)
     - drc and lvs pass at both levels, antenna passes
     - slice SIGNOFF PASS, 29 passed (--release); top SIGNOFF FAIL, 29 passed (electrical: wmask0[3] 0.8245 ns and clk0 0.8209 ns of the zone SRAM)
   * - 023 both levels signed off from an empty build folder
     - 6cd4d4c (slice from 1533ee8, top from 7a16a7c; see the record)
     - both
     - 023 both levels from empty to GDS with their ECOs, the whole sign-off with --record, the own checks and make handoff; the release runs of both levels
     - slice +1.293 (signoff); top +0.520 (signoff)
     - 0 both
     - slice +0.036 (signoff); top +0.0079 (signoff)
     - 0 both
     - drc, lvs and antenna pass at both levels
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (--record); --release: slice SIGNOFF PASS, 29 passed; top SIGNOFF PASS, 31 passed
   * - 024 zone SRAM share, the ECO's buffer chain, top share re-derived
     - d734fe5 (slice from 134cba1; clock tree step at 20e8662; see the record)
     - both
     - 024 both levels from empty to GDS with their ECOs in three starts (the first stopped in the slice's ECO, the second in the top's ECO pass 9 at +0.031 ns), the whole sign-off with --record, the own checks and make handoff; the release runs; 030A tree and route trial, 030E one ECO pass
     - slice +1.293 (signoff); top +1.369 (signoff); second start's ECO +0.031 at pass 8
     - 0 both
     - slice +0.036 (signoff); top +0.034 (signoff)
     - 0 both
     - drc, lvs and antenna pass at both levels
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (--record); --release: slice SIGNOFF PASS, 29 passed; top SIGNOFF PASS, 31 passed
   * - 025 release 1.1 rebuilt; ECO 1 (output saturation flags) on its routed top
     - 1d3e67a (release 1.1); ECO layout 807b3f0, sign-off 20db5f6 (see the record)
     - both, and the ECO configuration
     - 025 both levels from empty to GDS, release 1.1's sign-off and own checks; ECO 1 to GDS in five starts of make signoff, its sign-off with --record, own checks and hand-off; the release runs; CI
     - slice +1.293, top +1.369 (release 1.1, signoff); ECO +1.352 (signoff)
     - 0
     - slice +0.036, top +0.034 (release 1.1); ECO +0.008 (shift ff)
     - 0
     - drc, lvs and antenna pass at every level
     - ECO frozen: 570 cells added, 295 removed, 0 resized, 0 moved, 1,450 nets routed again; gubbio_mbf_eco1 SIGNOFF PASS, 31 passed (--record)
   * - 026 ECO 1's clock leaves at the tree's strong nets; release 1.1 and 1.2 rebuilt from empty on a replaced machine
     - d17ed64 (ECO scripts of a32d55d, 024820a, 12d96d5)
     - both, and the ECO configuration
     - 026 both levels from empty to GDS and release 1.1's steps; ECO 1 to GDS, its sign-off with --record, own checks and hand-off in a second clone on a copy of the layouts; the release runs; CI
     - slice +1.293, top +1.369 (release 1.1, signoff); ECO +1.330 (signoff)
     - 0
     - slice +0.036, top +0.034 (release 1.1); ECO +0.002 (shift ff)
     - 0
     - drc, lvs and antenna pass at every level
     - ECO frozen: 579 cells added, 295 removed, 0 resized, 0 moved, 1,429 nets routed again; gubbio_mbf_eco1 SIGNOFF PASS, 31 passed (--record), 32 passed (--release); clock tree report passes (flat skew 0.501 ns)

   * - 027 release 1.3's RTL (short losses of lock, PLL_CTRL capture) laid out from empty
     - cf78332 (layout inputs), e22b61b
     - both
     - 027 slice to GDS and its sign-off; top to the ECO stage's second pass, not finished
     - slice +1.293 (signoff); top +1.133 (ECO pass 1, extracted)
     - 0
     - slice +0.036; top +0.003 (ff, ECO pass 1, extracted)
     - 0
     - slice passes drc; top: 0 markers after ECO pass 1, 4 antenna violations, pass 2 at 83 violations
     - slice SIGNOFF PASS, 28 passed (--record); top not signed off
   * - 028 release 1.3's top ECO from pass 2, sign-off at both levels
     - e652209 (layout inputs)
     - both
     - 028 top ECO passes 2 to 10, upsize, final, GDS; sign-off, own checks, hand-off
     - top +0.640 (output budget; +1.133 register to register)
     - 0
     - top +0.0025 (shift ff)
     - 0
     - top passes drc, lvs and antenna; 0 markers, 0 antenna violations
     - top SIGNOFF PASS, 30 passed (--record); own checks 8 of 9 (clock tree shares at ss missed)
   * - 029 clock ECO stage on the routed top; release 1.3.1's sign-off runs
     - 56d7a52 (layout inputs), 54fd499 (same databases)
     - both
     - 029 top clock ECO stage, final, GDS; make signoff whole (sign-off of both levels, own checks, hand-off)
     - slice +1.293, top +0.640 (output budget; +1.133 register to register)
     - 0
     - slice +0.036, top +0.0025 (shift ff)
     - 0
     - drc, lvs and antenna pass at both levels; 0 markers, 0 antenna violations
     - slice SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (--record); own checks all passed (clock tree: entries 0.138 ns, top registers 0.241 ns at ss)
   * - 030 make signoff from a clean checkout; trial 030A (margins at the top's global route)
     - 1238bd8 (layout inputs of 525312c)
     - both
     - 030 make signoff whole from an empty folder: both levels to GDS (every database equal to runs 027 to 029's), sign-off of both levels, own checks, hand-off; 030A top to GDS and a whole sign-off run
     - slice +1.293, top +0.640 (output budget; +1.133 register to register); 030A top -0.300 (output budget), +1.294 register to register
     - 0
     - slice +0.036, top +0.0025 (shift ff); 030A top +0.0006 (shift ff)
     - 0
     - drc, lvs and antenna pass at both levels; 0 markers, 0 antenna violations; 030A drc, lvs and antenna pass
     - make signoff 13 of 13: slice SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed (--record); own checks all passed; 030A SIGNOFF FAIL (slack, record), ECO settled in 3 passes and 77 minutes
   * - 031 antenna gate areas on the macros' inputs, antenna buffers at the top, GDS antenna check
     - 114fce7 (fourth start); 01a0ad1 to 66b7687 (earlier starts, trial 031A at 63b684d)
     - both
     - slice to GDS (equal to release 1.3.1's); top to ECO pass 2 at the landing; 031A top to the detailed route
     - slice +1.293 (signoff run); top +1.150 before ECO pass 1 (extracted)
     - 0
     - top -0.034 (ff, before ECO pass 1, which mends hold)
     - 0
     - top 0 router markers; 0 nets over the antenna limit at global route, 15 after the detailed route, 5 after ECO pass 1; 031A 25 after the detailed route
     - slice SIGNOFF PASS, 29 passed; top not signed off; CI 9 of 9 on 114fce7

.. toctree::
   :maxdepth: 1

   001-trial-synthesis
   002-slice-placement
   003-bench-first
   004-mutants
   005-both-levels-placed
   006-slice-clock-tree-and-global-route
   007-coverage
   008-scan
   009-top-clock-tree
   010-flat-checks-trial
   011-slice-floorplan-routed
   012-slice-signoff-and-eco
   013-slice-eco-and-top-global-route
   014-top-routed
   015-top-signoff
   016-rebuild-and-top-tree
   017-forwarded-clocks
   018-clean-runs
   019-fetch-block-and-reset-branch
   020-serial-chain-and-release
   021-route-buffers-and-fresh-eco
   022-tgc-region-and-clock-leaves
   023-signed-off
   024-zone-sram-share
   025-saturation-eco
   026-clock-leaves-and-release
   027-lock-pulses-and-release-1-3-layout
   028-release-1-3-eco-and-signoff
   029-clock-eco-and-release-1-3-1
   030-clean-rebuild-and-route-margin-trial
   031-antenna-at-macro-pins
   032-slice-pin-buffers
