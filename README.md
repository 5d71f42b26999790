# quartzsite-cpe

quartzsite-cpe is the compressed page store engine of a 100G far-memory NIC, in ASAP7 at 800 MHz.
Pages that the host evicts arrive on eight forwarded-clock links, are compressed as four 1 KiB segments each, and are stored in slots of sixteen size classes in memory behind a 256-bit AXI4 port.
A fault returns the page with the faulting line first.
The design has eight hardened lane partitions (`cpe_lane`, 10 SRAM macros each) and a top (`cpe_top`, 7 SRAM macros) with the tracker, slab allocator, staging buffers, AXI manager and register port.

![Lane partition after routing and its ECO, from its GDS](runs/cpe_lane_layout.png)

![Top with its eight lanes (west), logic band and memory column (east), from its GDS](runs/cpe_top_layout.png)

**The design is not signed off.** The RTL changed at `2e0dd18` and `700ef17` to mend four defects: the abort of a malformed EVICT now leaves the lane before that EVICT's fourth allocation request, a FAULT issues no segment read after a failed one and finishes for ordering once the reads in flight are back, no header is taken after `lane_enable` falls, and a register read that was answered when a core reset came is not made again. Each has a check in the bench that fails on the RTL of `c783b82` and passes now. STATUS.IDLE now also stays 0 while a free-slot cache's fill or spill is due or in progress, so that no spill write follows a clean stop; `+test=stop` fails on the RTL of `8e97c5c` and passes now. The lane of this RTL is routed and judged: its ECO now mends only what misses by more than 1 ps of hold or 5% of the slew limit, which changed 25 cells rather than 140, and its route closed in the first attempt of its last step, where the larger ECO had stalled at the pin edges of two history memories (`runs/lane_route_8.rst`). Its whole `signoff` run ended SIGNOFF OPEN with 25 checks passing (`runs/lane_signoff_7.rst`): setup +4.0 ps at SS, hold -0.3 ps at FF on one scan chain link in func and shift, and 3 clock pins at up to 102.9 ps against the 60 ps slew limit. The lane's route stage still ends at 2 markers: the `5_2_route.odb` that its ECO starts from is the output of the ECO's last step, run by hand on the route stage's database (`runs/lane_route_7.rst`). An ECO of the lane that added a hold cell and a clock buffer by name closed its route but failed sign-off, and was taken back (`runs/lane_signoff_8.rst`). The top has no final database of this RTL, so the top's figures in the table are of earlier RTL. On the lane's final views its tree stage stopped twice on a copy of the staging root gate that appears during the stage and that the tree builder left driving 542 registers with no tree; `flow/cts.tcl` now gives such a net a tree of its own, and the top's tree then put its registers and memories 179.9 to 640.5 ps after the clock edge at SS and met hold by 5 ps on its own timing; its global route has no overflow, and that stage's hold passes stopped at -56.5 ps in the func state and -34.4 ps with the shift paths open (`runs/top_route_9.rst`). The top's last whole run, on older lane views and not of record, ended SIGNOFF FAIL (`runs/top_signoff_3.rst`): DRC, power, gate-level simulation, equivalence, mutants, the cell count (45,075 against 48,000), the `rtl` check and the outline goal pass, while 442 nets are open at M1 pins (the ECO session's, mended at `2ace38a`, `runs/top_route_7.rst`), setup misses by 3.7 ps, func hold by 460.3 ps on scan chain heads, shift hold by 86.4 ps, output hold by 25.2 ps, 147 clock pins and 23 other pins exceed their slew limits, one port register is 374.4 ps early and the VSS drop is 3.15%. Its last run of record is of the RTL frozen at `dc0cb00` (`runs/top_signoff_2.rst`). The ECO is a stage of the flow (`flow/eco.tcl`); no earlier ECO script or metal patch stands outside it. The RTL changes since `dc0cb00` are each named in their commit with the report or test that called for them: the forwarded clock stops low in reset and starts with a whole phase, root clock gates take their enables from flops, the tracker's registers load on gated clocks, synthesis keeps register arrays and state encodings, a raw segment's read-back runs beside the next segment's compression with an 8-word output buffer (`runs/line_rate_3.rst`), the top's rings hold their words inverted and its allocator shares one compare (`runs/top_size_2.rst`), and the lanes take core_clk after the top's clock mux. The top's tree is built on one trunk for both levels (`runs/top_cts_3.rst`) and its outline is 248 x 607 um (`runs/top_place_6.rst`).
Open items stand in `tb/pending` with their figures; `signoff` reads that one list.

## Targets and results

Figures come from the runs named beside them. Placement figures are at the slow corner with ideal clocks, and every figure that rests on the SRAMs' abstract, typical-only timing is an estimate.

| Target | Limit | Result | Run (commit) | State |
|---|---|---|---|---|
| core_clk, lane | 1.25 ns at SS | setup +4.0 ps at SS; hold -0.3 ps at FF on 1 endpoint in func and in shift; no slew or capacitance miss | `runs/lane_signoff_7.rst` (1b8f780) | open |
| core_clk, top | 1.25 ns at SS | -3.7 ps at SS on 2 endpoints; hold -460.3 ps at SS on scan chain heads in func and -86.4 ps in shift, on the lane views of `runs/lane_signoff_3.rst`; on the RTL of dc0cb00 -69.2 ps, and flat over both levels setup -69.2 ps and hold to -88.0 ps | `runs/top_signoff_3.rst` (433da98, not of record), `runs/top_signoff_2.rst` (04cabca), `make flat-timing` on its data | open |
| core_clk insertion and skew | 600 ps, 100 ps over lanes and top | 438.4 to 740.3 ps after the pin at SS over the 47,435 registers of both levels (the top's own 516.9 to 687.1 ps), skew 301.9 ps at SS and 191.1 ps at FF; the lane's own tree spreads its registers from 220.7 to 459.4 ps after its pin. The lane's rebuilt tree reaches its registers and memory pins 284.8 to 365.7 ps after its pin at SS and 175.0 to 231.7 ps at FF at placement (estimate). The top's rebuilt trunk, which feeds the lanes' pins and the top's registers from the mux, reaches the top's registers 546.8 to 630.9 ps after the pin at SS and the lanes' registers 539.3 to 640.3 ps through trial views, a skew of 101.0 ps at SS and 105.3 ps at FF leaving out the three root-gate enable flops (457 and 315 ps with them), at the tree stage (estimate) | `make clock-targets` on the data of `runs/top_signoff_2.rst`; `runs/lane_cts_3.rst` (078d702); `runs/top_cts_3.rst` (e0675dd) | open |
| rx_fwd_clk insertion | 200 ps | not measured on the current RTL (`tb/pending`, clock_targets); 89.0 ps at SS and 48.6 ps at FF at the capture flops, flat over both levels, on the RTL of dc0cb00 | `make clock-targets` on the data of `runs/top_signoff_2.rst` | open, not measured |
| capture and transmit spreads per lane | 60 ps at SS and FF | not measured on the current RTL; on the RTL of dc0cb00 capture 27.5 to 42.7 ps at SS and 18.1 to 23.7 ps at FF, transmit 85.3 to 96.8 ps at SS and 53.6 to 65.6 ps at FF, at the top's pins | `make clock-targets` on the data of `runs/top_signoff_2.rst` | open |
| transmit pins against tx_fwd_clk | ±450 ps | lane: setup +57.2 / hold +18.9 ps at SS, routed, one corner loaded; top's pins: setup +39.0 / hold -32.0 ps at SS (103 of 529 pins); the lane with its rebuilt tree, at placement: setup +16.7 / hold +51.4 ps at SS and +72.4 / +107.0 ps at FF, data spread 22.1 and 11.0 ps | `runs/lane_signoff_2.rst`, `runs/top_signoff_2.rst`, `runs/lane_cts_3.rst` (078d702) | met in the lane, open at the top |
| line rate per lane and direction | 2,000 bytes per 1,000 cycles | 1,821 on the RTL of 700ef17; 1,819 (receive 1,862, transmit 1,819) with the 8-word output buffer in `runs/line_rate_3.rst`; 1,852 with 32 words, which did not fit the lane | bench `+test=workload`, `runs/line_rate_3.rst` | open |
| fully incompressible pages | 2,000 bytes per 1,000 cycles, reported | 953 bytes per 1,000 cycles on the RTL of 700ef17 (955 in `runs/line_rate_3.rst`); the write staging pair bounds this traffic on all eight lanes at about 1,380 (`doc/design_review.rst`, finding 19) | bench `+test=incompressible`, `runs/line_rate_3.rst` | open |
| idle standard-cell power | 15% of full load | 21.32% on the final netlists with TT parasitics (28.737 of 134.819 mW); 14.91% on the placed netlists | `make idle-power` on the data of `runs/top_signoff_2.rst` | open, estimate |
| SLVT cells | 25% | 6.4% of the design's cells (lane 5.2%, top 11.7%) on the final databases | `make vt-share` on the databases of `runs/lane_signoff_2.rst` and `runs/top_signoff_2.rst` | met |
| static IR drop | 3% per rail (lane 1%, top 2%) | lane 0.31% on VDD and 0.30% on VSS, top 0.93% and 1.19%, both levels together 1.24% and 1.49% | `runs/lane_signoff_2.rst`, `runs/top_signoff_2.rst`, `make ir-total` | met, estimate |
| starting utilization | 54% | lane 53.8% at placement with the 8-word output buffer, no overflow at global route and no violation after detailed route; 56.4% in the lane and 82.9% in the top (lanes as macros) after routing on the older RTL | `make signoff-cpe_lane` at 6dde6d8, `runs/line_rate_3.rst`; `make utilization` on the final databases of `runs/top_signoff_2.rst` | met in the lane at placement |
| channels between lanes | 12 um | about 6 um | `runs/top_place_6.rst` | met |
| die outline | top 151,000 um2, lane 13,720 um2 | top 248 x 607 um (150,536 um2), which routes globally with no overflow after its tree on trial lane views; lane 196 x 70 um (13,720 um2) | `runs/top_place_6.rst` | met at global route |
| cells, lane | 66,000 (1.5 x 44,000) | 35,666 placed, 39,382 after the tree and repairs; 48,081 placed at b3ea12d | `runs/lane_route_3.rst`, `make -f flow/flow.mk LEVEL=cpe_lane place` | met |
| cells, top's own logic | 48,000 (1.5 x 32,000) | 45,075 at sign-off on the RTL of 433da98, buffers and ties aside (6.1% margin), in a run on older lane views that is not of record; 48,379 at sign-off of dc0cb00 | `runs/top_signoff_3.rst`, `runs/top_signoff_2.rst`, `runs/top_size_2.rst` | met (not of record) |
| allocation path | 7 core cycles | 7 cycles uncontended | `tb/unit/cpe_allocator_tb.v`, Murphi `model/murphi/pipeline.m` | met in RTL |
| testbench at both levels | every run passes | passes, with `+test=readback` for the review's raw read-back cases, a check for each defect mended at 2e0dd18 and 700ef17, each seen to fail on the RTL of c783b82, and `+test=stop` for the clean stop with spills owed, seen to fail on the RTL of 8e97c5c (it does not exercise a fill that is due or the same gap with ENABLE set, and it would miss the old fault if the register port sampled STATUS more than about 12 cycles later than it does now) | `make bench-lane bench-top` at f4eca10; `signoff run signoff/cpe_top.toml --only lock,design,bench,mutants,coverage` on the RTL and bench of this change | met |
| mutants | 26 of 30 and 14 of 20 | lane 26 of 30 (1 proved equivalent) and 18 of 20; top 28 of 30 and 15 of 20; survivors that no test catches stand in `tb/pending` with their reasons. The lane's count rests on one equivalence proof, which sign-off stops at 20 s of CPU time and which takes 16 to 21 s on this machine, more the more jobs run beside it (`tb/pending`, lane_mutant_6); it failed in the CI runs at 8 jobs of c7042cf and 189793b, so CI runs the lane's benches at 2 jobs | `make bench-lane bench-top` at f4eca10, `runs/lane_signoff_3.rst` | met |
| coverage | 90% lines and branches | top 99.5% and 99.0%, lane 99.0% and 99.2% | `make bench-lane bench-top` at f4eca10 | met |

What is closed: the specification, the reference model and its vectors, the Murphi models of the page ordering, the full RTL of both levels with all 87 memories, the testbench with coverage, constraints by mode, placement of both levels with the flow's checks, scan chains at both levels, the lane's route to GDS with its timing views on the RTL of `dc0cb00`, which passed its whole sign-off run, the lane's route to GDS and views on the current RTL with DRC, LVS, equivalence, gate-level simulation and mutants passing, and the top's route to GDS with no DRC, LVS, open or short failure in its whole sign-off run.
What is open: the top's layout on the current RTL and its whole sign-off run, on the lane's final views of `runs/lane_signoff_7.rst`, the lane's one hold endpoint (-0.3 ps) and three clock pins over the slew limit, a route stage that closes its own last markers, the receive clock targets on the final data of both levels, the top's timing, slew, clock and cell-count misses and its `rtl` check on a rebuilt final netlist, flat timing, core_clk insertion and skew over both levels, the transmit spread and output hold at the top's pins, idle power, the line-rate figures and the four-state check on final netlists. The forwarded clock's stop and start in reset pass the bench and the four-state check on the RTL.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`'s steps one by one: the design descriptions, `signoff run --only lock,design,bench,mutants,coverage` at both levels, the lane's flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` at both levels.

Tools the project needs, all as installed on the build machine: the `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian) for `make model`.

| Command | What it does |
|---|---|
| `make ci` | what CI runs |
| `make model` | model-checks the tracker's ordering rules in Murphi (outside CI, about 5 minutes) |
| `make cases` | regenerates the reference vectors in `tests/cases/` from the Python model |
| `make designs` | rewrites `designs/*.json` from the RTL hierarchy (`scripts/design_json.py`) |
| `python3 scripts/cell_table.py` | the top's own cells and flops per unit in `build/flow/cpe_top/1_synth.v`, as tabled in `doc/plan.rst` |
| `make -f flow/flow.mk LEVEL=cpe_lane place` | synthesis, floorplan, taps, power grid, scan replacement and placement of a level |
| `make -f flow/flow.mk LEVEL=cpe_lane gds views` | the level through clock trees, routing, fill and extraction to its GDS, LEF and Liberty views (one session a corner) |
| `make signoff` | both levels from their sources to GDS, a whole `signoff run` on each, then the project's own target scripts; it takes hours |
| `make handoff RUN=runs/NAME.rst` | views, GDS, LEF, netlists, SPEF, SDC, pin orders and the per-lane table of both levels from the final databases of that run, in `build/handoff` with a manifest (`doc/handoff_manifest.rst`); `make view-check` compares the views with the design |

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
