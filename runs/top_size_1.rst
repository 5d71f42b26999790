======================================================
top_size_1: the top's own cells at synthesis, per unit
======================================================

The flow's synthesis of the top (``make -f flow/flow.mk LEVEL=cpe_top THREADS=2 synth``) was run on the frozen RTL of ``dc0cb00`` and again on commit ``51c610f``, and ``scripts/cell_table.py`` split each netlist by unit.
The RTL of ``dc0cb00`` gives 48,379 cells of the top's own, buffers and ties aside, which is the figure that the second sign-off run of the top counted (:doc:`top_signoff_2`) against the specification's 48,000.
We hold the top to 45,600 at synthesis, 5% under that bar, since more logic is still to come into the top.

Cause
=====

The tracker was 16,075 cells, a third of the top, and its entry table alone 8,594.
The table keeps a 20-bit tag, the operation, the faulting segment and a 5-bit successor link for each of its 32 entries, 928 flops in all, and every one of them loaded through an enable.
The kit has no flop with an enable, so synthesis gave each of these flops a multiplexer that feeds its own output back, plus the buffers that spread each entry's enable over its bits.
The map sequencer's 192-bit entry buffer, its map address and clear count, the fetch and drain fields and the slot address unit's sum and addend were built the same way.
The slot address unit also selected the class base through a 16-way priority multiplexer of 34 bits, about 850 cells on its own in a unit synthesis.

Fix
===

These registers now load on a gated clock of their own through ``cpe_gated_register``, as the allocator's and the register file's fields already did.
An entry's header fields share one gate that opens on the entry's arrival, its successor link another that opens when a younger operation on its tag is linked behind it.
The class base is selected by an AND-OR of one-hot selects.
Every register still loads the same value in the same cycle as before, so the tracker's pipeline, its ordering rules and the Murphi models are as before, and ``make model`` was not run again.
The allocation path is untouched.

The gate enables come from registers through a few levels of logic.
The longest is the tag compare into a successor gate: in a unit synthesis of the tracker timed alone in OpenSTA at SS, with ideal clocks and no wires, it arrives at 584.9 ps and meets the gate's setup with 564.6 ps to spare.
These are leaf gates, so their clock comes only a little ahead of their flops' clock, unlike the root gate whose enable misses in :doc:`top_signoff_2`.
The top gains 77 clock gates (310 in place of 233).

Results
=======

Cells of the top's own, buffers and ties aside, from ``scripts/cell_table.py`` on the two netlists.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - ``dc0cb00``
     - ``51c610f``
     - Change
     - Flops
   * - ``u_tracker``
     - 16,075
     - 12,854
     - -3,221
     - 2,193 / 2,180
   * - ``u_tracker.u_table``
     - 8,594
     - 6,350
     - -2,244
     - 1,212
   * - ``u_tracker.u_map``
     - 2,284
     - 1,705
     - -579
     - 337 / 324
   * - ``u_tracker.u_drain``
     - 1,484
     - 1,424
     - -60
     - 243
   * - ``u_tracker.u_slot_address``
     - 1,047
     - 754
     - -293
     - 66
   * - ``u_tracker.u_fetch``
     - 1,029
     - 932
     - -97
     - 178
   * - ``u_tracker.u_order``
     - 677
     - 666
     - -11
     - 126
   * - ``u_tracker.u_complete``
     - 467
     - 486
     - +19
     - 21
   * - ``u_tracker.u_descriptors``
     - 288
     - 249
     - -39
     - 3
   * - ``u_tracker`` (own)
     - 205
     - 288
     - +83
     - 7
   * - ``u_write_staging``
     - 8,874
     - 8,965
     - +91
     - 2,912
   * - ``u_allocator``
     - 7,655
     - 7,541
     - -114
     - 1,608
   * - ``u_read_return``
     - 5,355
     - 5,578
     - +223
     - 1,049
   * - ``u_registers``
     - 4,318
     - 4,420
     - +102
     - 1,718
   * - top module (own)
     - 3,012
     - 2,878
     - -134
     - 928
   * - ``u_axi_manager``
     - 2,223
     - 2,032
     - -191
     - 651
   * - others (``request_input``, register port, gates, synchronizers, muxes)
     - 867
     - 864
     - -3
     - 373
   * - total
     - 48,379
     - 45,132
     - -3,247
     - 11,432 / 11,419

Buffers fell from 2,114 to 1,738 beside these counts, and Yosys gives the standard cells 6,757 um2 in place of 7,029.
The units whose RTL did not change move by up to 223 cells, because ABC maps the flat netlist as a whole and the gates between units are placed by where they lead.
The map sequencer lost 13 flops because synthesis now keeps its state in 5 binary flops, where it had recoded it one-hot into 16.

Write staging and read return keep a 256-bit row register per lane, which are among their 2,912 and 1,049 flops.
They were left as they are, since those units are being changed for the line rate.

Checks
======

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``signoff run signoff/cpe_top.toml --only lock,design,bench`` at ``51c610f``
     - 14 of 14 bench items pass; 1,769 bytes per 1,000 cycles and 978 for incompressible pages, as at ``dc0cb00``
   * - ``tb/unit/cpe_tracker_tb.sv`` in Icarus, default seed and ``+seed=7``
     - pass, 6,132 and 5,922 checks, ending at the same time (47,213.5 and 46,951.5 ns) as on ``dc0cb00``
   * - ``tb/unit/cpe_allocator_tb.v`` in Icarus
     - pass, with its grant latency checks
   * - ``signoff run signoff/cpe_top.toml --only lock,design,bench,mutants,coverage`` at ``51c610f``
     - mutants 29 of 30 (1 proved equivalent) and 16 of 20, with the same five survivors that ``tb/pending`` lists; coverage 99.4% of lines and 99.0% of branches
   * - ``make four-state`` on the RTL of ``51c610f``
     - fails as before on ``tx_fwd_clk[7:0]`` alone (``tb/pending`` four_state), and no other control output is unknown

``scripts/cell_table.py`` was seen to stop with an error, and no table, on a missing netlist, a netlist cut short, a cell pin it does not know, an unreadable statement, and an RTL folder without ``cpe_top``.

Not run
=======

Sign-off's own size check needs the lane's Liberty views, which were not built for this run, so the figures above are the flow's synthesis as counted by the script, which gave sign-off's 48,379 on the old RTL.
Placement, clock trees, routing and timing of the top were not run on the new RTL, and the gates' enable timing above is an estimate from a unit synthesis with ideal clocks.
