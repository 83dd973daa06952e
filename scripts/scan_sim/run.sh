#!/usr/bin/env bash
# Scan shift simulation of the stitched netlists of both levels in Icarus Verilog.
# Usage: scripts/scan_sim/run.sh TOP_DATABASE SLICE_DATABASE   (BUILD_DIR moves the build)
# Seen to fail on a top database with one flop's scan enable tied low (its
# chain fails), on one with a chain link cut (the export stops) and on a chain
# length one short (the chain fails, the pattern found at the true length). The
# forwarded-clock check was seen to fail on the RTL with the forwarded clocks'
# enable left on in test mode.
set -euo pipefail
cd "$(dirname "$0")/../.."

here=scripts/scan_sim
build=${BUILD_DIR:-build/scan_sim}
limit=${TIMEOUT_SECONDS:-1800}

fail() {
  echo "scan_sim: FAIL ($*)"
  exit 1
}

[ $# -eq 2 ] || fail "usage: $0 TOP_DATABASE SLICE_DATABASE"
top_db=$1
slice_db=$2

# tools and inputs
for tool in openroad iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$top_db" "$slice_db" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    scripts/reset_sim/models/sky130_sram_2kbyte_1rw1r_32x512_8.v \
    scripts/reset_sim/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    views/gubbio_pll/gubbio_pll.v "$here/scan_tb.sv" "$here/export.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
rm -f "$build"/*.v "$build"/*_lengths.txt "$build"/plusargs.txt "$build"/scan_tb.vvp "$build"/*.log

# netlists and chain lengths
for level in gubbio_mbf mbf_slice; do
  database=$top_db
  [ "$level" = mbf_slice ] && database=$slice_db
  if ! DATABASE=$database NETLIST=$build/$level.v LENGTHS=$build/${level}_lengths.txt \
      timeout "$limit" openroad -no_init -no_splash -threads 1 -exit "$here/export.tcl" \
      > "$build/export_$level.log" 2>&1; then
    tail -5 "$build/export_$level.log"
    fail "export of $database"
  fi
  grep '^scan_sim:' "$build/export_$level.log"
  grep -q "^module $level " "$build/$level.v" || fail "$database does not hold $level"
done

# Chains 0 and 1 are the top's own, and 2 + 2k and 3 + 2k are the two chains
# of u_slice{k}.
mapfile -t top_lengths < <(awk '{print $4}' "$build/gubbio_mbf_lengths.txt")
mapfile -t slice_lengths < <(awk '{print $4}' "$build/mbf_slice_lengths.txt")
[ ${#top_lengths[@]} -eq 2 ] || fail "top has ${#top_lengths[@]} chains, expected 2"
[ ${#slice_lengths[@]} -eq 2 ] || fail "slice has ${#slice_lengths[@]} chains, expected 2"
{
  echo "+length0=${top_lengths[0]}"
  echo "+length1=${top_lengths[1]}"
  for slice in 0 1 2 3; do
    echo "+length$((2 + 2 * slice))=${slice_lengths[0]}"
    echo "+length$((3 + 2 * slice))=${slice_lengths[1]}"
  done
} > "$build/plusargs.txt"

# compile
# The kit's functional models give every flop a unit delay and the rest
# none, so that the clock trees cause no race in the simulation.
sources=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  scripts/reset_sim/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
  scripts/reset_sim/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
  views/gubbio_pll/gubbio_pll.v
  "$build/mbf_slice.v"
  "$build/gubbio_mbf.v"
  "$here/scan_tb.sv"
)
start=$SECONDS
if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I scripts/reset_sim/models -s scan_tb \
    -o "$build/scan_tb.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  head -20 "$build/compile.log"
  fail "compile errors, see $build/compile.log"
fi
echo "scan_sim: compiled in $((SECONDS - start)) s"

# simulate
start=$SECONDS
status=0
timeout "$limit" vvp -n "$build/scan_tb.vvp" $(cat "$build/plusargs.txt") > "$build/sim.log" 2>&1 || status=$?
grep -E '^(scan_sim|PASS|FAIL|scan sim)' "$build/sim.log" || true
[ "$status" -ne 124 ] || fail "timeout after $limit s"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
echo "scan_sim: simulated in $((SECONDS - start)) s"
[ "$(grep -c '^PASS chain' "$build/sim.log")" -eq 10 ] || fail "not ten chains passed, see $build/sim.log"
grep -q '^scan sim: all passed$' "$build/sim.log" || fail "see $build/sim.log"
