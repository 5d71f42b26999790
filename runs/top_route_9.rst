=====================================================================
top_route_9: the top of the current RTL on the routed lane's views
=====================================================================

The top of the RTL of ``ebe82e3`` was run by make in the main build folder on the lane's final views of :doc:`lane_signoff_7` (``cpe_lane.lef`` and the six Liberty views, one corner and mode a session).
Its tree stage stopped twice before it ran through, each time on a copy of a clock gate that came out of the tree builder; ``flow/cts.tcl`` was mended twice (``e27ce6e`` and ``4c68092``).
The run of this record is ``make -f flow/flow.mk LEVEL=cpe_top THREADS=12 global_route`` with the flow of ``4c68092`` (``45ddac0`` changes a comment only).
It is not a sign-off run, and nothing from it is in ``runs/signoff.csv``.

The tree stage's two stops
==========================

* With the flow of ``952fdc8`` (12 threads), synthesis, floorplan, taps, grid, scan and placement ran, and the tree stage stopped in the step that hangs each memory's clock pin on a buffer of its own beside the nearest leaf of its registers ("invalid command name NULL").
  The nearest leaf of ``u_write_staging.u_bank_0`` was ``clonenet_1_staging_clk``, driven by ``clone_1_u_staging_clock_gate.u_icg``, a copy of the staging root gate that appears during the tree stage (the placed database has no such cell); the step took the leaf's driver for a buffer and asked it for an input pin ``A``.
  ``e27ce6e`` feeds a memory's buffer only from a leaf that a buffer drives.
* With that (10 threads), the stage stopped in its func-state hold repair at the buffer limit (RSZ-0060): 12,561 hold buffers took the worst hold from -859.9 ps to -659.7 ps.
  Before repair the setup slack was -739.0 ps, and the tree's report put ``drain_done_lane[0]`` 1,131.2 ps after the clock edge at SS against about 600 ps for the other registers.
  A database written before the repair showed why: the clone drove 542 registers on one net with no tree, with a slew of 1.3 ns and 496 ps of delay in the gate at SS; the builder builds trees for the nets named to it, and the clone's net, which did not exist when the list was made, was not among them. Which step makes the clone was not found.
  A second call of the builder on that net stopped (CTS-0065, a characterization table out of range).
  ``4c68092`` gives any clock gate net that has more than 64 sinks after the builder a two-level tree of its own: the sinks are halved along the longer side of their box down to at most 24, each group gets a ``BUFx8`` at its centre, and those buffers are grouped by 8 under ``BUFx12`` branches.
  On the top it found the one net and added 32 leaf and 4 branch buffers.
* Each change to ``flow/cts.tcl`` was checked on the lane: its tree stage, run again by hand on its placed database of record at 8 threads, wrote a ``4_cts.odb`` byte for byte the one of record, so the lane's later stages stand, and the lane's checksum list for the stage was brought up to date without a rebuild.

Tree stage
==========

The same stage ran in a scratch folder on 4 threads and in the run of record on 12, and the two ``4_cts.odb`` are the same byte for byte.

* The lane views put the lanes' registers 331.8 ps after their clock pin on average at SS (284.9 to 382.0 ps), so the top's registers were balanced to 587.8 ps at SS.
* After the tree the 11,391 registers and memories of the top are clocked 179.9 to 640.5 ps after the edge at SS (mean 594.1 ps) and 116.7 to 413.0 ps at FF (mean 365.1 ps); core_clk's setup skew in the tree's report is 489.8 ps, between the root gates' enable flops, which the plan clocks at the root, and the latest registers.
* Setup repair left -13.1 ps at ``staging_gate_enable_q``, a root gate's enable.
* The func-state hold pass found its worst at -459.3 ps (``u_reg_port.u_request_sync.stage_1/SI``, a chain head) and ended at +5.0 ps with 7,479 buffers; the pass with the shift paths open went from -108.5 ps to +5.0 ps with 1,250.
* The stage ended with 71,076 cells at 85.6% utilization.

Global route
============

The stage took about 1 hour 16 minutes on 12 threads.

* Global route: no overflow (24.5% of the resources used), 3 minutes 24 seconds.
* Setup repair took 176 endpoints from -237.4 ps (``u_write_staging.free_row[41]``) to +0.2 ps on the stage's own estimate.
* The func-state hold pass found 1,516 endpoints, worst -137.1 ps at ``u_axi_manager.w_data_n[107]/SI``, and stopped at -56.5 ps at ``u_axi_manager.w_data_n[214]/SI`` after 20 buffers and about 50 minutes (RSZ-0064, unable to repair every check within its margin); the chain heads fed from ``scan_in`` are not its worst here, as they were at -100.8 ps in :doc:`top_route_8`.
* The pass with the shift paths open found 1,679 endpoints, worst -105.6 ps in ``u_registers.class_fields[9]``, and stopped at -34.4 ps at ``u_lane_3/dz_data[21]``, a lane input, after 2 buffers (RSZ-0064).
* After legalisation and the incremental route: no congested g-cell, 75,492 cells, 86.0% utilization; the stage's closing figures, read with both corners and the transmit pins loaded, are -318.8 ps of setup and -327.8 ps of hold, against -292.2 and -295.8 ps at the end of the tree stage.

Why the two hold passes stopped after so few buffers was not traced; the paths were not read.

What is left
============

Detailed route, the ECO, fill, final, GDS and a whole sign-off run.
make continues from this global route while the lane's views and the flow files stay as they are.
The func hold misses at the AXI write data chain links and the shift hold at the lane inputs go into detailed routing as they stand, and the top's ECO, which keeps its wires, adds no hold buffer.
