#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rates.py : port rates of the one- and two-lane builds
# ---------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LANE_DEFAULT = "parameter int CHROMA_LANES = 1"
RUN_SECONDS = 600
FIGURE_TOLERANCE = 0.051


def picture_height(width, tall):
    return 640 if width == 64 else tall


def case_name(profile, seed, width, fmt):
    return f"{profile}_s{seed}_w{width}_{fmt}"


def matrix(arguments):
    pictures = []
    for width in arguments.widths:
        for fmt in arguments.formats:
            for profile in arguments.profiles:
                for seed in arguments.seeds:
                    height = picture_height(width, arguments.height)
                    pictures.append(dict(name=case_name(profile, seed, width, fmt), profile=profile,
                                         seed=seed, width=width, height=height, format=fmt))
    return pictures


# ===========================================================================
# Pictures and builds
# ===========================================================================

def generate(picture, cases):
    command = [sys.executable, str(ROOT / "tests/gen_cases.py"), "--picture", picture["name"],
               picture["format"], str(picture["width"]), str(picture["height"]),
               picture["profile"], str(picture["seed"]), "--out", str(cases)]
    result = subprocess.run(command, capture_output=True, text=True)
    (cases / f"{picture['name']}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"rates: FAIL, no picture {picture['name']}, see {cases}/{picture['name']}.log")


# The bench may not override a parameter of the design, so each lane count
# is built from a copy of the RTL whose top has that default.
def build(lanes, out, jobs):
    folder = out / f"lanes_{lanes}"
    rtl = folder / "rtl"
    if folder.exists():
        shutil.rmtree(folder)
    rtl.mkdir(parents=True)

    design = json.loads((ROOT / "design.json").read_text())
    files = []
    for name in design["files"]:
        source = ROOT / name
        target = rtl / source.name
        text = source.read_text()
        if source.name == "dbf.sv":
            if text.count(LANE_DEFAULT) != 1:
                raise SystemExit(f"rates: FAIL, {name} does not hold '{LANE_DEFAULT}' once")
            text = text.replace(LANE_DEFAULT, f"parameter int CHROMA_LANES = {lanes}")
        target.write_text(text)
        files.append(str(target))
    cells = sorted(str(path) for path in (ROOT / "tb/cells").glob("*.sv"))
    bench = [str(ROOT / name) for name in design["bench"]["files"]]

    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--timescale", "1ns/1ps", "--top-module", design["bench"]["top"],
               "--Mdir", str(folder / "obj"), "-o", "dbf_tb", *files, *cells, *bench]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        raise SystemExit(f"rates: FAIL, build of {lanes} lane(s), see {folder}/build.log")
    return folder / "obj" / "dbf_tb"


def run(binary, picture, lanes, out):
    test = "workload" if picture["format"] == "444" else "throughput_422"
    log = out / "logs" / f"{picture['name']}_lanes_{lanes}.log"
    command = [str(binary), f"+test={test}", f"+cases={picture['name']}",
               f"+case_dir={out / 'cases'}/", "+row_cycles", "+period_ns=0.952"]
    with open(log, "w") as handle:
        try:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                           timeout=RUN_SECONDS)
        except subprocess.TimeoutExpired:
            handle.write(f"rates: run stopped after {RUN_SECONDS} s\n")
    return log


# ===========================================================================
# Logs
# ===========================================================================

# A run counts only with its verdict, the case it names, every row print in
# order and an input figure that the bench's own count confirms.
def read_log(log, picture):
    if not log.is_file():
        return None, f"{log.name}: no log"
    # Verilator's closing report follows the bench's last line
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    rows = (picture["height"] + 63) // 64
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        return None, f"{log.name}: no BENCH PASS"
    if not any(re.match(rf"dbf_tb: test \S+, cases {picture['name']},", line) for line in lines):
        return None, f"{log.name}: not a run of {picture['name']}"
    if not any(line.startswith(f"case {picture['name']}: ") and "output beats checked" in line
               for line in lines):
        return None, f"{log.name}: no checked output"

    starts = {}
    for side in ("input", "output"):
        found = [(int(m.group(1)), int(m.group(2))) for m in
                 (re.match(rf"ROW {side} (\d+) (\d+)$", line) for line in lines) if m]
        if [row for row, _ in found] != list(range(rows)):
            return None, f"{log.name}: {side} rows {[row for row, _ in found]}, expected 0 to {rows - 1}"
        cycles = [cycle for _, cycle in found]
        if cycles != sorted(cycles):
            return None, f"{log.name}: {side} row cycles out of order"
        starts[side] = cycles

    beats = picture["width"] // 4 * 64 * (rows - 2)
    figures = {side: (starts[side][rows - 1] - starts[side][1]) * 1024 / beats
               for side in ("input", "output")}
    bench = [float(m.group(1)) for m in
             (re.match(r"FIGURE ctu_cycles(?:_422)? (\S+)$", line) for line in lines) if m]
    if len(bench) != 1 or abs(bench[0] - figures["input"]) > FIGURE_TOLERANCE:
        return None, f"{log.name}: bench figure {bench} against {figures['input']:.2f} from the rows"
    return figures, None


