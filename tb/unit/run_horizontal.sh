#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_horizontal.sh : horizontal pass, line buffer and output unit bench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/horizontal}
cases=${CASES-"workload_444 narrow_422 small_blocks"}
written_cases=${WRITTEN-"dense_444 dense_422 dense_422_full dual_tree_444 blocks32_444 blocks32_422 sparse_444"}
written_cases+=" ${WRITTEN-"mixed_444 dense_narrow dense_one_ctu repeat_422"}"

mkdir -p "$build_dir"

unit_files=(
  "$root/rtl/dbf_horizontal_delay.sv"
  "$root/rtl/dbf_horizontal_input.sv"
  "$root/rtl/dbf_horizontal_output.sv"
  "$root/rtl/dbf_horizontal_pass.sv"
  "$root/rtl/dbf_line_buffer_address.sv"
  "$root/rtl/dbf_line_buffer_select.sv"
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

# Written edge records, for the throughput figures and the merge's limits
written() {
  local kind=$1 source=$2 name=$3
  shift 3
  [[ " $written_cases " == *" $name "* ]] || return 0
  python3 "$root/tb/unit/horizontal_case.py" --records "$kind" "$@" "$root/tests/cases/$source" "$build_dir/cases/$name"
  case_list+=("$name")
}
written dense workload_444 dense_444
written dense narrow_422 dense_422
written dense workload_422 dense_422_full
written dual_tree workload_444 dual_tree_444
written blocks32 workload_444 blocks32_444
written blocks32 workload_422 blocks32_422
written sparse workload_444 sparse_444
written mixed workload_444 mixed_444
written dense dual_column dense_narrow
written dense workload_444 dense_one_ctu --size 64 192

# Pictures back to back
if [[ " $written_cases " == *" repeat_422 "* ]]; then
  python3 "$root/tb/unit/horizontal_case.py" --repeat 3 "$root/tests/cases/narrow_422" "$build_dir/cases/repeat_422"
  case_list+=(repeat_422)
fi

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

# Cycle limits at full output rate: output cycles and pass cycles per full
# window, and pass cycles per window (0 for none). Pass cycles are four for
# each issue slot in which an item could go but for the pass's own pacing,
# lanes, flight check and buffers.
limits() {
  local name=$1 lanes=$2
  case "$name:$lanes" in
    dense_444:*|dense_422_full:*|sparse_444:*) echo "1024 1024 0" ;;
    dense_444_gaps:*)                          echo "1024 1024 0" ;;
    dual_tree_444:*)                           echo "1024 1024 0" ;;
    blocks32_444:1)                            echo "1024 256 0" ;;
    blocks32_444:2|blocks32_422:*)             echo "1024 192 0" ;;
    dense_narrow:1)                            echo "0 0 480" ;;
    dense_narrow:2)                            echo "0 0 448" ;;
    *)                                         echo "0 0 0" ;;
  esac
}

status=0
run() {
  local lanes=$1 name=$2 ready=$3 seed=$4 gap=${5:-0}
  local label=$name
  if [ "$gap" -ne 0 ]; then
    label=${name}_gaps
  fi
  local log=$build_dir/run_${lanes}_${label}_${ready}.log
  local code=0
  "$build_dir/obj_$lanes/horizontal_tb" +case="$build_dir/cases/$name" +ready="$ready" +seed="$seed" \
    +band_gap="$gap" +verilator+rand+reset+2 +verilator+seed+"$seed" > "$log" 2>&1 || code=$?
  local result
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed" "$log" || true)
  printf "%-3s %-15s ready %3s%%  %s\n" "$lanes" "$label" "$ready" "${result:-no result}"
  grep -E "^(output|pass) cycles" "$log" | sed 's/^/                                /' || true
  if [ "$code" -ne 0 ] || [ -z "$result" ] || ! echo "$result" | grep -q " 0 failed"; then
    grep -E "ERROR|%Error" "$log" | head -5
    status=1
  fi
  if [ "$ready" -eq 100 ]; then
    local output_limit full_limit any_limit output full any
    read -r output_limit full_limit any_limit <<< "$(limits "$label" "$lanes")"
    output=$(sed -n 's/^output cycles per full window: worst \([0-9]*\),.*/\1/p' "$log")
    full=$(sed -n 's/^pass cycles per window: worst [0-9]*, per full window: worst \([0-9]*\)/\1/p' "$log")
    any=$(sed -n 's/^pass cycles per window: worst \([0-9]*\),.*/\1/p' "$log")
    if [ "$output_limit" -ne 0 ] && { [ -z "$output" ] || [ "$output" -gt "$output_limit" ]; }; then
      echo "FAIL: $label at $lanes lane(s) takes ${output:-no} output cycles per full window, limit $output_limit"
      status=1
    fi
    if [ "$full_limit" -ne 0 ] && { [ -z "$full" ] || [ "$full" -eq 0 ] || [ "$full" -gt "$full_limit" ]; }; then
      echo "FAIL: $label at $lanes lane(s) takes ${full:-no} pass cycles per full window, limit $full_limit"
      status=1
    fi
    if [ "$any_limit" -ne 0 ] && { [ -z "$any" ] || [ "$any" -eq 0 ] || [ "$any" -gt "$any_limit" ]; }; then
      echo "FAIL: $label at $lanes lane(s) takes ${any:-no} pass cycles per window, limit $any_limit"
      status=1
    fi
  fi
}

echo "lanes case            output"
for name in "${case_list[@]}"; do
  run 2 "$name" 100 1
  run 2 "$name" 60 7
  run 1 "$name" 100 3
done
# Long waits for the bands of the first CTU in each row, which let the even
# cursor run ahead; the windows after it must be back at full rate
if [[ " $written_cases " == *" dense_444 "* ]]; then
  run 2 dense_444 100 11 99
  run 1 dense_444 100 13 99
fi

if [ "$status" -ne 0 ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"
