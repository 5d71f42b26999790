=====================================================================
top_route_7: the top's lost ECO wires, and a rebuild on the new views
=====================================================================

Two things ran on the top of the current RTL: a trial in a scratch folder, to find where the 442 open nets of :doc:`top_signoff_3` come from, and a rebuild by make on the lane views of :doc:`lane_signoff_6` with the flow of ``2ace38a``.
Neither is a sign-off run of record, and nothing from them is in ``runs/signoff.csv``.

The trial
=========

The trial top read timing views of the lane's tree-stage database of :doc:`lane_signoff_6` (``views.tcl`` with ``VIEWS_FROM=4_cts``), so that it could start before the lane was routed, and ran ``make -f flow/flow.mk LEVEL=cpe_top BUILD=<scratch> THREADS=6 route`` with the flow files as they stood at ``f2a751a`` (``flow/common.tcl``, ``flow/cts_blocks.tcl`` and ``flow/cpe_top.tcl`` of ``433da98``).
Its tree stage added 8,931 hold buffers in the func-state pass (4,863 endpoints, worst -448.7 ps at ``read_data[130]/SI``, a chain head) and 186 in the pass with the shift paths open; its detailed route went from 29,801 violations to none.

Sign-off's ``routing`` check alone (``signoff run`` of a copy of ``signoff/cpe_top.toml`` that names the trial's files, ``--only routing``) passed on the trial's ``5_2_route.odb``.
The trial's ECO, fill and final stages, run by hand with ``flow/eco.tcl`` as it stood before ``2ace38a``, gave a ``6_final.odb`` on which the same check failed with 93 of 67,585 signal nets open, each named at an M1 pin that the net's wire does not reach, as in :doc:`top_signoff_3` (for example ``net16731`` at ``place16733/A``, (220.3, 341.1) um).
Counted by a script over the databases, ``5_2_route.odb`` had no signal net of two or more pins without a wire, and the ECO's ``5_3_eco.odb`` had 93, the same count; so the ECO's session, which for a level that keeps its wires takes threshold swaps in the router's incremental mode and writes the database itself, left those nets with no wire at all.
Which step of that session takes them up was not found: on the lane's routed database, 60 threshold swaps by ``replace_cell`` in the incremental mode, without a repair, left every wire in place.

With ``2ace38a`` the top's ECO writes its swaps to a file and applies them to the routed database in a session of its own (``flow/eco_apply.tcl``), as the lane's ECO does.
On the trial's ``5_2_route.odb`` it applied 377 swaps and left no net without its wires, and after fill and final the ``routing`` check passed (6 of 6).

A run of ``--only slack,clocks,electrical`` on that database (trial views and the flow of ``433da98`` up to the ECO, so not the flow of ``2ace38a``) ended:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Figure
   * - setup, func, SS
     - -38.1 ps on 1 endpoint, ``u_lane_7/cz_valid`` into the root gate enable ``staging_gate_enable_q``
   * - output hold, func, SS
     - -35.1 ps on 150 of 529 transmit pins, worst ``u_lane_0/tx_last`` to ``tx_last[0]``
   * - hold, func
     - -14.1 ps at TT and -50.3 ps at FF on scan chain heads fed from ``scan_in`` (96 endpoints at FF); SS met.
       The global-route stage's func-state pass had stopped at -16.6 ps (RSZ-0064, unable to repair every check within its margin), and the top's ECO repairs no hold with buffers.
   * - hold, shift
     - -36.0 ps at SS, ``reg_wdata[13]`` into ``access_wdata[13]/D``, and 379 endpoints at FF; the trial's flow did not yet give the functional ports scan_clk's delays in shift (``acbe474``)
   * - electrical slew
     - 11 pins over 320 ps at SS, worst ``place15105/A`` at 368.8 ps
   * - clocks
     - clock slew 147.5 ps at TT at ``u_tracker.u_map.entry_word[0].u_word.stored_n[34]/CLK``, 138 of 11,476 clock pins over 60 ps; port skew 408.4 ps at SS at ``gate_reset_n_q``, which the trial's tree script (before ``d923996``) still clocked at the root

The rebuild
===========

``make -f flow/flow.mk LEVEL=cpe_top THREADS=8 global_route`` and then ``THREADS=14 gds`` began at 06:12 UTC on the lane views of :doc:`lane_signoff_6`, with the flow of ``acbe474`` and, from the ECO on, ``2ace38a``.

* The tree stage, with ``gate_reset_n_q`` off the root's branch and the scan_clk tree's branches repeated (``d923996``): 2 root gates with their 2 enable flops; the lane's insertion, measured on its final database, 334.1 ps at SS (277.4 to 379.4 ps) and 204.8 ps at FF; the top's 11,366 registers and memories 186.9 to 664.2 ps after the pin at SS, mean 600.1 ps, against the lanes' register mean of 591.0 ps; the scan_clk tree to the lanes has 11 branch buffers and 3 repeaters from the port.
  Hold: 7,498 buffers in the func-state pass (4,286 endpoints, worst -427.7 ps at ``read_data[144]/SI``) and 1,220 in the shift pass, where the functional ports now take scan_clk's delays (377 endpoints, worst -95.2 ps at ``access_wdata[8]/D``); 69,770 cells after the stage.
* Global route: no overflow after repair; 73,172 cells.
* Detailed route: 30,189, 6,472, 5,742, 245, 21 and 0 violations after rounds 0 to 5, on 14 threads, from 07:26 to about 08:03 UTC.
* ECO (wires kept): 352 threshold swaps, written from the repair session and applied in a session of their own; its own timing read hold at -12.2 ps with the shift paths open and left 35 slew misses, which the top's ECO does not mend. A count over ``5_3_eco.odb`` found no signal net without its wires.
* Fill, final and the GDS followed; make ended at 08:11 UTC without an error. Sign-off's ``routing`` check alone (``--only routing -j 8``) then found no open net and failed only because the ``tb/pending`` row for the opens had nothing under it; that row is removed. The rows for LVS and parasitics, which named the same opens, stay until a whole run judges them. No sign-off ran on the rebuild, since the clock check alone took 38 minutes on the trial and the time left was shorter.

What is open
============

The top has not been signed off on this RTL with the views of :doc:`lane_signoff_6`.
The trial points at what the next run must show: the ECO's swaps no longer cost wires; setup at the root gate enables fed from the lanes' pins, the scan chain heads' func hold at TT and FF, which the top's ECO cannot mend without hold buffers, the transmit pins' output hold, and the slew pins remain to be judged on the rebuild.
