{
  "top": "whirligig",
  "files": [
    "build/rtl_1200/secded_pkg.sv",
    "build/rtl_1200/lane_repair_pkg.sv",
    "build/rtl_1200/whirligig.sv",
    "build/rtl_1200/ahb_slave.sv",
    "build/rtl_1200/register_bridge.sv",
    "build/rtl_1200/control_registers.sv",
    "build/rtl_1200/event_unit.sv",
    "build/rtl_1200/log_writer.sv",
    "build/rtl_1200/counter_engine.sv",
    "build/rtl_1200/counter_ram.sv",
    "build/rtl_1200/log_ram.sv",
    "build/rtl_1200/repair_queue.sv",
    "build/rtl_1200/irq_output.sv",
    "build/rtl_1200/drop_counter.sv",
    "build/rtl_1200/channel.sv",
    "build/rtl_1200/write_buffer.sv",
    "build/rtl_1200/secded_encoder.sv",
    "build/rtl_1200/transmit_lanes.sv",
    "build/rtl_1200/clock_forward.sv",
    "build/rtl_1200/receive_fifo.sv",
    "build/rtl_1200/receive_reader.sv",
    "build/rtl_1200/receive_decode.sv",
    "build/rtl_1200/receive_event.sv",
    "build/rtl_1200/receive_control.sv",
    "build/rtl_1200/reset_synchronizer.sv",
    "build/rtl_1200/synchronizer.sv",
    "build/rtl_1200/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "tsv_rx_strb[0]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[1]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[2]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[3]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[4]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[5]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[6]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[7]", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "whirligig_tb",
    "files": ["model/whirligig_model_pkg.sv", "tb/whirligig_tb.sv"],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=1",
      "+test=training +seed=1",
      "+test=strobes +seed=1",
      "+test=strobes +seed=2",
      "+test=txpause +seed=1",
      "+test=resets +seed=1",
      "+test=storm +seed=1",
      "+test=queue +seed=1",
      "+test=leak +seed=1",
      "+test=txfault +seed=1",
      "+test=ahb +seed=1 +write_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/whirligig_model_pkg.sv",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "channel"],
  "platform": "asap7",
  "flow": {"config": "flow/grade_1200/whirligig_settings.tcl", "sdc": ["constraints/grade_1200/whirligig_func.sdc"]},
  "goal": {"figure": "bench_link_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
