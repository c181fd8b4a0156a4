#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_lanes.sh : build and run the luma and chroma lane testbenches
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/lanes}
seeds=${SEEDS:-"1 2"}
vector_dir=$root/tests/cases/lanes

mkdir -p "$build_dir"
status=0

# Accept a run only on its own summary line with no failure
check_log() {
  local name=$1
  local log=$2
  if grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "$name: $(grep -E 'passed, .* failed' "$log")"
  else
    echo "$name: FAILED"
    tail -n 25 "$log"
    status=1
  fi
}

for lane in luma chroma; do
  rtl=$root/rtl/dbf_${lane}_lane.sv
  bench=$root/tb/unit/${lane}_lane_tb.sv
  vectors=$vector_dir/$lane.txt

  if [ ! -s "$vectors" ]; then
    echo "$lane: vector file $vectors missing"
    status=1
    continue
  fi

  # Lint. Rounded sums drop their low bits, so unused bits are not reported.
  verilator --lint-only --quiet -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
    --top-module "dbf_${lane}_lane" "$rtl"

  # Synthesis front end
  yosys -q -l "$build_dir/${lane}_yosys.log" \
    -p "read_slang $rtl; hierarchy -check -top dbf_${lane}_lane; proc; check -assert"

  # Two-state runs, with random initial state
  verilator --binary --timing -j 2 \
    --top-module "${lane}_lane_tb" \
    --Mdir "$build_dir/${lane}_obj" \
    -o "${lane}_lane_tb" \
    "$rtl" "$bench" \
    > "$build_dir/${lane}_build.log" 2>&1 || { cat "$build_dir/${lane}_build.log"; exit 1; }
  for seed in $seeds; do
    log=$build_dir/${lane}_run_$seed.log
    "$build_dir/${lane}_obj/${lane}_lane_tb" +vectors="$vectors" \
      +verilator+seed+"$seed" +verilator+rand+reset+2 > "$log" 2>&1 || true
    check_log "$lane seed $seed" "$log"
  done

  # Four-state run: unknown inputs while idle, no unknown control output
  iverilog -g2012 -o "$build_dir/${lane}_lane_tb.vvp" "$rtl" "$bench" \
    > "$build_dir/${lane}_iverilog.log" 2>&1 || { cat "$build_dir/${lane}_iverilog.log"; exit 1; }
  log=$build_dir/${lane}_run_four_state.log
  vvp -n "$build_dir/${lane}_lane_tb.vvp" +vectors="$vectors" > "$log" 2>&1 || true
  check_log "$lane four-state" "$log"
done

exit $status
