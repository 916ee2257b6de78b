{
  "top": "becrux_rvb",
  "files": [
    "rtl/rvb_clock_gate.sv",
    "rtl/rvb_reset_sync.sv",
    "rtl/rvb_sram_2048x39.sv",
    "rtl/rvb_sram_256x128.sv",
    "rtl/rvb_sram_256x64.sv",
    "rtl/rvb_sync.sv",
    "rtl/rvb_address_unit.sv",
    "rtl/rvb_async_fifo.sv",
    "rtl/rvb_axi_master.sv",
    "rtl/rvb_context_file.sv",
    "rtl/rvb_crossbar.sv",
    "rtl/rvb_datapath.sv",
    "rtl/rvb_delay_memory.sv",
    "rtl/rvb_dm_bank.sv",
    "rtl/rvb_dp_booth_rows.sv",
    "rtl/rvb_dp_csa_tree.sv",
    "rtl/rvb_frame_counter.sv",
    "rtl/rvb_gather.sv",
    "rtl/rvb_global_regs.sv",
    "rtl/rvb_input_regs.sv",
    "rtl/rvb_lane_regs.sv",
    "rtl/rvb_lfo_unit.sv",
    "rtl/rvb_line_engine.sv",
    "rtl/rvb_output_fifo.sv",
    "rtl/rvb_reg_core.sv",
    "rtl/rvb_reg_port.sv",
    "rtl/rvb_secded_decode.sv",
    "rtl/rvb_secded_encode.sv",
    "rtl/rvb_seq_field.sv",
    "rtl/rvb_sequencer.sv",
    "rtl/rvb_stream_in.sv",
    "rtl/rvb_stream_out.sv",
    "rtl/rvb_stream_table.sv",
    "rtl/rvb_write_buffer.sv",
    "rtl/rvb_lane.sv",
    "rtl/rvb_line_cache.sv",
    "rtl/becrux_rvb.sv"
  ],
  "inc": [],
  "defines": {
    "BECRUX_RVB_LANES": 4
  },
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.868,
      "target_ns": 0.868
    },
    {
      "port": "clk_axi",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_becrux_rvb",
    "files": [
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=wb_depth+wb_burst",
      "+test=datapath",
      "+test=inputs",
      "+test=streams",
      "+test=stream_taps",
      "+test=read_error_beats+delay_writes",
      "+test=external_pairs+fill_end_writes",
      "+test=reset_alone",
      "+test=reset_cycles",
      "+test=reset_random +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=frame_align"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rvb_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "fakeram_256x128",
    "rvb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/becrux_rvb4.mk",
    "sdc": [
      "constraints/becrux_rvb4_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_slots_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
