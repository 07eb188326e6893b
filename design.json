{
  "top": "dill_det",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/sync_bus.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cm_ram.sv",
    "rtl/llr_ram.sv",
    "rtl/alpha_ram.sv",
    "rtl/sample_fifo.sv",
    "rtl/control.sv",
    "rtl/metric_unit.sv",
    "rtl/stream_buffer.sv",
    "rtl/metric_port.sv",
    "rtl/window_walker.sv",
    "rtl/window_fetch.sv",
    "rtl/forward_fetch.sv",
    "rtl/llr_window_fetch.sv",
    "rtl/llr_port.sv",
    "rtl/forward_acs.sv",
    "rtl/backward_acs.sv",
    "rtl/forward_recursion.sv",
    "rtl/training_recursion.sv",
    "rtl/backward_recursion.sv",
    "rtl/extrinsic_unit.sv",
    "rtl/engine.sv",
    "rtl/pass_sequencer.sv",
    "rtl/llr_exchange.sv",
    "rtl/dill_det.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "sample_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "sample_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dill_det_tb",
    "files": ["tb/decoder_model.sv", "tb/dill_det_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=windows", "+test=channels", "+test=fifo",
                 "+test=sample_reset", "+test=core_reset", "+test=random +seed=7", "+test=resets",
                 "+test=backpressure", "+test=drop", "+test=config", "+test=order"]
  },
  "spec": "doc/specification.rst",
  "model": "model/dill_det_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/dill_det/setup.tcl", "sdc": ["constraints/dill_det_func.sdc", "constraints/dill_det_crossings.sdc"]},
  "goal": {"figure": "bench_throughput_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
