#!/usr/bin/env python3
"""Writes designs/cpe_top.json and designs/cpe_lane.json from the RTL in rtl/."""

import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MACROS = ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128"]
BENCH_FILES = ["tb/cpe_tb.sv"]
BENCH_RUNS = [
    "+test=workload",
    "+test=incompressible",
    "+test=ordering",
    "+test=errors",
    "+test=resets",
    "+test=registers",
    "+test=link",
    "+test=stress +seed=1",
    "+test=readback",
    "+test=stop",
]


def modules():
    """{module: (file, [instantiated module names])} for every RTL file outside rtl/macros."""
    found = {}
    for path in sorted((ROOT / "rtl").glob("*.v")):
        text = re.sub(r"//.*", "", path.read_text())
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            body = match.group(2)
            children = re.findall(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?\w+\s*\(", body, re.S | re.M)
            found[match.group(1)] = (path.relative_to(ROOT).as_posix(), children)
    return found


def closure(top, table):
    """Files of top and everything below it, leaves first."""
    order = []
    seen = set()

    def visit(name):
        if name in seen or name not in table:
            return
        seen.add(name)
        for child in table[name][1]:
            visit(child)
        order.append(table[name][0])

    visit(top)
    if top not in seen:
        sys.exit(f"design_json: module {top} not found in rtl/")
    return list(dict.fromkeys(order))


def bench_files():
    listed = [f for f in BENCH_FILES if (ROOT / f).exists()]
    extra = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "tb").glob("cpe_tb_*.sv"))
    return extra + listed


def main():
    table = modules()
    top_files = closure("cpe_top", table)
    lane_files = closure("cpe_lane", table)
    rest = [f for f in top_files if f not in lane_files]
    common = {
        "inc": [],
        "spec": "doc/interface.rst",
        "model": "model/cpe_model/compress.py",
        "platform": "asap7",
        "lineage": {"kind": "own", "documents": []},
    }
    top = {
        "top": "cpe_top",
        "files": top_files,
        "clocks": [
            {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "rx_fwd_clk[0]", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
            {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "cpe_tb", "files": bench_files(), "inc": [], "data": ["tests/cases"],
                  "seconds": 40, "timescale": "1ns/1ps", "plusargs": BENCH_RUNS},
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cpe_top.func.sdc"]},
        "macros": MACROS + ["cpe_lane"],
        "goal": None,
        **common,
    }
    lane = {
        "top": "cpe_lane",
        "files": lane_files,
        "clocks": [
            {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "rx_fwd_clk", "period_ns": 1.25, "target_ns": 1.25},
            {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "bench": {"top": "cpe_tb", "files": rest + bench_files(), "inc": [], "data": ["tests/cases"],
                  "seconds": 40, "timescale": "1ns/1ps", "instance": "dut.u_lane_0", "plusargs": BENCH_RUNS},
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/cpe_lane.func.sdc"]},
        "macros": MACROS,
        "goal": None,
        **common,
    }
    out = ROOT / "designs"
    out.mkdir(exist_ok=True)
    for name, data in (("cpe_top", top), ("cpe_lane", lane)):
        text = json.dumps(data, indent=2) + "\n"
        (out / f"{name}.json").write_text(text)


if __name__ == "__main__":
    main()
