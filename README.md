# quartzsite-cpe

quartzsite-cpe is the compressed page store engine of a 100G far-memory NIC, in ASAP7 at 800 MHz.
Pages that the host evicts arrive on eight forwarded-clock links, are compressed as four 1 KiB segments each, and are stored in slots of sixteen size classes in memory behind a 256-bit AXI4 port.
A fault returns the page with the faulting line first.
The design has eight hardened lane partitions (`cpe_lane`, 10 SRAM macros each) and a top (`cpe_top`, 7 SRAM macros) with the tracker, slab allocator, staging buffers, AXI manager and register port.

![Lane partition after placement](runs/cpe_lane_place.png)

**The design is not signed off.** The lane's detailed routing on the frozen RTL has started but has not finished; the top is placed with its scan chains stitched and has a first clock tree, and its first global route left 695 overflows in its 24 um logic band (`runs/top_route_1.rst`). The full `signoff` run has not been made at either level.
Open items stand in `tb/pending` with their figures; `signoff` reads that one list.
The RTL is frozen at commit `dc0cb00` (see `doc/plan.rst`, RTL freeze).

## Targets and results

Figures come from the runs named beside them. Placement figures are at the slow corner with ideal clocks, and every figure that rests on the SRAMs' abstract, typical-only timing is an estimate.

| Target | Limit | Result | Run (commit) | State |
|---|---|---|---|---|
| core_clk, lane | 1.25 ns at SS | +45.3 ps at placement; clock tree met after repair but for the transmit pins judged with both corners; global-route estimate -344 ps on history read paths | `runs/lane_route_3.rst` (a159e19 to 7a008ca) | open |
| core_clk, top | 1.25 ns at SS | +2.4 ps at placement around the 196 x 70 um lane | `runs/top_place_4.rst` (efe6538) | met at placement, estimate |
| core_clk insertion and skew | 600 ps, 100 ps over lanes and top | top registers 715 to 801 ps at SS, balanced to the lanes' registers (98 ps of skew at SS, 127 ps at FF) on lane views from before the pipeline gate moved; the lane alone now clocks its registers 400 to 434 ps after the input driver's edge | `runs/top_cts_1.rst` (efe6538), `runs/lane_route_3.rst` | open |
| rx_fwd_clk insertion | 200 ps | capture flops at about 59 ps | `runs/lane_cts_2.rst` | met in the lane, estimate |
| capture and transmit spreads per lane | 60 ps at SS and FF | transmit data pins 22.0 ps (SS) and 11.0 ps (FF), one corner loaded; capture spread not measured | `runs/lane_route_3.rst` | open |
| transmit pins against tx_fwd_clk | ±450 ps | setup +39.7 / hold +16.4 ps at SS, +86.9 / +96.9 ps at FF, after the lane's tree | `runs/lane_route_3.rst` | met after the tree |
| line rate per lane and direction | 2,000 bytes per 1,000 cycles | 1,769 | bench `+test=workload` (dc0cb00) | open |
| fully incompressible pages | reported | 978 bytes per 1,000 cycles | bench `+test=incompressible` (dc0cb00) | reported; each raw segment's read-back holds the input |
| idle standard-cell power | 15% of full load | 14.91% on the placed netlists at TT without parasitics | `make idle-power STAGE=place` (80ede3a) | estimate, not on a final netlist |
| SLVT cells | 25% | lane 6.1%, top 7.8% | `runs/lane_place_3.rst`, `runs/top_place_2.rst` | met at placement |
| static IR drop | 3% per rail (lane 1%, top 2%) | not measured | | open |
| starting utilization | 54% | lane 53.3% at placement | `runs/lane_route_3.rst` | met |
| channels between lanes | 12 um | about 8 um | `doc/plan_physical.rst` | met |
| cells, lane | 66,000 (1.5 x 44,000) | 35,666 placed, 39,382 after the tree and repairs | `runs/lane_route_3.rst` | met |
| cells, top's own logic | 48,000 (1.5 x 32,000) | 47,975 | flow synthesis at 00204bd | met |
| allocation path | 7 core cycles | 7 cycles uncontended | `tb/unit/cpe_allocator_tb.v`, Murphi `model/murphi/pipeline.m` | met in RTL |
| testbench at both levels | every run passes | passes | `signoff run --only bench` (dc0cb00) | met |
| mutants | 26 of 30 and 14 of 20 | top passes both (9be4e72); lane 26 of 30, 3 more proved equivalent, and 17 of 20 (clean clone at 134bb14) | `signoff run --only mutants` | met |
| coverage | 90% lines and branches | top 99.4% and 98.7%, lane 98.8% and 99.0% | `signoff run --only coverage` (31cfa5c), in CI since the freeze | met |

What is closed: the specification, the reference model and its vectors, the Murphi models of the page ordering, the full RTL of both levels with all 87 memories, the testbench with coverage, constraints by mode, placement of both levels with the flow's checks, scan chains at both levels, and the lane's floorplan, clock tree and routing flow.
What is open: the lane's timing after routing and its full `signoff` run, the top's clock tree, routing, GDS and sign-off, flat timing and the project's other target scripts on final data, the line-rate figure, and the four-state and reset-release behaviour of the forwarded clock.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`'s steps one by one: the design descriptions, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` at both levels.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `make model` | model-checks the tracker's ordering rules in Murphi (outside CI, about 5 minutes) |
| `make cases` | regenerates the reference vectors in `tests/cases/` from the Python model |
| `make designs` | rewrites `designs/*.json` from the RTL hierarchy (`scripts/design_json.py`) |
| `make -f flow/flow.mk LEVEL=cpe_lane place` | synthesis, floorplan, taps, power grid, scan replacement and placement of a level |
| `make -f flow/flow.mk LEVEL=cpe_lane gds views` | the level through clock trees, routing, fill and extraction to its GDS, LEF and Liberty views (one session a corner) |
| `make signoff` | both levels from their sources to GDS, a whole `signoff run` on each, then the project's own target scripts; it takes hours |

A flow stage is redone when the content of its inputs changes, not their dates (`flow/flow.mk` keeps a checksum list per stage).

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
