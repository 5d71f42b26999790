==============================================================
handoff_1: hand-off target, view checks and per-lane table
==============================================================

This run tried the new hand-off scripts (``make handoff``, ``make view-check``, ``make lane-table`` and the per-lane output of ``clock-targets`` and ``idle-power``) at commits ``77c9c7e`` to ``14da330``.
No routed database of either level was on the build machine, so nothing here ran on final data.
We used the lane's placed database (``3_place.odb`` of a lane flow on the main line) and a placement of the top made from it in this build (``make -f flow/flow.mk LEVEL=cpe_top place``, setup +23.5 ps and hold -23.3 ps at placement, 61,744 cells), with views of both levels written from those databases (``VIEWS_FROM=3_place``).

Shift views
===========

``flow/views.tcl`` now writes a view for each mode and corner.
The first shift view of the lane gave ``tx_fwd_clk`` an arc from itself::

    pin("tx_fwd_clk") {
        related_pin : "tx_fwd_clk";
        timing_type : rising_edge;
        ...
          values("-4820.90674,-4816.57227,-4809.39160,-4797.09

The lane's shift constraints define the forwarded clock on that port, which the functional constraints already leave out of views.
With the same guard in shift, the arc runs from ``scan_clk`` (216.9 ps at the smallest load at SS), as the functional one runs from ``core_clk``.
The top's constraints got the same guards, and its drivers are left out of its views as the lane's are.
All six views of the lane and the four of the top at SS and FF were written without an error.

Hand-off target
===============

``make handoff RUN=runs/top_signoff_2.rst`` stops before writing anything::

    FAIL handoff: 14 files missing: build/flow/cpe_lane/6_final.odb, build/flow/cpe_top/6_final.odb,
    build/signoff/cpe_lane/report.json, build/signoff/cpe_top/report.json, build/flow/cpe_lane/6_final.gds, ...

The copy and the manifest were only tried in a scratch clone whose sources were stand-in text files: 32 files and ``MANIFEST`` were written, and the script also stopped there on a missing run record, a database newer than its sign-off report and a partial sign-off run.
The committed ``doc/handoff_manifest.rst`` therefore lists the files and their generators without sizes or checksums.

View check
==========

Three runs of ``scripts/view_check.tcl`` with ``STAGE=place``:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Views
     - Design
     - Result
   * - the flow's placed views of both levels
     - lane and top placed, no parasitics
     - 84 misses, differences of up to several hundred ps
   * - the lane's views written without wires
     - lane placed, top synthesized
     - lane kinder by up to 21.3 ps of setup and 5.8 ps of hold
   * - the top's views written without wires
     - top placed, with the lane's placed views
     - top kinder by up to 93.6 ps of hold and 23.8 ps of setup

The first run says nothing of the views.
They carry the wires that ``estimate_parasitics -placement`` gives, while OpenSTA has no wires for the placed netlists, so every view reads slower than its design (the top's view kinder in hold by 385.1 ps at ``m_axi_rready``, the lane's views harsher in setup by up to 260.6 ps at ``core_rst_n``).
For the other two, views were written in a scratch session with the same constraints and no parasitics, and their clock tree paths removed as ``flow/views.tcl`` does before the tree.

Against flat timing, the lane's views are kinder in hold by at most 5 ps everywhere but at ``tx`` (5.8 ps at ``tx_data[12]``), and kinder in setup at these classes::

    core      8     8   10.1 u_lane_0/core_rst_n
    lane      8     8   21.3 u_lane_0/lane_enable
    rsp      56    48   18.2 u_lane_0/rsp_slot[1]
    dz      648   584    7.1 u_lane_0/dz_error

A view's setup constraint is one value, measured with an ideal input transition.
The top's synthesized netlist drives ``lane_enable`` from an ``INVx1`` with a fanout of 8, a slew of 63.9 ps, and the lane's input buffer then takes 39.2 ps, about 21 ps more than the view allows for.

The top's view against its own timing is kinder in hold at the AXI outputs, by 93.6 ps at ``m_axi_wvalid`` at SS and 53.9 ps at FF.
A view keeps one clock-to-output delay for each edge, the longest path's, so the shortest path goes unseen::

    own timing, min    114.6 ^ m_axi_wvalid (out)      slack 106.6
    view, min          208.2 v u_view/m_axi_wvalid     slack 200.2
    view, max          242.1 ^ u_view/m_axi_wvalid     slack 344.9

Two unread inputs, ``reg_addr[1:0]``, have a slack of -8,000 ps in the top's own session and none in the view; this was not traced.

``make view-check-fault`` lowers the SS setup constraints of the lane's ``dz_`` pins by 100 ps, and the check fails on them, as it must::

    FAIL view-check cpe_lane func SS setup dz: the view is kinder by 107.1 ps at u_lane_0/dz_error (margin 5.0 ps)
    PASS view-check-fault: the check fails on its bad input

Both findings stand in ``tb/pending`` as ``view_check``.
The check has these known weaknesses.
Port delays count from the clock's port on both sides, since a view has no registers for a mean arrival, so a figure is a difference between view and design and not a budget.
Flat timing has no wire beyond a lane's pin (``flat_timing`` in ``tb/pending``), so a lane view may be kinder than the real design by that wire without the check seeing it.
The top's own timing takes the lane's functional views in shift too, as its views are written, and the TT views are not compared.

Per-lane figures
================

``make clock-targets STAGE=place`` printed the new rows for every lane at both corners, for example::

    | lane at SS | core_clk insertion ps | core_clk skew ps | rx_fwd_clk insertion ps | capture spread ps | transmit spread ps |
    | 0 | 1114.0 to 7645.2 | 6531.2 | 85.1 | 0.0 | 27.4 |

Before the tree, the clock nets are unbuffered and the lanes read alike, so these figures are not the targets' measure.
``make idle-power STAGE=place`` on the same placed netlists, with the workload's activity, kept its totals and check and added each lane's standard cells (the lane's instance less its ten memories)::

    | idle | 44910 to 47470 | 5.609 | 12.002 | 100.0% |
    | full load | 18940 to 39420 | 39.027 | 75.492 | 100.0% |
    | lane | idle mW | full load mW | idle share |
    | 0 | 0.592 | 4.547 | 13.03% |
    | 2 | 0.593 | 4.240 | 13.98% |
    PASS idle-power: idle standard-cell power 5.609 mW is 14.37% of full load 39.027 mW (at most 15.0%) (placed netlists, no parasitics)

Every lane draws 0.592 to 0.593 mW idle and 4.240 to 4.587 mW at full load, 12.92% to 13.98% of it.
``make lane-table STAGE=place`` then wrote the table of the eight lanes from these reports, and ``make lane-table-fault`` fails on a report that leaves out lane 5, as it must.

Not run
=======

Nothing ran on final data: the hand-off itself, the views from ``6_final``, the view check, clock-targets and idle-power with their per-lane figures, the per-lane table from them, and ``make handoff``'s copy of real files.
The placed top of this run is not the top of ``runs/top_signoff_2.rst``, so its figures stand beside that run's only as a trial of the scripts.
