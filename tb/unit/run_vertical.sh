#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_vertical.sh : build and run the vertical pass unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/vertical}
status=0

mkdir -p "$build_dir"

rtl_files=(
  "$root/rtl/dbf_pkg.sv"
  "$root/rtl/dbf_clock_gate.sv"
  "$root/rtl/dbf_sram_256x128.sv"
  "$root/rtl/dbf_xbar.sv"
  "$root/rtl/dbf_luma_lane.sv"
  "$root/rtl/dbf_chroma_lane.sv"
  "$root/rtl/dbf_pix_in.sv"
  "$root/rtl/dbf_vertical_delay.sv"
  "$root/rtl/dbf_vertical_window.sv"
  "$root/rtl/dbf_vertical_chain.sv"
  "$root/rtl/dbf_vertical_store.sv"
  "$root/rtl/dbf_vertical_pass.sv"
)
cell_files=(
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/cells/fakeram_256x128.sv"
)
own_files="dbf_pix_in.sv|dbf_vertical_[a-z]*.sv"

# ===========================================================================
# Lint and synthesis front end
# ===========================================================================

# The lanes belong to their own bench, so only warnings in this unit's files
# count here
for top in dbf_pix_in dbf_vertical_pass; do
  log=$build_dir/lint_$top.log
  verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module "$top" \
    "${rtl_files[@]}" "${cell_files[@]}" > "$log" 2>&1 || true
  if grep -E "^%(Warning|Error)" "$log" | grep -Eq "$own_files"; then
    echo "lint $top: FAILED"
    grep -E -A4 "^%(Warning|Error)" "$log" | grep -E -A4 "$own_files" | head -n 40
    status=1
  elif grep -q "^%Error" "$log"; then
    echo "lint $top: FAILED"
    grep -A4 "^%Error" "$log" | head -n 20
    status=1
  else
    echo "lint $top: clean"
  fi
done

for lanes in 1 2; do
  yosys -q -l "$build_dir/yosys_$lanes.log" \
    -p "read_slang ${rtl_files[*]} ${cell_files[0]} -G CHROMA_LANES=$lanes --top dbf_vertical_pass; hierarchy -check -top dbf_vertical_pass; proc; check -assert" \
    || { echo "synthesis front end, $lanes chroma lanes: FAILED"; status=1; }
done

# ===========================================================================
# Stimulus and expected working store from the model
# ===========================================================================

cases=(workload_444 workload_422 narrow_422 odd_size long_filters small_blocks qp_offsets slices misorder)
for name in "${cases[@]}"; do
  if [ ! -s "$root/tests/cases/$name/pix_in.hex" ]; then
    echo "case $name: missing"
    status=1
    continue
  fi
  python3 "$root/tb/unit/vertical_expect.py" "$root/tests/cases/$name" "$build_dir/data/$name" > /dev/null
done

# ===========================================================================
# Build, one binary per chroma lane count
# ===========================================================================

for lanes in 1 2; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique \
    -GCHROMA_LANES=$lanes \
    --top-module vertical_pass_tb \
    --Mdir "$build_dir/obj_$lanes" \
    -o vertical_pass_tb \
    "${rtl_files[@]}" "${cell_files[@]}" \
    "$root/tb/unit/vertical_pass_tb.sv" \
    > "$build_dir/build_$lanes.log" 2>&1 || { cat "$build_dir/build_$lanes.log"; exit 1; }
done

# ===========================================================================
# Runs
# ===========================================================================

# A run passes on its own summary line with no failure; a throughput run
# also needs every full CTU after the first within 1,024 cycles
run() {
  local label=$1
  local lanes=$2
  local name=$3
  local limit=$4
  shift 4
  local log=$build_dir/run_${label}.log

  if [ ! -d "$build_dir/data/$name" ]; then
    echo "$label: FAILED, no data for $name"
    status=1
    return
  fi
  # Registers start from random values, as after power-up
  "$build_dir/obj_$lanes/vertical_pass_tb" +data="$build_dir/data/$name" +verilator+rand+reset+2 "$@" > "$log" 2>&1 || true
  if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "$label: FAILED"
    tail -n 25 "$log"
    status=1
    return
  fi
  local steady
  steady=$(sed -n 's/^steady CTU cycles \([0-9]*\)$/\1/p' "$log")
  if [ "$limit" -gt 0 ] && { [ -z "$steady" ] || [ "$steady" -gt "$limit" ]; }; then
    echo "$label: FAILED, ${steady:-no} cycles per full CTU, limit $limit"
    status=1
    return
  fi
  echo "$label: $(grep -E 'passed, .* failed' "$log")${steady:+, $steady cycles per full CTU}"
}

# Throughput with every stream always valid
run workload_444_2        2 workload_444 1024
run workload_422_2        2 workload_422 1024
run workload_444_1        1 workload_444 1024
run workload_422_1        1 workload_422 1024

# Content: partial CTUs, long filters, small blocks, offsets, slices
for name in narrow_422 odd_size long_filters small_blocks qp_offsets slices misorder; do
  run "${name}_2" 2 "$name" 0
  run "${name}_1" 1 "$name" 0
done

# Gaps on every stream, late releases and contexts, and a reset in mid-run
run gaps_444_2            2 workload_444 0 +beat_gaps=25 +record_gaps=40 +hctx_gaps=60 +release_delay=1500 +verilator+seed+3
run gaps_422_1            1 workload_422 0 +beat_gaps=15 +record_gaps=50 +hctx_gaps=30 +release_delay=600 +verilator+seed+5
run gaps_odd_2            2 odd_size     0 +beat_gaps=30 +record_gaps=30 +hctx_gaps=80 +release_delay=2500 +verilator+seed+7
run reset_444_2           2 workload_444 0 +reset_at=5003 +beat_gaps=10 +release_delay=200
run reset_narrow_1        1 narrow_422   0 +reset_at=1201 +record_gaps=20

# ===========================================================================
# Four-state run: unknown inputs in reset and while idle
# ===========================================================================

iverilog -g2012 -o "$build_dir/four_state.vvp" -s vertical_four_state_tb \
  "${rtl_files[@]:0:2}" "${rtl_files[@]:4}" "${cell_files[0]}" \
  "$root/tb/unit/vertical_four_state_tb.sv" \
  > "$build_dir/iverilog.log" 2>&1 || { cat "$build_dir/iverilog.log"; exit 1; }
log=$build_dir/run_four_state.log
vvp -n "$build_dir/four_state.vvp" > "$log" 2>&1 || true
if grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
  echo "four_state: $(grep -E 'passed, .* failed' "$log")"
else
  echo "four_state: FAILED"
  tail -n 25 "$log"
  status=1
fi

exit $status
