#!/usr/bin/env bash
# Four-state reset simulation of gubbio_mbf in Icarus Verilog.
# Usage: scripts/reset_sim/run.sh   (RTL_DIR=folder checks another copy of rtl/, RESET_TB another copy of the bench, BUILD_DIR moves the build)
set -euo pipefail
cd "$(dirname "$0")/../.."

here=scripts/reset_sim
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/reset_sim}
limit=${TIMEOUT_SECONDS:-120}

fail() {
  echo "reset_sim: FAIL ($*)"
  exit 1
}

# tools and inputs
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "no RTL folder $rtl"

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mapfile -t design < <(jq -r '.files[]' designs/gubbio_mbf.json | sed "s#^rtl/#${rtl%/}/#")
[ ${#design[@]} -gt 0 ] || fail "no RTL files listed in designs/gubbio_mbf.json"

sources=(
  "$cells/primitives.v"
  "$cells/sky130_fd_sc_hd.v"
  "$here/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$here/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  views/gubbio_pll/gubbio_pll.v
  "${design[@]}"
  "${RESET_TB:-$here/reset_tb.sv}"
)
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
rm -f "$build/reset_tb.vvp" "$build/compile.log" "$build/sim.log"

# compile
# Icarus prints a "sorry" note for each constant select in an always_comb,
# which only widens the sensitivity list, so the notes are kept out of the summary.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$here/models" -s reset_tb \
    -o "$build/reset_tb.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v 'sorry: constant selects in always_\* processes' "$build/compile.log" | head -20
  fail "compile errors, see $build/compile.log"
fi

# simulate
echo "reset_sim: $(iverilog -V 2>&1 | head -1), RTL from $rtl"
status=0
timeout "$limit" vvp -n "$build/reset_tb.vvp" > "$build/sim.log" 2>&1 || status=$?
cat "$build/sim.log"
[ "$status" -ne 124 ] || fail "timeout after $limit s"
[ "$status" -eq 0 ] || fail "vvp exit status $status"
grep -q '^reset_sim: PASS$' "$build/sim.log" || fail "see $build/sim.log"