def report(pictures, lanes, out):
    failures = []
    table = []
    for picture in pictures:
        entry = dict(picture)
        for count in lanes:
            figures, problem = read_log(out / "logs" / f"{picture['name']}_lanes_{count}.log", picture)
            if problem:
                failures.append(problem)
            entry[count] = figures
        table.append(entry)

    header = ["profile", "seed", "width", "height", "format"]
    for count in lanes:
        header += [f"input_{count}", f"output_{count}", f"check_{count}"]
    csv = [",".join(header)]
    for entry in table:
        fields = [entry["profile"], str(entry["seed"]), str(entry["width"]), str(entry["height"]),
                  entry["format"]]
        for count in lanes:
            figures = entry[count]
            if figures:
                fields += [f"{figures['input']:.1f}", f"{figures['output']:.1f}", "pass"]
            else:
                fields += ["", "", "fail"]
        csv.append(",".join(fields))
    (out / "rates.csv").write_text("\n".join(csv) + "\n")

    # Largest one-to-two-lane difference by width and format
    summary = ["width,format,input_difference,output_difference,worst_output_picture"]
    if len(lanes) == 2:
        groups = {}
        for entry in table:
            if entry[lanes[0]] and entry[lanes[1]]:
                groups.setdefault((entry["width"], entry["format"]), []).append(entry)
        for (width, fmt), entries in sorted(groups.items()):
            def difference(entry, side):
                return entry[lanes[1]][side] - entry[lanes[0]][side]
            worst_in = max(entries, key=lambda e: abs(difference(e, "input")))
            worst_out = max(entries, key=lambda e: abs(difference(e, "output")))
            summary.append(f"{width},{fmt},{difference(worst_in, 'input'):+.1f},"
                           f"{difference(worst_out, 'output'):+.1f},{worst_out['name']}")
    (out / "differences.csv").write_text("\n".join(summary) + "\n")

    print("\n".join(csv))
    print("\n".join(summary))
    for problem in failures:
        print(f"rates: {problem}")
    print(f"rates: {'FAIL' if failures else 'PASS'}, {len(table)} pictures at {len(lanes)} lane counts")
    return 1 if failures else 0


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser(description="Port rates of the chroma lane builds.")
    parser.add_argument("--out", type=Path, default=ROOT / "build/rates")
    parser.add_argument("--widths", type=int, nargs="+", default=[64, 88, 72, 80])
    parser.add_argument("--height", type=int, default=1280, help="rows of pictures wider than 64")
    parser.add_argument("--formats", nargs="+", default=["444", "422"], choices=["444", "422"])
    parser.add_argument("--profiles", nargs="+", default=["dual_tree", "small_units"])
    parser.add_argument("--seeds", type=int, nargs="+", default=[0, 1, 2])
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", action="store_true", help="read the logs in OUT again, run nothing")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    pictures = matrix(arguments)
    if arguments.report:
        return report(pictures, arguments.lanes, out)

    cases = out / "cases"
    for folder in (cases, out / "logs"):
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)

    with ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda picture: generate(picture, cases), pictures))
    binaries = {lanes: build(lanes, out, arguments.jobs) for lanes in arguments.lanes}

    runs = [(picture, lanes) for picture in pictures for lanes in arguments.lanes]
    with ThreadPoolExecutor(arguments.jobs) as pool:
        list(pool.map(lambda item: run(binaries[item[1]], item[0], item[1], out), runs))
    return report(pictures, arguments.lanes, out)


if __name__ == "__main__":
    sys.exit(main())
