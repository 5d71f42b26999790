#!/usr/bin/env python3
"""Idle against full-load standard-cell power, from the workload replayed on the netlist."""
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import CannotRun, Design, Parser

ROOT = Path(__file__).resolve().parent.parent
LIMIT_PCT = 15.0
LANES = 8
PERIOD_NS = "1.25"


def fail(message):
    print(f"FAIL idle-power: {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                env={**os.environ, **(environment or {})})
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CannotRun(f"{Path(command[0]).name} stopped ({result.returncode}), see {log}:\n{tail}")
    return Path(log).read_text(errors="replace")


def stale(target, sources):
    return not target.exists() or target.stat().st_mtime < max(path.stat().st_mtime for path in sources)


def window(text):
    start, end = text.split(":")
    return start, end


# Verilator counts toggles and high time from $dumpvars on, but writes the
# duration, and each net's low time, from time zero. Both are cut back to
# the window, so that rates come out per second of the window. It also
# counts a net's first value as a toggle, which is dropped for a net that
# holds one value through the window.
def trim_saif(source, target, length_ps):
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("(DURATION"):
                line = f"(DURATION {length_ps})\n"
            elif "(T0 " in line:
                high = int(re.search(r"\(T1 (\d+)\)", line).group(1))
                other = sum(int(value) for value in re.findall(r"\(T[XZ] (\d+)\)", line))
                line = re.sub(r"\(T0 \d+\)", f"(T0 {max(0, length_ps - high - other)})", line)
                if high in (0, length_ps) and re.search(r"\(TC 1\)", line):
                    line = line.replace("(TC 1)", "(TC 0)")
            writer.write(line)


# OpenSTA reads a SAIF net as a pin of the enclosing instance, so a trace of
# the netlist's nets annotates only the ports. Each net's figures are given
# again to every cell pin on it, in a scope of its own for each cell.
def pin_saif(source, target, netlists, top_scope):
    modules = {}
    for path in netlists:
        modules.update(Parser(Path(path).read_text()).modules())
    design = Design(modules, "cpe_top")

    header = []
    nets = {}
    scopes = []
    with open(source) as reader:
        for line in reader:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                scopes.append(stripped.split(None, 1)[1])
            elif stripped == "(NET":
                scopes.append(None)
            elif stripped == ")":
                if scopes:
                    scopes.pop()
            elif not scopes:
                if not stripped.startswith("(SAIFILE"):
                    header.append(line)
            elif scopes[-1] is None:
                name, figures = stripped[1:].split(" ", 1)
                path = "/".join(scopes[:-1])
                nets.setdefault(path, {})[name.replace("\\", "")] = figures[:-1]

    written = 0
    with open(target, "w") as writer:
        writer.write("(SAIFILE\n" + "".join(header))
        for scope in top_scope.split("/"):
            writer.write(f"(INSTANCE {scope}\n")

        def emit(module_name, path):
            nonlocal written
            figures = nets.get(path, {})
            writer.write("(NET\n" + "".join(f"({net} {value})\n" for net, value in figures.items()) + ")\n")
            for master, instance, connections in modules[module_name].instances:
                if master in modules:
                    writer.write(f"(INSTANCE {instance}\n")
                    emit(master, f"{path}/{instance}")
                    writer.write(")\n")
                    continue
                entries = []
                for pin, pin_nets in connections.items():
                    for pin_bit, net in zip(design.pin_bits(master, pin, len(pin_nets)), pin_nets):
                        if net in figures:
                            entries.append(f"({pin_bit} {figures[net]})\n")
                if entries:
                    written += len(entries)
                    writer.write(f"(INSTANCE {instance}\n(NET\n" + "".join(entries) + "))\n")

        if top_scope not in nets:
            raise CannotRun(f"the trace has no scope {top_scope}")
        emit("cpe_top", top_scope)
        writer.write(")\n" * (top_scope.count("/") + 2))
    return written


def standard_cell_mw(report):
    groups = json.loads(Path(report).read_text())
    names = {key.lower(): key for key in groups}
    for needed in ("total", "macro"):
        if needed not in names:
            raise CannotRun(f"{report} has no {needed} group: {sorted(groups)}")

    def total(name):
        group = groups[names[name]]
        return float(group["total"] if isinstance(group, dict) else group)

    if total("macro") <= 0:
        raise CannotRun(f"{report}: no power is counted under the memories, so they cannot be left out")
    pad = total("pad") if "pad" in names else 0.0
    return 1e3 * (total("total") - total("macro") - pad), 1e3 * total("macro")


# Standard-cell power of each lane: the lane's instance less its memories
def lane_mw(report):
    def entries(path):
        path = Path(path)
        if not path.exists():
            raise CannotRun(f"no lane power report {path}")
        text = path.read_text().replace("\\[", "[").replace("\\]", "]")
        try:
            return {entry["name"]: float(entry["total"]) for entry in json.loads(text)}
        except (ValueError, KeyError, TypeError) as error:
            raise CannotRun(f"{path} cannot be read: {error}")

    lanes = entries(f"{report}.lanes")
    memories = entries(f"{report}.lane_memories")
    figures = {}
    for lane in range(LANES):
        name = f"u_lane_{lane}"
        if name not in lanes:
            raise CannotRun(f"{report}.lanes has no {name}")
        inside = [value for memory, value in memories.items() if memory.startswith(f"{name}/")]
        if not inside:
            raise CannotRun(f"{report}.lane_memories has no memory of {name}")
        figures[lane] = 1e3 * (lanes[name] - sum(inside))
    return figures


def annotated_share(report):
    counts = {name: int(count) for name, count in re.findall(r"^\s*(\w+)\s+(\d+)\s*$", Path(report).read_text(), re.M)}
    total = sum(counts.values())
    if "unannotated" not in counts or total == 0:
        raise CannotRun(f"no activity annotation summary in {report}")
    return 100.0 * (total - counts["unannotated"]) / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", choices=("place", "final"), default="final")
    parser.add_argument("--netlist", nargs=2, type=Path, metavar=("LANE", "TOP"))
    parser.add_argument("--models", required=True, type=Path)
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--idle", type=window, default=("idle_start_ns", "idle_end_ns"))
    parser.add_argument("--load", type=window, default=("load_start_ns", "load_end_ns"))
    parser.add_argument("--threads", default="2")
    args = parser.parse_args()

    if args.netlist:
        lane_netlist, top_netlist = args.netlist
    elif args.stage == "place":
        lane_netlist = ROOT / "build/flow/cpe_lane/3_place.v"
        top_netlist = ROOT / "build/flow/cpe_top/3_place.v"
    else:
        lane_netlist = ROOT / "build/signoff/cpe_lane/layout/final.v"
        top_netlist = ROOT / "build/signoff/cpe_top/layout/final.v"
    design = json.loads((ROOT / "designs/cpe_top.json").read_text())
    bench = [ROOT / path for path in design["bench"]["files"]]
    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    build = args.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    (build / "lanes.txt").unlink(missing_ok=True)

    try:
        for path in [lane_netlist, top_netlist, args.models, *bench, *macros]:
            if not path.exists():
                raise CannotRun(f"no {path}")

        # Verilator stops with an internal error, or crashes, when it traces
        # the testbench, so the workload runs untraced on the netlist and a
        # second top records the design's inputs. The netlist then replays
        # them under a plain top, which traces, and its handshake outputs must
        # match the recorded ones in every cycle.
        libraries = [word for path in [args.models, *macros] for word in ("-v", str(path))]
        common = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                  "-Wno-MULTIDRIVEN", "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
                  "-j", args.threads, "--build-jobs", args.threads, *libraries]

        recorder = build / "record/power_record"
        sources = [ROOT / "scripts/power_record.v", lane_netlist, top_netlist, *bench]
        if stale(recorder, sources + [args.models, *macros]):
            run(["verilator", *common, "--timescale", design["bench"]["timescale"], "-Wno-MULTITOP", "-Itb",
                 "--output-split", "20000", "--Mdir", str(build / "record"), "-o", "power_record",
                 *map(str, sources)], build / "record.log")
        recording = build / "workload.rec"
        plusargs = ["+test=workload", f"+period_ns={PERIOD_NS}"]
        text = run([str(recorder), *plusargs, f"+record_file={recording}"], build / "workload.log")
        if "BENCH FAIL" in text or not re.search(r"^BENCH PASS\s*$", text, re.M):
            raise CannotRun(f"the workload run does not pass on the netlist, see {build / 'workload.log'}")
        figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (-?\d+)", text, re.M)}
        spans = {}
        for label, (start, end) in (("idle", args.idle), ("load", args.load)):
            if start not in figures or end not in figures:
                raise CannotRun(f"the workload run prints no FIGURE {start} or {end}")
            if figures[end] <= figures[start]:
                raise CannotRun(f"the {label} window {start} to {end} is empty")
            spans[label] = (figures[start], figures[end])

        # Only the netlist's own nets are traced, not those inside the cell
        # and memory models, which would outnumber them several times over.
        player = build / "replay/power_replay"
        sources = [ROOT / "scripts/power_replay.v", lane_netlist, top_netlist]
        if stale(player, sources + [args.models, *macros]):
            untraced = build / "untraced.vlt"
            untraced.write_text("`verilator_config\n"
                                + "".join(f'tracing_off -file "{path}"\n' for path in [args.models, *macros]))
            run(["verilator", *common, "--trace-saif", "--trace-underscore", "--top-module", "power_replay",
                 "--output-split", "20000", "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1", "--Mdir",
                 str(build / "replay"), "-o", "power_replay", str(untraced), *map(str, sources)],
                build / "replay.log")

        # activity of each window, then its power
        def measure(span):
            start, end = span
            label = " and ".join(name for name, value in spans.items() if value == span)
            stem = f"window_{start}_{end}"
            saif = build / f"{stem}.pins.saif"
            if stale(saif, [player, recording, Path(__file__).resolve()]):
                raw = build / f"{stem}.raw.saif"
                log = run([str(player), f"+replay_file={recording}", f"+dump_file={raw}",
                           f"+dump_from_ns={start}", f"+dump_to_ns={end}"], build / f"{stem}.log")
                done = re.search(r"^REPLAY DONE (\d+) ps, (\d+) handshake mismatches", log, re.M)
                if not done or not raw.exists():
                    raise CannotRun(f"the {label} window was not recorded, see {build / stem}.log")
                if int(done.group(2)):
                    raise CannotRun(f"the netlist departs from the workload run in {done.group(2)} cycles of "
                                    f"the {label} replay, see {build / stem}.log")
                trimmed = build / f"{stem}.nets.saif"
                trim_saif(raw, trimmed, (end - start) * 1000)
                raw.unlink()
                if pin_saif(trimmed, saif, [lane_netlist, top_netlist], "power_replay/dut") == 0:
                    raise CannotRun(f"no cell pin of the netlist is in the {label} trace")
            report = build / f"{stem}.power.json"
            run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/idle_power.tcl")],
                build / f"{stem}.power.log",
                {"STAGE": args.stage, "SAIF": str(saif), "POWER_REPORT": str(report), "THREADS": "1",
                 "LANE_NETLIST": str(lane_netlist), "TOP_NETLIST": str(top_netlist)})
            return standard_cell_mw(report) + (annotated_share(f"{report}.annotation"), lane_mw(report))

        windows = sorted(set(spans.values()))
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(windows, pool.map(measure, windows)))
        idle, load = results[spans["idle"]], results[spans["load"]]
    except CannotRun as error:
        fail(str(error))

    note = " (placed netlists, no parasitics)" if args.stage == "place" else ""
    print("| window | ns | standard cells mW | memories mW | pins annotated |")
    for label, (cells, memories, share, _) in (("idle", idle), ("full load", load)):
        start, end = spans["idle" if label == "idle" else "load"]
        print(f"| {label} | {start} to {end} | {cells:.3f} | {memories:.3f} | {share:.1f}% |")

    # each lane's standard cells, also kept for the per-lane table
    rows = ["| lane | idle mW | full load mW | idle share |"]
    for lane in range(LANES):
        lane_idle, lane_load = idle[3][lane], load[3][lane]
        share = f"{100.0 * lane_idle / lane_load:.2f}%" if lane_load > 0 else "none"
        rows.append(f"| {lane} | {lane_idle:.3f} | {lane_load:.3f} | {share} |")
    print("\n".join(rows))
    (build / "lanes.txt").write_text("\n".join(rows) + "\n")

    for label, (_, _, share, _) in (("idle", idle), ("load", load)):
        if share < 95.0:
            fail(f"only {share:.1f}% of the pins have activity from the {label} window")
    ratio = 100.0 * idle[0] / load[0]
    if ratio > LIMIT_PCT:
        fail(f"idle standard-cell power {idle[0]:.3f} mW is {ratio:.2f}% of full load {load[0]:.3f} mW "
             f"(at most {LIMIT_PCT}%){note}")
    print(f"PASS idle-power: idle standard-cell power {idle[0]:.3f} mW is {ratio:.2f}% of full load "
          f"{load[0]:.3f} mW (at most {LIMIT_PCT}%){note}")


if __name__ == "__main__":
    main()
