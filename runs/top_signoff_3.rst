==========================================================
top_signoff_3: the top of the current RTL routed and judged
==========================================================

This run takes the top of :doc:`top_route_6` (RTL of the current commits, flow of ``9d23e0b``, global route done) through detailed routing, the ECO, fill, extraction and GDS with ``make -f flow/flow.mk LEVEL=cpe_top THREADS=7 route`` and ``... gds`` in a clone of its own, with the ECO of ``433da98`` copied in before the ECO stage, and then runs ``signoff run signoff/cpe_top.toml -j 6`` there.
The lane views are still those of :doc:`lane_signoff_3`, copied into the clone's build folder; the lane's run of record is now :doc:`lane_signoff_5`, whose ECO differs, so this run is not the top's run of record and wrote nothing to ``runs/signoff.csv``.
The lane's detailed route, ECO and sign-off of :doc:`lane_signoff_5` ran beside it on 8 threads.

Detailed route
==============

The top's detailed route met 30,323, 6,327, 5,402, 234, 21, 3, 3 and 0 violations after rounds 0 to 7, in 1 hour 6 minutes on 7 threads, and no net broke an antenna rule.
Rounds 0 and 1 took 21 and 22 minutes; the router's memory peaked at 20.1 GB.
It is the top's first detailed route on this RTL.

ECO
===

The top keeps its wires (``eco_reroute 0``): on its own extraction the ECO took 174 threshold swaps for setup, from -67.2 ps to -28.6 ps on 84 endpoints, and 155 hold swaps, after which 202 endpoints were still short of hold on its own timing; 29 slew misses were left, since the top mends no slew in its ECO.

Sign-off
========

``SIGNOFF FAIL cpe_top``: 17 checks pass, among them DRC (258 rules), power (33.64 mW at TT on the workload), gate-level simulation, equivalence, mutants, crossings, the cell count (45,075 of the top's own cells against 48,000) and the ``rtl`` check, whose rows in ``tb/pending`` were therefore removed; the outline (150,536 um2) meets its goal of 151,000 um2.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - What failed
   * - routing, lvs, parasitics
     - 442 of 68,671 signal nets open; the five that the report names are each an M1 pin at x 215.3 to 220.5 um that the net's wire does not reach (``net16801`` at ``place16790/A``, (218.19, 310.91) um); the same nets lack parasitics. At which stage the wires lost those pins was not found.
   * - slack
     - setup -3.7 ps at SS on 2 endpoints (``m_axi_wready`` to ``u_write_staging.free_row[5]``); func hold -460.3 ps at SS on 4 scan chain heads fed from ``scan_in`` (the cause of :doc:`lane_signoff_5`), 91 endpoints at FF; shift hold -86.4 ps at SS on 50 endpoints (``reg_wdata[9]`` into ``access_wdata[9]/D``); output hold -25.2 ps at SS on 85 of 529 transmit pins
   * - clocks
     - 147 of 11,476 clock pins over 60 ps of slew (195.0 ps at TT); core_clk port skew 374.4 ps at SS at ``gate_reset_n_q``, 211.7 ps after the pin against a mean of 586.2 ps
   * - electrical
     - 23 pins over the 320 ps slew limit at SS, worst ``block_clock_buffer_2/A`` at 539.9 ps, on a lane's clock feed
   * - ir
     - VSS drop 3.15% against 2% at ``output1283`` on the west edge; VDD 1.43%
   * - goals
     - line rate 1,819 bytes per 1,000 cycles against 2,000
   * - levels, record
     - the lane's GDS in the clone is that of :doc:`lane_signoff_3`, which no run of record judges now, and the run was not recorded

``tb/pending`` carries these figures for the top, with rows added for the opens and the VSS drop.

What is open
============

The top must be rebuilt on the lane views of :doc:`lane_signoff_5` (every stage, since the top's stages read the lane's Liberty) and judged with ``--record``.
The opens come first: their place (a band at x 215 to 221 um in the five named) points at one cause, to be found on this run's databases (``5_2_route.odb`` against ``6_final.odb``).
The func hold of the chain heads needs a hold repair in the state that the SDC leaves, before the shift paths are opened; the flow does not have one yet.
