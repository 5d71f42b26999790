#!/usr/bin/env python3
"""Static IR drop of a lane and the top added per rail, from sign-off's reports."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 3.0


def fail(message):
    print(f"FAIL ir-total: {message}")
    sys.exit(1)


def drops(report_path):
    """Drop in percent of the supply for each rail, from the ir check's drop/NET items"""
    if not report_path.exists():
        fail(f"no report {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{report_path} has no ir check (not run: {', '.join(report.get('not_run', [])) or 'none'})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([-+\d.eE]+)\s*%", item.get("text", ""))
        if not match or item.get("status") == "error":
            fail(f"{report_path}: {name} has no figure ({item.get('text', '')!r})")
        found[name[len("drop/"):]] = float(match.group(1))
    if not found:
        fail(f"{report_path}: the ir check gives no drop for any rail")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", type=Path, default=ROOT / "build/signoff/cpe_lane/report.json")
    parser.add_argument("--top", type=Path, default=ROOT / "build/signoff/cpe_top/report.json")
    args = parser.parse_args()

    lane = drops(args.lane)
    top = drops(args.top)
    if set(lane) != set(top):
        fail(f"the levels report different rails: lane {sorted(lane)}, top {sorted(top)}")

    print("| rail | lane % | top % | total % |")
    misses = []
    for rail in sorted(lane):
        total = lane[rail] + top[rail]
        print(f"| {rail} | {lane[rail]:.3g} | {top[rail]:.3g} | {total:.3g} |")
        if total > LIMIT_PCT:
            misses.append(f"{rail} {total:.3g}%")
    worst = max(lane[rail] + top[rail] for rail in lane)
    if misses:
        fail(f"lane and top together above {LIMIT_PCT}% on {', '.join(misses)}")
    print(f"PASS ir-total: worst rail {worst:.3g}% of the supply, lane and top together (at most {LIMIT_PCT}%)")


if __name__ == "__main__":
    main()
