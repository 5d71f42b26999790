==========================================================
top_size_2: the top's own cells after the half-row staging
==========================================================

The flow's synthesis of the top (``make -f flow/flow.mk LEVEL=cpe_top THREADS=2 synth``) was run on commit ``8ca6d8b`` and again on ``294ebe4``, and ``scripts/cell_table.py`` split each netlist by unit.
The staging's half-row writes for the line rate (``4a71205``) had taken the top from 45,132 cells (:doc:`top_size_1`) to 46,994, buffers and ties aside, against the 45,600 that we hold the top to at synthesis.
The RTL of ``294ebe4`` gives 45,075.

Cause
=====

The kit's flops have an inverted output only, so every register costs an inverter on one side unless the logic next to it takes either polarity.
A count of the inverters in the netlist of ``8ca6d8b`` by what drives them found 512 on the lanes' ``cz_data`` inputs, one per bit of each lane, ahead of its four word slots, which held their words inverted like every ``cpe_gated_register``.
Another 256 stood behind the AXI read data register, whose true value only the read-return macros need.

The allocator compared every class's bump pointer with its SLOT_COUNT in every cycle, sixteen 20-bit less-than compares.
In a unit synthesis of the allocator (Yosys and ABC as in the flow, unit alone) the compares cut to one bit made the unit 1,226 cells smaller.
The register file selected SLOT_COUNT of the addressed class for a read, which the allocator already selects for FREE_COUNT one cycle before.
The read return took the picked lane's row and pair flags through binary-indexed multiplexers, and worked out the row count of the arriving record for all eight lanes, where only the arriving lane's is used.

Fix
===

The staging ring now holds its words inverted.
The slots keep the words as they come, the half select takes the slots' inverted outputs, and a word past a segment's end is written as ones.
The AXI manager keeps its beat register inverted as before, so it takes the macro's output as it is, and flat synthesis removes the two inversions that meet at ``wbeat_data``.
The read-return ring holds the read beats inverted in the same way, and its word select gives the true word back to the lanes.
The contents of both rings never leave the top except through these paths.

The allocator has one compare for all classes.
It looks at the class picked in the cycle before: the class that took a bump slot, else the lowest class whose SLOT_COUNT was written and is not compared yet.
A bump reaches its class's flag two cycles on, as before, by the time the class's head can be popped and wanted again.
The register file reports each SLOT_COUNT write on a new port, ``slot_count_written``, and reads SLOT_COUNT back from the allocator's registered copy on another, ``view_slot_count``.
``cpe_top`` gains the two wires and their four connections.
The read return now picks the lane's figures through AND-ORs of the one-hot picks and of the arrival decode, and has one row count for the arriving record.

Three more changes were synthesized and dropped, because they did not pay: the half select as separate even and odd words (95 more cells in the staging), the tracker's tags held in their true form (277 more in the tracker), and the tracker's status on gated clocks (119 fewer in all, with 32 more clock gates).

Results
=======

Cells of the top's own, buffers and ties aside, from ``scripts/cell_table.py`` on the two netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - ``8ca6d8b``
     - ``294ebe4``
     - Change
     - Flops
   * - ``u_tracker``
     - 12,816
     - 12,707
     - -109
     - 2,176
   * - ``u_write_staging``
     - 10,860
     - 10,099
     - -761
     - 2,951
   * - ``u_write_staging.lane_registers``
     - 2,994
     - 2,474
     - -520
     - 2,352
   * - ``u_write_staging.u_bank_0`` and ``u_bank_1`` (half selects)
     - 3,805
     - 3,542
     - -263
     - 2
   * - ``u_allocator``
     - 7,592
     - 7,266
     - -326
     - 1,608 / 1,640
   * - ``u_read_return``
     - 5,518
     - 5,020
     - -498
     - 1,039
   * - ``u_read_return.u_bank_0`` and ``u_bank_1`` (ring inputs)
     - 373
     - 72
     - -301
     - 0
   * - ``u_registers``
     - 4,381
     - 4,131
     - -250
     - 1,718
   * - ``u_registers.u_read_data``
     - 1,896
     - 1,670
     - -226
     - 32
   * - top module (own)
     - 2,928
     - 2,920
     - -8
     - 929
   * - ``u_axi_manager``
     - 2,055
     - 2,087
     - +32
     - 650
   * - others (``request_input``, register port, gates, synchronizers, muxes)
     - 844
     - 845
     - +1
     - 372
   * - total
     - 46,994
     - 45,075
     - -1,919
     - 11,443 / 11,475

Buffers went from 2,063 to 2,057, and Yosys gives the top's cells 6,874.7 um2 in place of 6,984.5.
The allocator gains 32 flops, the pending rechecks and the registered compare select.
The tracker and the AXI manager, whose RTL did not change, move by -109 and +32 cells, since ABC maps the flat netlist as a whole.
The inverters behind the read data register are counted with the read-return macros' inputs, which is why those rows fall most.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``signoff run signoff/cpe_top.toml --only lock,design,bench`` at ``8ca6d8b`` and at ``294ebe4``
     - 14 of 14 bench items pass at both; 1,852 bytes per 1,000 cycles in the workload run and 1,015 for incompressible pages at both
   * - ``signoff run signoff/cpe_top.toml --only lock,design,bench,mutants,coverage`` at ``294ebe4``
     - mutants 27 of 30 (1 proved equivalent) and 14 of 20, against bars of 85% and 70%, with the nine survivors that ``tb/pending`` lists (survivor 12 now at line 540 of the staging); coverage 99.5% of lines and 99.0% of branches
   * - unit benches in Icarus: write staging, read return, AXI manager, tracker
     - pass, with the same cycle counts and end times as on ``8ca6d8b`` (19,535 and 23,159 cycles for staging and read return; the tracker's 6,132 checks end at 47,213.5 ns)
   * - ``tb/unit/cpe_allocator_tb.v``
     - passes; it now reports its two counts through ``slot_count_written`` after reset, and gains a SLOT_COUNT change after traffic (class 6 grows by one slot, is exhausted again, stays so when its count is set below BUMP, and grows again)
   * - ``tb/unit/cpe_registers_tb.sv``
     - passes; it now checks that a count changes only after its report or a reset, that no report comes while ENABLE is 1, and that every class's write was reported
   * - ``make four-state`` at ``294ebe4``
     - passes on the RTL

The new bench checks were seen to fail: the register bench on a report that never comes, on one that ignores ENABLE and on one missing for class 8, and the allocator bench on a compare of ``!=`` in place of ``<`` and on rechecks that ignore the writes.
The tracker's pipeline and ordering rules did not change, so ``make model`` was not run.

Not run
=======

Sign-off's own size check needs the lane's Liberty views, which were not built for this run, so the figures are the flow's synthesis as counted by the script.
Placement, clock trees, routing and timing of the top were not run on the new RTL.
The allocator's single compare sits behind a 16-way select of two 20-bit fields.
In a unit synthesis of the allocator timed alone in OpenSTA at SS, with ideal clocks and no wires, it reaches the flags 589.5 ps after the compare select's clock, 652.8 ps inside the period, and the worst path into the flags is the reset copy ``clearing`` at 817.1 ps, which now resets them.
These are estimates for a unit alone, and the register file's SLOT_COUNT read, which now starts at the allocator's register and passes one field select in place of the 16-way class select, was not timed.
