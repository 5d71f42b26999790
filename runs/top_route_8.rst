==================================================================
top_route_8: the top of the mended RTL on tree-stage lane views
==================================================================

The RTL of ``700ef17`` mends four defects of the top and the lane (the abort of a malformed EVICT before its fourth request, no segment reads after a failed one, no header taken after ``lane_enable`` falls, and a register read across a core reset), so both levels had to be laid out again.
To start the top before the lane was routed, its timing views were written from the lane's tree-stage database of :doc:`lane_route_7` (``flow/views.tcl`` with ``VIEWS_FROM=4_cts``, one corner and mode a session) into a scratch folder, and the top ran ``make -f flow/flow.mk LEVEL=cpe_top BUILD=<scratch> THREADS=7 route`` with the flow of ``f4eca10``.
The run was stopped in its detailed route, because the top could not reach a sign-off run in the time left and the lane's ECO needed the cores.
Nothing from it is in ``runs/signoff.csv``, and the top's picture and last sign-off records are still those of :doc:`top_route_7` and :doc:`top_signoff_3`.

How far it went
===============

* Tree stage: the lanes' insertion read from the views was 331.2 ps on average at SS (284.2 to 381.4) and 203.9 ps at FF, so the top's registers were balanced to 583.9 ps at SS.
  The func-state hold pass found 4,141 endpoints and added 8,227 buffers, and the pass with the shift paths open found 359 and added 1,333; the stage ended with 71,747 cells.
* Global route: no overflow.
  Setup repair took 265 endpoints from -205.8 ps to +0.4 ps on the stage's own estimate, worst ``u_write_staging.free_row[47]`` at the start and ``staging_gate_enable_q`` (a root gate's enable) after it.
  The func-state hold pass found 1,749 endpoints and stopped at -100.8 ps at ``u_lane_2/scan_in[2]`` after 133 buffers (RSZ-0064, unable to repair every check within its margin); the shift pass found 1,952 and ended at +5.0 ps with 33 buffers.
  The stage ended with 78,688 cells at 86.1% utilization.
* Detailed route: stopped in its first pass, at 14,932 violations.

What it shows
=============

The chain heads that a lane's ``scan_in`` pins feed from the top still cannot be repaired at the global-route stage in the func SDC's state (-100.8 ps here, -16.6 ps in :doc:`top_route_7`), and the top's ECO adds no hold buffer, so func hold at those heads stays open at the top until one of the two stages can.
The tree-stage views also stand in for the routed lane's, which the trap list of sign-off's help warns against: their clock latency differs from the routed lane's, and a top balanced to them can miss hold on the final views.
A top run of record needs the routed lane's final views and a whole sign-off run.

A trial of the func SDC of ``f419a9d``
======================================

``f419a9d`` kept the func hold check of ``scan_in`` against core_clk's mean arrival at the registers and gave its crossing from scan_clk no hold check, since scan_clk reaches no register in func and its delays then count from its ideal source, about 600 ps ahead of the chain heads.
An OpenSTA session on this run's global-route database, with placement parasitics and the SDC of that commit, read the worst ``scan_in`` hold path at +364.3 ps.
The global-route stage was then run again by hand on this run's tree-stage database (built with the earlier SDC), with ``flow/global_route.tcl`` of ``f419a9d`` on 7 threads:

* Setup repair as before: 265 endpoints from -205.8 ps to +0.4 ps on the stage's estimate.
* The func-state hold pass found 1,725 endpoints (1,749 before), worst -113.5 ps at ``u_write_staging.draining[3]/SI``, and stopped at -29.9 ps at ``u_lane_2/dz_data[60]``, a lane input, after 133 buffers (RSZ-0064), where it had stopped at -100.8 ps at ``u_lane_2/scan_in[2]``.
* The stage then stopped where it opens the shift paths: ``flow/common.tcl`` sets ``scan_in``'s delays to scan_clk's mean arrival with a reference pin, and OpenSTA cannot replace an input delay that already has one (sign-off's ``sdc.tcl`` stops there: "scan_in[35] already has an input delay with a reference pin").

The SDC change was taken back in the next commit, before any stage of record read it.
Keeping it needs the flow's shift-path opening to leave ``scan_in`` alone in func, a change to ``flow/common.tcl``, which every stage of both levels reads.
