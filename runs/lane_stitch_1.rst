=============================================
lane_stitch_1: the lane's scan chains
=============================================

The lane's chains are stitched after placement by ``flow/stitch.tcl``, which reads the legalised database of ``flow/place.tcl`` (``3_1_place.odb``) and writes ``3_place.odb`` and ``3_place.v``.
The run used the placed lane of commit ``a8ab4fc`` (the last ``lane_place_3`` run, +38.5 ps at SS), copied to ``3_1_place.odb``, on 4 threads.

How the chains are built
========================

Each scan flop is assigned to the clock mux that its clock pin leads back to, through clock gates and buffers.
The core_clk mux has 4,366 scan flops, one of them on the falling edge (``u_link_tx.u_output_stage.u_clock_fall``), and the rx_fwd_clk mux 574.
Every chain gets 1,235 flops.
The rising-edge core flops are cut into four bands by height, and each band is walked as a serpentine of six strips, starting and ending at the east edge, where ``scan_in`` and ``scan_out`` are.
The falling-edge flop heads chain 0, since a falling-edge stage behind a rising one would take the same cycle's bit.
Chain 3 takes the north band, which holds the receive logic: its core part is walked in five strips, so that it ends in the west, and a lock-up latch (DLLx1, transparent while its clock is low, on the last core flop's clock net) leads into the 574 receive flops, which follow in nearest-neighbour order.
No chain may end on a synchronizer's first stage (``*_sync.stage_1*``); the stage would have been moved one place up the chain, which was not needed in this run.
Each ``scan_in`` and ``scan_out`` gets a BUFx4 beside its pin, and ``scan_out``'s tie cell from the RTL is removed.
``repair_design`` then buffered the three long nets (10 buffers), and the stage's usual checks ran with the chains counted as stitched.

In func the SI pins are timed like any other data pin, so hold repair after the tree also covers the shift paths inside one root.
Setup from ``scan_in`` and every path to ``scan_out`` are false in func (``constraints/cpe_lane.sdc``), because only shift reads the chains; the first run without that exception read -2,674 ps at ``scan_in[0]`` into the falling-edge flop, against core_clk.
A first version that made ``scan_in`` fully false left four SI pins unconstrained, which the stage's ``check_setup`` stopped on, so the hold check from ``scan_in`` stays.

Results
=======

::

    scan: chain 0: scan_in[0] to scan_out[0], 1235 flops, ends on dz_data_q\[44\]$_DFF_P_
    scan: chain 1: scan_in[1] to scan_out[1], 1235 flops, ends on cz_data\[10\]$_DFF_P_
    scan: chain 2: scan_in[2] to scan_out[2], 1235 flops, ends on cz_data\[33\]$_DFF_P_
    scan: chain 3: scan_in[3] to scan_out[3], 1235 flops, ends on u_link_rx.credit_count\[2\]$_SDFFE_PN0P_
    setup_wns_ps       38.1
    hold_wns_ps        -7.8
    cells              36210
    utilization_pct    53.4

.. list-table::
   :header-rows: 1

   * - Figure
     - before stitching
     - after
   * - setup WNS (SS, ideal clocks)
     - +38.5 ps
     - +38.1 ps
   * - hold WNS
     - -8.4 ps
     - -7.8 ps
   * - cells
     - 36,195
     - 36,210
   * - legalised HPWL
     - 195,467 um
     - 195,469 um

The scan shift simulation (``scripts/scan_shift.py`` on ``3_place.v``) passed::

    chain scan_in[0] -> scan_out[0]: 1235 flops (1 on the falling edge, 0 latches), 1235 cycles, inverting, ok
    chain scan_in[1] -> scan_out[1]: 1235 flops, 1235 cycles, inverting, ok
    chain scan_in[2] -> scan_out[2]: 1235 flops, 1235 cycles, inverting, ok
    chain scan_in[3] -> scan_out[3]: 1235 flops (0 on the falling edge, 1 latches), 1235 cycles, inverting, ok
    PASS scan-shift: 4 chains, 4940 flops, 1299 cycles shifted without a wrong bit

The floorplan check now traces every chain from ``scan_out`` back to its ``scan_in`` and passes::

    PASS scan: 4940 scan flops, all on scan_en; 4 chains, 1235, 1235, 1235, 1235 flops

On a copy of the database with chain 3's lock-up latch removed and its two ends joined, the same item fails::

    FAIL scan: scan_out[3]: slot_tag\[66\]$_DFFE_PP_ on u_core_clock_mux.u_mux shifts into a flop on u_rx_clock_mux.u_mux without a lock-up latch

The CI path ran again on the final scripts with the 20 um pair gaps (commit ``4528e88``): ``make -f flow/flow.mk LEVEL=cpe_lane place`` from synthesis took 598 s on 4 threads beside a global route, and the floorplan check passed all seven items, with the four chains again at 1,235 flops each.
The scan shift simulation passed on that netlist too, with the same four lines.

Not checked here: shift timing in the shift mode (the flow times func only), and whether sign-off's crossing check accepts the one func path from a core flop through the lock-up latch into the receive flop's SI.
The simulation has no delays, so it shows the order and the inversion of each chain, not the lock-up latch's hold margin.
