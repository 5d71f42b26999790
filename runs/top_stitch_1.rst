===================================
top_stitch_1: the top's scan chains
===================================

``flow/stitch.tcl`` stitched the top's four chains into the placement of :doc:`top_place_3`.
The chains use ``scan_in[35:32]`` and ``scan_out[35:32]`` (``scan_first_port`` in ``flow/cpe_top.tcl``), while bits 31 to 0 pass each lane's own chains through its ports.
The top's band is tall and narrow, so each chain's quarter of it is walked in 48 strips about 2.5 um high instead of the lane's six.

The top has two clock roots.
The 11,313 flops behind ``u_core_clock_mux`` form the main domain, and the 115 behind ``u_reg_clock_mux`` close chain 35 behind a lock-up latch.
33 of those (``reg_ack`` and ``reg_rdata``) take the falling edge of reg_clk, and the script used to stop on a falling-edge flop outside the main domain.
They now end their domain's segment, after its rising-edge flops, because right behind the lock-up latch they would sample just as it opens.
A lane run of the new script in a separate build folder, on the lane's placed database of 21:48, gave a netlist identical to the one from the previous script.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Last flop
   * - 32
     - ``scan_in[32]``, ``scan_out[32]``
     - 2,857
     - ``read_data[25]``
   * - 33
     - ``scan_in[33]``, ``scan_out[33]``
     - 2,857
     - ``u_allocator.u_engine_words.stored_n[16]``
   * - 34
     - ``scan_in[34]``, ``scan_out[34]``
     - 2,857
     - ``u_axi_manager.w_data_n[187]``
   * - 35
     - ``scan_in[35]``, ``scan_out[35]``
     - 2,857, one lock-up latch
     - ``reg_rdata[20]``

No chain ends on a synchronizer's first stage.

Timing
======

The first stitched run showed -2,396 ps of setup at SS, from core_clk flops to ``scan_out[35:32]``, whose output delay counts against scan_clk.
The top's func constraints lacked the lane's two scan exceptions.
``constraints/cpe_top.sdc`` now bounds paths from ``scan_in`` at one scan_clk period and leaves ``scan_out`` untimed in func, as the lane does.
With them, stitching costs the placement little:

.. list-table::
   :header-rows: 1

   * - Figure
     - placed
     - stitched
   * - setup WNS / TNS (SS)
     - +1.3 ps / 0
     - -2.6 ps / -4.1 ps
   * - hold WNS (SS and FF)
     - -12.2 ps
     - -10.6 ps
   * - cells
     - 59,725
     - 59,778

Checks
======

``make scan-shift STAGE=place TOP_NETLIST=build/topflow/cpe_top/3_place.v`` traced all 36 chains of the top through the lanes' stitched netlist (``build/flow/cpe_lane/3_place.v``) and shifted 2,921 cycles through them in Verilator without a wrong bit.
The top's chains have 2,857 stages each and invert, and chain 35 is one cycle shorter than its length, since its first falling-edge flop follows a rising-edge one.

The stitch stage itself failed its timing check: the 32 lane scan outputs are unconstrained endpoints at the top, because the lanes' views have no arc to ``scan_out``.
The lane's func constraints leave ``scan_out`` untimed, so a view written from them will not have one either.
The later stages were run on the database that the stage kept (``3_place.failed.odb``).

``scripts/check_floorplan.tcl`` traces ``scan_out[0]`` to ``scan_out[3]`` on every level, which at the top are lane 0's chains, so its scan item fails there until it starts at ``scan_first_port``.
A copy of the script that does so passed all seven items on this database: four chains of 2,857 flops, all 11,428 scan flops on them.
