# quartzsite-cpe

quartzsite-cpe is the compressed page store engine of a 100G far-memory NIC, in ASAP7 at 800 MHz.
Pages that the host evicts arrive on eight forwarded-clock links, are compressed as four 1 KiB segments each, and are stored in slots of sixteen size classes in memory behind a 256-bit AXI4 port.
A fault returns the page with the faulting line first.
The design has eight hardened lane partitions (`cpe_lane`, 10 SRAM macros each) and a top (`cpe_top`, 7 SRAM macros) with the tracker, slab allocator, staging buffers, AXI manager and register port.

![Lane partition after placement](runs/cpe_lane_place.png)

**The design is not signed off.** Both levels are placed; the lane's scan chains are stitched and its first clock tree is built, but it does not route yet, and GDS, views and the full `signoff` run are still to come.
Open items stand in `tb/pending` with their figures; `signoff` reads that one list.

## Targets and results

Figures come from the runs named beside them; placement figures are at the slow corner with ideal clocks, and every figure that rests on the SRAMs' abstract, typical-only timing is an estimate.

| Target | Limit | Result | Run (commit) | State |
|---|---|---|---|---|
| core_clk, lane | 1.25 ns at SS | setup WNS +38.5 ps, hold not yet repaired (-8.4 ps) | `runs/lane_place_3.rst` (a8ab4fc) | met at placement, estimate |
| core_clk, top | 1.25 ns at SS | setup WNS +7.7 ps, hold not yet repaired (-10.5 ps) | `runs/top_place_2.rst` (357eb24) | met at placement, estimate |
| core_clk insertion and skew | 600 ps, 100 ps over lanes and top | lane alone: about 440 ps from its pin against its 300 ps share; top has no tree yet | `runs/lane_cts_1.rst` | open |
| rx_fwd_clk insertion | 200 ps | about 210 ps to the 19 capture flops | `runs/lane_cts_1.rst` | open |
| capture and transmit spreads per lane | 60 ps at SS and FF | transmit pins 46.9 ps (SS) and 20.5 ps (FF) after the lane's first tree; capture spread not measured | `runs/lane_cts_1.rst` | open |
| line rate per lane and direction | 2,000 bytes per 1,000 cycles | 1,745 | bench `+test=workload` (baee5e3) | open |
| fully incompressible pages | reported | 862 bytes per 1,000 cycles | bench `+test=incompressible` (baee5e3) | reported; the raw read-back stalls the next segment |
| idle standard-cell power | 15% of full load | not measured on a final netlist | | open |
| SLVT cells | 25% | lane 6.1%, top 7.8% | `runs/lane_place_3.rst`, `runs/top_place_2.rst` | met at placement |
| static IR drop | 3% per rail (lane 1%, top 2%) | not measured | | open |
| starting utilization | 54% | lane 53.3%, top 82.9% (lanes as macros) | same runs | top over |
| channels between lanes | 12 um | 7.9 to 8.2 um | `doc/plan_physical.rst` | met |
| cells, lane | 66,000 (1.5 x 44,000) | 36,195 | `runs/lane_place_3.rst` | met |
| cells, top's own logic | 48,000 (1.5 x 32,000) | 47,975 (77,419 at the first placement) | flow synthesis and signoff's size check at commit 00204bd | met, with 25 cells to spare |
| allocation path | 7 core cycles | 7 cycles uncontended | `tb/unit/cpe_allocator_tb.v`, Murphi `model/murphi/pipeline.m` | met in RTL |
| testbench at both levels | every run passes | passes | `signoff run --only bench` (baee5e3) | met |
| mutants | 26 of 30 and 14 of 20 | top 26 of 30 and 14 of 20; lane 24 of 30 and 17 of 20 | `signoff run --only mutants` (top at baee5e3, lane at 48d1cb5) | lane open |
| coverage | 90% lines and branches | 98.6% of lines, 97.9% of branches | `signoff run --only coverage` on cpe_top (baee5e3) | met |

What is closed: the specification, the reference model and its vectors, the Murphi models of the page ordering, the full RTL of both levels with all 87 memories, the testbench, constraints by mode, and placement of both levels with the flow's checks.
What is open: clock budgets, routing (the lane's global route overflows), GDS and views, the full `signoff` run, the line-rate figure, the lane's mutant score, and the project's own target scripts, which cannot measure before routing.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`'s steps one by one: the design descriptions, `signoff run --only lock,design,bench,mutants` at both levels, the lane's flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` at both levels.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `make model` | model-checks the tracker's ordering rules in Murphi (outside CI, about 5 minutes) |
| `make cases` | regenerates the reference vectors in `tests/cases/` from the Python model |
| `make designs` | rewrites `designs/*.json` from the RTL hierarchy (`scripts/design_json.py`) |
| `make -f flow/flow.mk LEVEL=cpe_lane place` | synthesis, floorplan, taps, power grid, scan replacement and placement of a level |

Build outputs go to `build/`, which is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/macros/` holds behavioural models of the SRAM macros |
| `tb/` | the self-checking top-level testbench; `tb/unit/` the unit benches |
| `model/` | the Python reference model and the Murphi models |
| `tests/cases/` | reference vectors written by `model/gen_cases.py` |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the pin-order files |
| `scripts/` | the project's own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, interface specification, compressor, tracker ordering, floorplan and design review |
| `runs/` | run records and layout pictures |
