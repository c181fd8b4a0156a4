#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# own_verdict.py : an own check's misses against the pending list
# ---------------------------------------------------------------------------

import re
import sys
from pathlib import Path

PENDING = Path("signoff/pending")


def pending_rows(check):
    rows = {}
    for line in PENDING.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if key.startswith(check + "/"):
            rows[key] = reason.strip()
    return rows


# A miss of an own check may stand in the pending list under CHECK/ITEM,
# spaces written as underscores, and the check then ends open, as the
# sign-off command's own misses do. A listed item that passes, a miss that
# is not listed and a log without its verdict line all fail.
def main():
    check, log, status = sys.argv[1], Path(sys.argv[2]), int(sys.argv[3])
    lines = log.read_text().splitlines() if log.is_file() else []

    # The verdict format is "%-5s %-28s %s"
    misses = [line[6:34].strip() for line in lines if line.startswith("FAIL ")]
    verdict = None
    for line in lines:
        match = re.search(rf"{re.escape(check)}: (\d+) checks failed", line)
        if match:
            verdict = int(match.group(1))
        elif line.startswith(f"{check}: every check passed"):
            verdict = 0

    if verdict is None:
        print(f"{check}: FAIL, no verdict in {log} (exit status {status})")
        return 1
    if verdict != len(misses) or (status == 0) != (verdict == 0):
        print(f"{check}: FAIL, verdict of {verdict} misses against {len(misses)} "
              f"FAIL lines and exit status {status}")
        return 1

    rows = pending_rows(check)
    failed = False
    listed = set()
    for item in misses:
        key = f"{check}/{item.replace(' ', '_')}"
        if key in rows:
            listed.add(key)
            print(f"OPEN  {key}: {rows[key]}")
        else:
            print(f"FAIL  {key}: not listed in {PENDING}")
            failed = True
    for key in sorted(set(rows) - listed):
        print(f"FAIL  {key}: nothing fails under this pending row, remove it")
        failed = True

    if failed:
        print(f"{check}: FAIL")
        return 1
    if listed:
        print(f"{check}: OPEN, {len(listed)} listed misses")
    else:
        print(f"{check}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
