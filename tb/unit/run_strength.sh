#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_strength.sh : build and run the strength unit testbench
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/unit/strength}
case_dir=$root/tests/cases/strength

mkdir -p "$build_dir"

rtl_files=(
  "$root/rtl/dbf_pkg.sv"
  "$root/rtl/dbf_strength_pkg.sv"
  "$root/rtl/dbf_clock_gate.sv"
  "$root/rtl/dbf_sram_256x128.sv"
  "$root/rtl/dbf_strength_motion.sv"
  "$root/rtl/dbf_strength_store.sv"
  "$root/rtl/dbf_strength_input.sv"
  "$root/rtl/dbf_chroma_map.sv"
  "$root/rtl/dbf_strength.sv"
)
cell_files=(
  "$root/tb/cells/ICGx1_ASAP7_75t_L.sv"
  "$root/tb/cells/fakeram_256x128.sv"
)

for name in config tables par_in vrec hrec; do
  if [ ! -f "$case_dir/$name.hex" ]; then
    echo "missing $case_dir/$name.hex"
    exit 1
  fi
done

# Lint, package constants that the unit does not use excepted
verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module dbf_strength \
  "${rtl_files[@]}" "${cell_files[@]}"

# Build
verilator --binary --timing -j 2 \
  --top-module strength_tb \
  --Mdir "$build_dir/obj" \
  -o strength_tb \
  "${rtl_files[@]}" "${cell_files[@]}" \
  "$root/tb/unit/strength_tb.sv" \
  > "$build_dir/build.log" 2>&1 || { cat "$build_dir/build.log"; exit 1; }

# Record streams of the other picture cases, from the reference model
python3 - "$root" "$build_dir/cases" <<'EOF'
import os
import shutil
import sys

root, out_dir = sys.argv[1], sys.argv[2]
sys.path.insert(0, root)
from model import dbf_model as model

cases_dir = os.path.join(root, 'tests', 'cases')
for name in sorted(os.listdir(cases_dir)):
    source = os.path.join(cases_dir, name)
    if not os.path.isfile(os.path.join(source, 'par_in.hex')):
        continue
    config = model.read_hex(os.path.join(source, 'config.hex'))
    fmt, width, height, pictures = config[0], config[1], config[2], config[6]
    tables = model.parse_table_registers(model.read_hex(os.path.join(source, 'tables.hex')))
    beats = model.read_hex(os.path.join(source, 'par_in.hex'))
    vertical, horizontal = [], [[], []]
    vertical_windows, horizontal_windows = [], []
    mismatches = 0
    index = 0
    for _ in range(pictures):
        parameters, used = model.parse_parameter_beats(beats[index:], width, height)
        index += used
        mismatches += len(parameters.mismatches)
        v, h = model.edge_records(parameters, tables, fmt)
        v = [[model.pack_edge_record(r) for r in ctu] for ctu in v]
        h = [[model.pack_edge_record(r) for r in ctu] for ctu in h]
        if name == 'strength':
            # The case's own record files, cut into the model's windows
            v_flat = model.read_hex(os.path.join(source, 'vrec.hex'))
            h_flat = model.read_hex(os.path.join(source, 'hrec.hex'))
            v_first = sum(len(ctu) for ctu in vertical_windows)
            h_first = sum(len(ctu) for ctu in horizontal_windows)
            v_cut, h_cut = [], []
            for ctu in v:
                v_cut.append(v_flat[v_first:v_first + len(ctu)])
                v_first += len(ctu)
            for ctu in h:
                h_cut.append(h_flat[h_first:h_first + len(ctu)])
                h_first += len(ctu)
            v, h = v_cut, h_cut
        vertical_windows += v
        horizontal_windows += h
        vertical += [r for ctu in v for r in ctu]
        # Each window's records split by unit row parity, as the two streams give them
        columns, rows = model.ctu_grid(width, height)
        for k, window in enumerate(h):
            unit_rows = model.ctu_size(width, height, k % columns, k // columns)[1] // 4
            groups = len(window) // unit_rows
            for row in range(unit_rows):
                horizontal[row % 2] += window[row * groups:(row + 1) * groups]
    target = os.path.join(out_dir, name)
    os.makedirs(target, exist_ok=True)
    for file in ('config.hex', 'tables.hex', 'par_in.hex'):
        shutil.copy(os.path.join(source, file), target)
    digits = (model.EDGE_RECORD_WIDTH + 3) // 4
    model.write_hex(os.path.join(target, 'vrec.hex'), vertical, digits)
    model.write_hex(os.path.join(target, 'hrec_even.hex'), horizontal[0], digits)
    model.write_hex(os.path.join(target, 'hrec_odd.hex'), horizontal[1], digits)
    with open(os.path.join(target, 'mismatches.txt'), 'w') as handle:
        handle.write('%d\n' % mismatches)
EOF

# The main case runs on its own records, split into the two streams above
case_dir=$build_dir/cases/strength

# Four-state build, in which the macros start unknown
iverilog -g2012 -o "$build_dir/strength_tb.vvp" \
  "${rtl_files[@]}" "${cell_files[@]}" \
  "$root/tb/unit/strength_tb.sv" \
  > "$build_dir/icarus_build.log" 2>&1 || { cat "$build_dir/icarus_build.log"; exit 1; }

# Runs: simulator, case, input gaps and output stalls in percent, seed, and
# the cycle of a reset in mid-traffic (0 for none)
runs=(
  "verilator $case_dir 0 0 1 0"
  "verilator $case_dir 30 40 2 0"
  "verilator $case_dir 60 80 3 0"
  "verilator $case_dir 20 20 5 3000"
  "icarus $case_dir 0 0 1 0"
  "icarus $case_dir 20 20 6 2500"
)
for extra in "$build_dir"/cases/*; do
  [ -d "$extra" ] && [ "$extra" != "$case_dir" ] || continue
  runs+=("verilator $extra 0 0 1 0" "verilator $extra 25 50 4 0")
done

status=0
for run in "${runs[@]}"; do
  read -r simulator dir gaps stalls seed reset_at <<< "$run"
  name=$(basename "$dir")
  mismatches=0
  if [ -f "$dir/mismatches.txt" ]; then
    mismatches=$(cat "$dir/mismatches.txt")
  fi
  label="$name, $simulator, gaps $gaps%, stalls $stalls%, reset at $reset_at"
  log=$build_dir/run_${name}_${simulator}_${gaps}_${stalls}_${reset_at}.log
  arguments=(+case="$dir" +gaps="$gaps" +stalls="$stalls" +seed="$seed" +reset_at="$reset_at"
             +mismatches="$mismatches")
  if [ "$simulator" = icarus ]; then
    command=(vvp -n "$build_dir/strength_tb.vvp" "${arguments[@]}")
  else
    command=("$build_dir/obj/strength_tb" "${arguments[@]}" +verilator+seed+"$seed" +verilator+rand+reset+2)
  fi
  if "${command[@]}" > "$log" 2>&1 && grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "$label: $(grep -E 'passed, .* failed' "$log")"
  else
    echo "$label: FAILED"
    tail -n 25 "$log"
    status=1
  fi
done
exit $status
