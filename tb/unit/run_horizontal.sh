#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_horizontal.sh : horizontal pass, line buffer and output unit bench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/horizontal}
cases=${CASES:-"workload_444 narrow_422 small_blocks"}

mkdir -p "$build_dir"

unit_files=(
  "$root/rtl/dbf_horizontal_delay.sv"
  "$root/rtl/dbf_horizontal_input.sv"
  "$root/rtl/dbf_horizontal_output.sv"
  "$root/rtl/dbf_horizontal_pass.sv"
  "$root/rtl/dbf_line_buffer_address.sv"
  "$root/rtl/dbf_line_buffer.sv"
  "$root/rtl/dbf_pix_out_copy.sv"
  "$root/rtl/dbf_pix_out.sv"
)
rtl_files=(
  "$root/rtl/dbf_pkg.sv"
  "$root/rtl/dbf_clock_gate.sv"
  "$root/rtl/dbf_sram_256x128.sv"
  "$root/rtl/dbf_sram_256x256.sv"
  "$root/rtl/dbf_xbar.sv"
  "$root/rtl/dbf_luma_lane.sv"
  "$root/rtl/dbf_chroma_lane.sv"
  "${unit_files[@]}"
)
cell_files=(
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/cells/fakeram_256x128.sv"
  "$root/tb/cells/fakeram7_256x256.sv"
)

# ==========================================================================
# Lint: any warning in this unit's files fails the run
# ==========================================================================

lint_log=$build_dir/lint.log
: > "$lint_log"
for top in dbf_horizontal_pass dbf_line_buffer dbf_pix_out; do
  verilator --lint-only -Wall -Wno-fatal --top-module "$top" \
    "${rtl_files[@]}" "${cell_files[@]}" >> "$lint_log" 2>&1 || true
done
unit_warnings=0
for file in "${unit_files[@]}"; do
  count=$(grep -c "%Warning.*$(basename "$file"):" "$lint_log" || true)
  unit_warnings=$((unit_warnings + count))
done
if grep -q "%Error" "$lint_log" || [ "$unit_warnings" -ne 0 ]; then
  grep -E "%Error|%Warning" "$lint_log" | grep -E "horizontal|line_buffer|pix_out|%Error"
  echo "FAIL: lint"
  exit 1
fi

# ==========================================================================
# Cases: the model's vertically filtered CTUs, edge records and output
# ==========================================================================

case_list=()
for name in $cases; do
  python3 "$root/tb/unit/horizontal_case.py" "$root/tests/cases/$name" "$build_dir/cases/$name"
  case_list+=("$name")
done

# Every unit row filtered, for the throughput figure
python3 "$root/tb/unit/horizontal_case.py" --dense "$root/tests/cases/workload_444" "$build_dir/cases/dense_444"
python3 "$root/tb/unit/horizontal_case.py" --dense "$root/tests/cases/narrow_422" "$build_dir/cases/dense_422"
case_list+=(dense_444 dense_422)

# Pictures back to back
python3 "$root/tb/unit/horizontal_case.py" --repeat 3 "$root/tests/cases/narrow_422" "$build_dir/cases/repeat_422"
case_list+=(repeat_422)

# ==========================================================================
# Build with two chroma lanes and with one
# ==========================================================================

for lanes in 2 1; do
  verilator --binary --timing --assert -j 2 \
    --top-module horizontal_tb -GCHROMA_LANES="$lanes" -Wno-fatal \
    --Mdir "$build_dir/obj_$lanes" \
    -o horizontal_tb \
    "${rtl_files[@]}" "${cell_files[@]}" \
    "$root/tb/unit/horizontal_tb.sv" \
    > "$build_dir/build_$lanes.log" 2>&1 || { cat "$build_dir/build_$lanes.log"; exit 1; }
done

# ==========================================================================
# Runs: always ready, then with back-pressure and a random start state
# ==========================================================================

status=0
run() {
  local lanes=$1 name=$2 ready=$3 seed=$4
  local log=$build_dir/run_${lanes}_${name}_${ready}.log
  local code=0
  "$build_dir/obj_$lanes/horizontal_tb" +case="$build_dir/cases/$name" +ready="$ready" +seed="$seed" \
    +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || code=$?
  local result
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" || true)
  printf "%-3s %-14s ready %3s%%  %s\n" "$lanes" "$name" "$ready" "${result:-no result}"
  grep -E "^output cycles" "$log" | sed 's/^/                               /' || true
  if [ "$code" -ne 0 ] || [ -z "$result" ] || ! echo "$result" | grep -q " 0 failed"; then
    grep -E "ERROR|%Error" "$log" | head -5
    status=1
  fi
}

echo "lanes case           output"
for name in "${case_list[@]}"; do
  run 2 "$name" 100 1
  run 2 "$name" 60 7
  run 1 "$name" 100 3
done

if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
