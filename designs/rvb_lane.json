{
  "top": "rvb_lane",
  "files": [
    "rtl/rvb_clock_gate.sv",
    "rtl/rvb_sram_2048x39.sv",
    "rtl/rvb_sram_256x64.sv",
    "rtl/rvb_address_unit.sv",
    "rtl/rvb_context_file.sv",
    "rtl/rvb_datapath.sv",
    "rtl/rvb_delay_memory.sv",
    "rtl/rvb_dm_bank.sv",
    "rtl/rvb_dp_booth_rows.sv",
    "rtl/rvb_dp_csa_tree.sv",
    "rtl/rvb_input_regs.sv",
    "rtl/rvb_lane_regs.sv",
    "rtl/rvb_lfo_unit.sv",
    "rtl/rvb_output_fifo.sv",
    "rtl/rvb_secded_decode.sv",
    "rtl/rvb_secded_encode.sv",
    "rtl/rvb_seq_field.sv",
    "rtl/rvb_sequencer.sv",
    "rtl/rvb_write_buffer.sv",
    "rtl/rvb_lane.sv"
  ],
  "inc": [],
  "defines": {
    "BECRUX_RVB_LANES": 4
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.868,
      "target_ns": 0.868
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tb_rvb_lane",
    "files": [
      "tb/bench_pkg.sv",
      "tb/tb_lane_model.sv",
      "tb/lane/tb_lane_pkg.sv",
      "tb/lane/tb_lane_frame.sv",
      "tb/lane/tb_lane_bus.sv",
      "tb/lane/tb_lane_input.sv",
      "tb/lane/tb_lane_output.sv",
      "tb/lane/tb_lane_crossbar.sv",
      "tb/lane/tb_lane_tests.sv",
      "tb/lane/tb_rvb_lane.sv"
    ],
    "inc": [],
    "data": [],
    "defines": {
      "BECRUX_RVB_LANES": 4
    },
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=contexts",
      "+test=taps",
      "+test=allpass",
      "+test=secded",
      "+test=external",
      "+test=streams",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rvb_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_lane_slots_per_frame",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
