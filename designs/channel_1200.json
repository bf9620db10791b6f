{
  "top": "channel",
  "files": [
    "rtl/secded_pkg.sv",
    "rtl/lane_repair_pkg.sv",
    "rtl/channel.sv",
    "rtl/write_buffer.sv",
    "rtl/secded_encoder.sv",
    "rtl/transmit_lanes.sv",
    "rtl/clock_forward.sv",
    "rtl/receive_fifo.sv",
    "rtl/receive_reader.sv",
    "rtl/receive_decode.sv",
    "rtl/receive_event.sv",
    "rtl/receive_control.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[0]", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "tsv_rx_strb[1]", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "whirligig_tb",
    "files": [
      "rtl/whirligig.sv",
      "rtl/ahb_slave.sv",
      "rtl/register_bridge.sv",
      "rtl/control_registers.sv",
      "rtl/event_unit.sv",
      "rtl/log_writer.sv",
      "rtl/counter_engine.sv",
      "rtl/counter_ram.sv",
      "rtl/log_ram.sv",
      "rtl/repair_queue.sv",
      "rtl/irq_output.sv",
      "rtl/drop_counter.sv",
      "model/whirligig_model_pkg.sv",
      "tb/whirligig_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_channel_0",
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
      "+test=ahb +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/whirligig_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/grade_1200/channel_settings.tcl", "sdc": ["constraints/grade_1200/channel_func.sdc"]},
  "goal": {"figure": "bench_link_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
