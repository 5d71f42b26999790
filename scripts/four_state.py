#!/usr/bin/env python3
"""Four-state simulation of cpe_top in Icarus: no control output unknown after reset."""
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"FAIL four-state: {message}")
    sys.exit(1)


def run(command, log, cwd):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text().splitlines()[-15:])
        fail(f"{command[0]} stopped ({result.returncode}), see {log}:\n{tail}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--netlist", nargs="*", type=Path, help="gate-level netlists in place of the RTL")
    parser.add_argument("--models", nargs="*", default=[], type=Path, help="cell models")
    parser.add_argument("--patch", type=Path, help="applied to a copy of the sources before the run")
    args = parser.parse_args()

    design = json.loads((ROOT / "designs/cpe_top.json").read_text())
    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    sources = [ROOT / path for path in design["files"]] if not args.netlist else list(args.netlist)
    for path in sources + macros + args.models:
        if not path.exists():
            fail(f"no {path}")

    args.build.mkdir(parents=True, exist_ok=True)
    build = args.build.resolve()
    if args.patch:
        copy = build / "sources"
        shutil.rmtree(copy, ignore_errors=True)
        for path in sources:
            target = copy / path.resolve().relative_to(ROOT)
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(path, target)
        run(["patch", "-p1", "-i", str(args.patch.resolve())], build / "patch.log", copy)
        sources = [copy / path.resolve().relative_to(ROOT) for path in sources]

    level = "netlist" if args.netlist else "RTL"
    run(["iverilog", "-g2012", "-o", str(build / "four_state.vvp"), "-s", "four_state_tb",
         str(ROOT / "scripts/four_state_tb.v"), *map(str, args.models), *map(str, macros), *map(str, sources)],
        build / "iverilog.log", ROOT)
    run(["vvp", "-n", str(build / "four_state.vvp")], build / "run.log", ROOT)

    text = (build / "run.log").read_text()
    samples = re.findall(r"^CONTROLS (\d+) (.*)$", text, re.M)
    if "CONTROLS DONE" not in text or not samples:
        fail(f"the run printed no complete record, see {build / 'run.log'}")

    unknown = {}
    names = []
    for cycle, fields in samples:
        for name, value in re.findall(r"(\w+)=([01xzXZ]+)", fields):
            if name not in names:
                names.append(name)
            width = len(value)
            for index, bit in enumerate(value):
                if bit in "xzXZ":
                    signal = name if width == 1 else f"{name}[{width - 1 - index}]"
                    first, count = unknown.get(signal, (int(cycle), 0))
                    unknown[signal] = (first, count + 1)
    if len(names) < 11:
        fail(f"only {len(names)} control outputs in the record")

    cycles = len(samples)
    print(f"{level}: {', '.join(names)} sampled at {cycles} core_clk cycles after reset")
    for signal, (first, count) in sorted(unknown.items()):
        print(f"  {signal}: unknown in {count} cycles, first at cycle {first}")
    if unknown:
        fail(f"{len(unknown)} control output bits unknown after reset on the {level}")
    print(f"PASS four-state: every control output known for {cycles} cycles after reset on the {level}")


if __name__ == "__main__":
    main()
