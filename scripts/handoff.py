#!/usr/bin/env python3
"""Hand-off folder of both levels and its manifest, from the run of record."""
import argparse
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("cpe_lane", "cpe_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class Missing(Exception):
    pass


def fail(message):
    print(f"FAIL handoff: {message}")
    sys.exit(1)


# Each hand-off file: its place in the folder, its source in the checkout's
# build, what wrote the source, and whether make writes it before the copy.
def files():
    entries = []
    for level in LEVELS:
        flow = f"build/flow/{level}"
        signoff = f"build/signoff/{level}"
        entries.append((f"gds/{level}.gds", f"{flow}/6_final.gds", "flow/gds.sh", False))
        entries.append((f"lef/{level}.lef", f"{flow}/{level}.lef", "flow/views.tcl (write_abstract_lef)", True))
        entries.append((f"netlist/{level}.v", f"{signoff}/layout/final.v", "signoff, from 6_final.odb", False))
        for mode in MODES:
            suffix = "" if mode == "func" else f"_{mode}"
            for corner in CORNERS:
                entries.append((f"lib/{level}_{mode}_{corner}.lib", f"{flow}/{level}{suffix}_{corner}.lib",
                                "flow/views.tcl (write_timing_model)", True))
        for corner in CORNERS:
            entries.append((f"spef/{level}_{corner}.spef", f"{signoff}/parasitics/{corner}.spef",
                            "signoff, extraction of 6_final.odb", False))
        entries.append((f"sdc/{level}.sdc", f"constraints/{level}.sdc", "committed", False))
        for mode in MODES:
            entries.append((f"sdc/{level}.{mode}.sdc", f"constraints/{level}.{mode}.sdc", "committed", False))
        entries.append((f"pins/{level}.pins", f"flow/pins/{level}.pins", "committed", False))
    entries.append(("lanes.rst", "build/scripts/lane_table.rst", "scripts/lane_table.py", True))
    return entries


# The scripts' reports that the per-lane table is made from, which must come
# from the run of record's data
REPORTS = ("build/scripts/clock_targets/SS.log", "build/scripts/clock_targets/FF.log",
           "build/scripts/idle_power/final/lanes.txt")


def describe():
    result = subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=10"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0 or not result.stdout.strip():
        raise Missing(f"git describe gives no name for the checkout: {result.stderr.strip()}")
    return result.stdout.strip()


# The run of record: each level's whole sign-off run on its final database
def signoff_runs(run):
    if not run:
        raise Missing("no run of record: name its record, e.g. make handoff RUN=runs/top_signoff_3.rst")
    for record in run.split():
        if not (ROOT / record).is_file():
            raise Missing(f"no run record {record} in the checkout")
    verdicts = {}
    for level in LEVELS:
        report = ROOT / f"build/signoff/{level}/report.json"
        database = ROOT / f"build/flow/{level}/6_final.odb"
        if not report.is_file() or not database.is_file():
            continue
        verdict = json.loads(report.read_text()).get("verdict")
        if not isinstance(verdict, str) or not verdict:
            raise Missing(f"{report.relative_to(ROOT)} gives no verdict")
        if "PARTIAL" in verdict:
            raise Missing(f"{report.relative_to(ROOT)} is from a partial run ({verdict}), not a whole sign-off run")
        if database.stat().st_mtime > report.stat().st_mtime:
            raise Missing(f"{database.relative_to(ROOT)} is newer than its sign-off run's report")
        verdicts[level] = verdict
        for path in map(ROOT.joinpath, REPORTS):
            if path.is_file() and path.stat().st_mtime < report.stat().st_mtime:
                raise Missing(f"{path.relative_to(ROOT)} is older than {report.relative_to(ROOT)}")
    return verdicts


def sources_missing(with_views):
    needed = [f"build/flow/{level}/6_final.odb" for level in LEVELS]
    needed += [f"build/signoff/{level}/report.json" for level in LEVELS]
    needed += list(REPORTS)
    needed += [source for _, source, _, made in files() if with_views or not made]
    return [path for path in needed if not (ROOT / path).is_file()]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(out):
    if out.exists():
        shutil.rmtree(out)
    rows = []
    for destination, source, generator, _ in files():
        target = out / destination
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / source, target)
        rows.append((destination, target.stat().st_size, sha256(target), source, generator))
    return rows


def write_manifest(path, rows, run, commit, verdicts):
    lines = [f"commit {commit}", f"run {run}"]
    lines += [f"signoff {level} {verdict}" for level, verdict in verdicts.items()]
    lines.append("")
    lines += [f"{destination} {size} {digest} {source} {generator}" for destination, size, digest, source, generator in rows]
    path.write_text("\n".join(lines) + "\n")


def write_document(path, rows, run, commit, verdicts):
    title = "Hand-off manifest"
    text = [".. Generated by scripts/handoff.py (make handoff); edits are lost at the next hand-off.", "",
            "=" * len(title), title, "=" * len(title), ""]
    if run:
        records = " and ".join(f"``{record}``" for record in run.split())
        text += [f"The hand-off in ``build/handoff`` was made by ``make handoff`` at commit ``{commit}``, "
                 f"from the final databases and sign-off runs of {records}.",
                 "The sign-off verdicts were "
                 + " and ".join(f"{verdict} for ``{level}``" for level, verdict in verdicts.items()) + ".",
                 "Each file is listed with its size, its SHA-256 checksum, the build file it was copied from "
                 "and what wrote that file."]
    else:
        text += ["No hand-off has been made from a final run yet.",
                 f"The files below are those that ``make handoff`` collects, as listed at commit ``{commit}``, "
                 "with the build file each is copied from and what writes that file.",
                 "Sizes and checksums are filled in when the hand-off is made."]
    text += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 26 10 22 24 18", "",
             "   * - File", "     - Bytes", "     - SHA-256", "     - Copied from", "     - Written by"]
    for destination, size, digest, source, generator in rows:
        text += [f"   * - ``{destination}``", f"     - {size:,}" if size is not None else "     -",
                 f"     - ``{digest[:16]}``" if digest else "     -",
                 f"     - ``{source}``", f"     - {generator}"]
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("check", "collect", "plan"))
    parser.add_argument("--run", default="")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--document", type=Path, default=ROOT / "doc/handoff_manifest.rst")
    args = parser.parse_args()

    if args.step == "plan":
        rows = [(destination, None, None, source, generator) for destination, source, generator, _ in files()]
        try:
            write_document(args.document, rows, "", describe(), {})
        except Missing as error:
            fail(str(error))
        print(f"handoff: the files of the hand-off listed in {args.document}")
        return

    problems = []
    try:
        verdicts = signoff_runs(args.run)
    except Missing as error:
        problems.append(str(error))
    missing = sources_missing(args.step == "collect")
    if missing:
        problems.append(f"{len(missing)} files missing: {', '.join(missing)}")
    if problems:
        fail("; ".join(problems))

    try:
        commit = describe()
    except Missing as error:
        fail(str(error))
    if args.step == "check":
        print(f"handoff: every database and file of {args.run} is there, at {commit}")
        return

    rows = collect(args.out)
    write_manifest(args.out / "MANIFEST", rows, args.run, commit, verdicts)
    write_document(args.document, rows, args.run, commit, verdicts)
    print(f"PASS handoff: {len(rows)} files in {args.out}, from {args.run} at {commit}; manifest in {args.document}")


if __name__ == "__main__":
    main()
