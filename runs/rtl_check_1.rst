=================================================
rtl_check_1: the top's netlist against its RTL
=================================================

The ``rtl`` check of :doc:`top_signoff_2` was the first to end at the top, and it failed: 1 of 629 outputs, 3,230 of 10,942 registers and 96 of 1,757 macro inputs of the final netlist did not match the RTL.
The same run proved the final netlist equal to the synthesised one, so we traced the difference between the RTL and synthesis, on the synthesised netlist alone.

How it was run
==============

The check compares the netlist that signoff writes from ``files.odb`` with the design's Verilog.
To judge the synthesised netlist, we ran ``make -f flow/flow.mk LEVEL=cpe_top THREADS=2 synth``, linked ``1_synth.v`` in OpenROAD with the flow's LEF files and wrote it to a database, and ran ``signoff run --only rtl,size -j 2`` with a copy of ``signoff/cpe_top.toml`` whose ``files.odb`` named that database.
The build folder held no views of the lane, so its LEF and Liberty for these runs were written from the lane's floorplan (``write_abstract_lef``, and ``write_timing_model`` without parasitics).
The check treats the lane as a macro and compares only its input pins, so neither view changes what it proves.

The first run, at ``6df7b3b``, gave figures close to those on the final netlist::

    fail outputs: 1 of 629 outputs differ from the RTL: m_axi_awid[5]
    fail registers: 3149 of 10941 registers' next states differ from the RTL: lane_data_n[120], ...
    fail macros: 96 of 1757 macro inputs differ from the RTL: u_read_return.u_bank_1.u_macro/addr_in[1], ...
    note: 602 registers of the RTL have no partner: u_read_return.record_complete[7][0], ...
    note: 500 registers of the final netlist have no partner: _80932_, _80933_, lane_data_n[0], ...

Causes
======

Three things in synthesis and one in the RTL account for every point in ``points.txt``.

The write staging and read return keep their per-lane state in register arrays (``in_slot``, ``held``, ``fill_row``, ``issue_index``, ``credits`` and 20 more).
``read_slang`` took all 25 as memories, and ``memory_map`` turned them back into flops under names that do not follow the RTL's (the 2-bit, 8-entry ``in_slot`` came back as ``in_slot[0][0]`` to ``in_slot[1][7]``).
The check found no partner for most of them, and every register whose next state reads one could not be matched either, such as the 1,820 bits of the staging's word slots.

Synthesis recoded seven state registers one-hot, among them the staging's ``drain_done_lane`` and the read return's ``bank_0_lane`` and ``bank_1_lane``.
The recoded registers match the RTL's only in reachable states.
The 192 ``lane_data_n`` bits that differed are the words of lanes 0, 2 and 4, which the read return selects by ``bank_0_lane`` and ``bank_1_lane``.

``m_axi_awid[5]`` comes from bit 41 of ``u_axi_manager.u_aw``, a register with no reset that is only ever loaded with 0.
Synthesis ties the output low, while the RTL holds the register's unset start value until the first write.

Fixes
=====

``flow/synth.tcl`` gives ``read_slang`` the option ``--no-implicit-memories`` and runs ``synth -nofsm``, so that arrays stay registers under their RTL names and state machines keep their encoding.
In ``rtl/cpe_axi_manager.v``, bit 5 of the write ID is assigned 0 and bit 5 of the read ID 1, and the address registers hold 41 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 20 12 18

   * - Synthesised netlist
     - Outputs differing
     - Macro inputs differing
     - Registers
     - Cells
     - Result
   * - ``6df7b3b``, flow settings as they were
     - 1 of 629
     - 96 of 1,757
     - 3,149 of 10,941 differ, 602 and 500 without partner
     - 48,379
     - failed, 604 s
   * - ``6df7b3b``, new settings
     - 1 of 629
     - 0
     - 1 of 11,507 undecided (``u_tracker.hand_status[1]``), 1 without partner (``u_aw.stored_n[41]``)
     - 48,417
     - failed, 532 s
   * - ``a3fa9bc``, new settings
     - 0
     - 0
     - all proved but 1 of 36,808 compare points, which rests on 20,000 random cycles (``u_tracker.hand_status[1]``)
     - 48,195
     - passed, 234 s

Cells are the size check's count, buffers and ties aside, against 48,000.

The RTL's ``lane_data_n`` holds the data toward the lanes inverted, so that the lane pins take the flops' inverted outputs without an inverter each.
We also tried it as a plain register of the true values: the check passed as well, and synthesis gave 49,140 cells, 945 more than with the inverted register.
Since the check does not need it, ``lane_data_n`` stays as it was.

Not checked
===========

The final netlist was not rebuilt, so the check has not been run after scan insertion, the clock tree and the repairs; ``tb/pending`` keeps its row until a rebuilt top passes.
Gate-level simulation passed on the top's new synthesised netlist (``signoff run --only gatesim`` with the same copy of the configuration, 16 of 16 items, every bench run from three random starts and from all ones), which also starts the new gate enable flops from unknown values; the equivalence check was not run, and neither was gate-level simulation of the lane's netlist.
The lane's synthesis changes with the same settings.
On the lane's synthesised netlist at ``cb74068``, judged the same way with a copy of ``signoff/cpe_lane.toml``, the check passed in 150 s, with 1 of 17,001 compare points (``u_link_tx.page_final_status[3]``) resting on 20,000 random cycles, and synthesis gave 32,896 cells in all.
