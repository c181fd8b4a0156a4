#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run.sh : four-state Icarus run of the whole block
# ---------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build_dir=${BUILD_DIR:-$root/build/four_state}
case_name=narrow_422
escape=0
time_limit=300

while [ $# -gt 0 ]; do
  case $1 in
    --case)   case_name=$2; shift 2 ;;
    --escape) escape=1; shift ;;
    *)        echo "usage: run.sh [--case NAME] [--escape]"; echo "four-state: FAIL"; exit 1 ;;
  esac
done

fail() {
  echo "$1"
  echo "four-state: FAIL"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

cd "$root" || fail "no project root at $root"
mkdir -p "$build_dir"

# ===========================================================================
# Sources
# ===========================================================================

mapfile -t rtl_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"

# The escape copy drops the reset of the pix_out_valid register, a control
# register that the check must then find unknown after reset
if [ $escape -eq 1 ]; then
  copy_dir=$build_dir/escape_rtl
  rm -rf "$copy_dir"
  mkdir -p "$copy_dir"
  for file in "${rtl_files[@]}"; do
    cp "$file" "$copy_dir/" || fail "cannot copy $file"
  done
  target=$copy_dir/dbf_pix_out.sv
  [ "$(grep -c "^      pix_out_valid <= 1'b0;$" "$target")" -eq 1 ] || fail "cannot build the escape copy"
  sed -i "/^      pix_out_valid <= 1'b0;$/d" "$target"
  rtl_files=("${rtl_files[@]/#rtl\//$copy_dir/}")
  echo "escape copy: pix_out_valid in dbf_pix_out.sv has no reset"
fi

cell_files=(
  tb/cells/ICGx1_ASAP7_75t_L.sv
  tb/cells/fakeram_256x128.sv
  tb/cells/fakeram7_256x256.sv
)

# ===========================================================================
# Build and run
# ===========================================================================

image=$build_dir/dbf_four_state.vvp
log=$build_dir/run.log
rm -f "$image" "$log"

timeout "$time_limit" iverilog -g2012 -o "$image" -s dbf_four_state_tb \
  "${rtl_files[@]}" "${cell_files[@]}" tb/four_state/dbf_four_state_tb.sv \
  > "$build_dir/iverilog.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$image" ]; then
  grep -E "error|assert|sorry: [^c]" "$build_dir/iverilog.log" | head -n 20
  fail "iverilog failed (status $status), see $build_dir/iverilog.log"
fi

timeout "$time_limit" vvp -n "$image" +case="$case_name" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "vvp stopped after $time_limit s"
[ $status -eq 0 ] || fail "vvp ended with status $status, see $log"

# ===========================================================================
# Verdict
# ===========================================================================

# Any failed RTL assertion fails the run, as does a missing summary
grep -E "^cycle [0-9]+:" "$log" | head -n 20
grep -E "^ERROR" "$log" | sort | uniq -c | sort -rn | head -n 10
grep -E "^case " "$log"
assertions=$(grep -c "^ERROR" "$log")
if [ "$(tail -n 2 "$log" | grep -c '^FOUR-STATE PASS$')" -ne 1 ]; then
  fail "no FOUR-STATE PASS line, see $log"
fi
[ "$assertions" -eq 0 ] || fail "$assertions failed RTL assertions, see $log"
echo "four-state: PASS"
