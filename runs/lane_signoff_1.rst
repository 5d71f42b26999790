============================================
lane_signoff_1: the routed lane's sign-off
============================================

The lane of :doc:`lane_route_5` was taken through the ECO, fill, extraction, GDS and its three timing views, and ``signoff run signoff/cpe_lane.toml -j 12 --record`` judged it.
The flow scripts are those of commit ``f1c8ddc`` and the RTL that of ``dc0cb00``; the bench, the mutants and the pending list are those of ``bff803d``.
The run took 22 minutes.

The final stage was run by hand with the make file's commands, because a later edit of ``flow/floorplan.tcl`` (``bff803d``, the top's macro column only) changed the floorplan stage's checksum and make would have rebuilt the lane from its floorplan.
The same stage at that commit renamed one net, ``launch_clock_feed``, whose name the clock tree stage had also given to its buffer, since Yosys cannot read a netlist where a net and a cell share a name.
The first sign-off run on the database before that rename stopped its netlist checks on it.

Verdict
=======

``SIGNOFF FAIL``: 24 checks passed, slack and electrical failed, and lock, frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge (no ``../shared/lock`` beside this build, no frozen view, no antenna rules in the kit, no hardened block, no bounded goal, no fault, and a first record).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -6.4 ps at SS on 3 of 11,517 endpoints; every other mode and corner met, hold +0.98 ps worst (shift, FF)
   * - electrical
     - 166 pins over the 320 ps slew limit at SS (52 at FF, 50 at TT), worst 496.4 ps at ``_46542_/B``; one pin over its capacitance limit at FF (23.56 against 23.04 fF)
   * - clocks
     - passed; core_clk at the registers 386 ps after the pin at SS on average, 269 ps of skew, port skew 30.9 ps, clock slew 48.1 ps at TT
   * - drc, lvs, routing
     - passed; 258 rules, 0 shorts, 0 opens of 37,458 signal nets
   * - equiv, gatesim, structure, crossings, rtl
     - passed; 5,095 registers and 1,444 memory inputs proved equal to the synthesized netlist, and every bench run passes on the gate netlist from four starting states
   * - mutants
     - passed; 27 of 30 and 18 of 20
   * - coverage
     - passed; 98.9% of lines and 99.0% of branches
   * - power, ir
     - passed; 49.2 mW on the workload at TT, 39.6 mW of it in the memories, and 0.31% of drop on VDD (both estimates, since the memories' power is only what their Liberty states)

The setup misses are the history compare paths again::

    setup/func/SS: -0.006405 ns, u_compressor.u_history.g_macro[0].u_words.u_macro/rdata_out[37]
        to u_compressor.u_matcher.select_open[1]$_DFF_P_/D; 3 of 11517 endpoints miss

The ECO's threshold swaps had met them by +0.1 ps on the detailed route, and its full reroute after the 219 hold buffers moved them back.
The slew misses are what ``repair_design`` would have fixed, had it not stopped on the routed database (``RSZ-0074``).

Transmit and receive pins
=========================

With one corner loaded, the transmit pins met their window at every corner, with 20.7 ps of hold and 56.6 ps of setup margin at SS (``output_hold`` at ``tx_data[14]``, ``output_setup`` at ``tx_data[12]``).
The first sign-off run had missed output hold by 87.3 ps.

Open
====

Both misses stand in ``tb/pending``.
The next ECO round is threshold swaps on the final database, which keep every wire, and sizing of the slew nets' drivers, which needs one more reroute.
The project's own target scripts were not run on this data, since the top has no routed database yet.
