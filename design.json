{
  "top": "wenc",
  "files": [
    "rtl/wenc_pkg.sv",
    "rtl/wenc.sv",
    "rtl/wenc_clocking.sv",
    "rtl/wenc_clock_gate.sv",
    "rtl/wenc_clock_divider.sv",
    "rtl/wenc_clock_mux.sv",
    "rtl/wenc_input_coder.sv",
    "rtl/wenc_parity_engine.sv",
    "rtl/wenc_gen_memory.sv",
    "rtl/wenc_parity_coder.sv",
    "rtl/wenc_interleaver.sv",
    "rtl/wenc_frame_memory.sv",
    "rtl/wenc_track_mapper.sv",
    "rtl/wenc_control.sv",
    "rtl/wenc_event_hold.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "s_axil_aresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "wenc_tb",
    "files": [
      "tb/wenc_axil_master.sv",
      "tb/wenc_stream_source.sv",
      "tb/wenc_stream_sink.sv",
      "tb/wenc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=registers",
      "+test=generator",
      "+test=length",
      "+test=dataset",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=power_on"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wenc_model.py",
  "macros": ["fakeram7_64x256", "fakeram7_256x34"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/wenc_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_codeword", "claimed": 896},
  "lineage": {"kind": "own", "documents": []}
}
