{
  "top": "cpe_lane",
  "files": [
    "rtl/cpe_clock_mux.v",
    "rtl/cpe_reset_sync.v",
    "rtl/cpe_clock_gate.v",
    "rtl/cpe_sync.v",
    "rtl/cpe_async_fifo.v",
    "rtl/cpe_link_rx.v",
    "rtl/cpe_cmd_parser.v",
    "rtl/cpe_regfile_64x64.v",
    "rtl/cpe_history_window.v",
    "rtl/cpe_lz_hash.v",
    "rtl/cpe_regfile_128x64.v",
    "rtl/cpe_lz_heads.v",
    "rtl/cpe_lz_arbiter.v",
    "rtl/cpe_lz_compare.v",
    "rtl/cpe_gated_register.v",
    "rtl/cpe_lz_select.v",
    "rtl/cpe_lz_matcher.v",
    "rtl/cpe_token_packer.v",
    "rtl/cpe_token_buffer.v",
    "rtl/cpe_compressor.v",
    "rtl/cpe_dz_input.v",
    "rtl/cpe_dz_token.v",
    "rtl/cpe_dz_window.v",
    "rtl/cpe_dz_sender.v",
    "rtl/cpe_decompressor.v",
    "rtl/cpe_tx_output_bit.v",
    "rtl/cpe_tx_output_stage.v",
    "rtl/cpe_link_tx.v",
    "rtl/cpe_lane.v"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rx_fwd_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cpe_tb",
    "files": [
      "rtl/cpe_tracker_order.v",
      "rtl/cpe_tracker_table.v",
      "rtl/cpe_ram_256x64.v",
      "rtl/cpe_descriptors.v",
      "rtl/cpe_slot_address.v",
      "rtl/cpe_tracker_map.v",
      "rtl/cpe_tracker_fetch.v",
      "rtl/cpe_tracker_drain.v",
      "rtl/cpe_tracker_complete.v",
      "rtl/cpe_tracker.v",
      "rtl/cpe_round_robin.v",
      "rtl/cpe_allocator.v",
      "rtl/cpe_ram_256x128.v",
      "rtl/cpe_write_staging.v",
      "rtl/cpe_read_return.v",
      "rtl/cpe_axi_manager.v",
      "rtl/cpe_reg_port.v",
      "rtl/cpe_registers.v",
      "rtl/cpe_top.v",
      "tb/cpe_tb_common.sv",
      "tb/cpe_tb_far_end.sv",
      "tb/cpe_tb_memory.sv",
      "tb/cpe_tb_register_host.sv",
      "tb/cpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=workload",
      "+test=incompressible",
      "+test=ordering",
      "+test=errors",
      "+test=resets",
      "+test=registers",
      "+test=link",
      "+test=stress +seed=1",
      "+test=readback",
      "+test=stop"
    ]
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/cpe_lane.func.sdc"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "goal": null,
  "inc": [],
  "spec": "doc/interface.rst",
  "model": "model/cpe_model/compress.py",
  "platform": "asap7",
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
