#!/usr/bin/env bash
# Structural check for unreset fabric-clock flops racing an hresetn assertion.
# Usage: scripts/reset_race/run.sh   (RTL_DIR=folder checks another copy of rtl/, BUILD_DIR moves the build)
set -euo pipefail
cd "$(dirname "$0")/../.."

here=scripts/reset_race
rtl=${RTL_DIR:-rtl}
build=${BUILD_DIR:-build/reset_race}
python=${PYTHON_EXE:-python3}

fail() {
  echo "reset race: FAIL ($*)"
  exit 1
}

# tools and inputs
for tool in yosys jq timeout "$python"; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -d "$rtl" ] || fail "no RTL folder $rtl"

mapfile -t design < <(jq -r '.files[]' designs/gubbio_mbf.json | sed "s#^rtl/#${rtl%/}/#")
[ ${#design[@]} -gt 0 ] || fail "no RTL files listed in designs/gubbio_mbf.json"

libs=$PDK_ROOT/sky130A/libs.ref
boxes=(
  "$libs/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v"
  "$libs/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  "$libs/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  "$here/gubbio_pll_box.v"
)
for file in "${boxes[@]}" "${design[@]}" "$here/find_races.py"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$build"
rm -f "$build/netlist.json" "$build/yosys.log"

# elaborate and flatten, memories as flops
echo "reset race: $(yosys -V), RTL from $rtl"
status=0
timeout 300 yosys -q -l "$build/yosys.log" -p "
  read_verilog -lib ${boxes[*]}
  read_slang --top gubbio_mbf ${design[*]}
  hierarchy -check -top gubbio_mbf
  proc
  flatten
  memory -nomap
  memory_map
  opt_clean
  write_json $build/netlist.json
" > /dev/null 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -iE 'error|warning' "$build/yosys.log" | head -20
  fail "yosys exit status $status, see $build/yosys.log"
fi
[ -s "$build/netlist.json" ] || fail "no netlist written"

# trace and group
status=0
"$python" "$here/find_races.py" "$build/netlist.json" gubbio_mbf | tee "$build/report.txt" || status=$?
tail -1 "$build/report.txt" | grep -q '^reset race: FAIL' && exit 1
[ "$status" -eq 0 ] || fail "checker exit status $status"
tail -1 "$build/report.txt" | grep -q '^reset race: all passed$' || fail "no verdict from the checker"
