{
  "top": "epe_channel",
  "files": ["build/eco/src/rtl/epe_clock_gate.v", "build/eco/src/rtl/epe_sram_desc.v", "build/eco/src/rtl/epe_sram_shape.v", "build/eco/src/rtl/epe_edge_extract.v", "build/eco/src/rtl/epe_desc_fetch.v", "build/eco/src/rtl/epe_timing_unit.v", "build/eco/src/rtl/epe_shape_fetch.v", "build/eco/src/rtl/epe_scatter_merge.v", "build/eco/src/rtl/epe_channel.v"],
  "inc": ["build/eco/src/rtl"],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "epe_tb",
    "files": ["build/eco/src/rtl/epe_cfg_decode.v", "build/eco/src/rtl/epe_run_ctrl.v", "build/eco/src/rtl/epe_bus_pipe.v", "build/eco/src/rtl/epe_top.v", "build/eco/src/model/epe_model.sv", "build/eco/src/tb/epe_tb.sv"],
    "inc": ["build/eco/src/tb", "build/eco/src/model", "build/eco/src/rtl"],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_ch0",
    "plusargs": ["+test=workload +seed=1", "+test=tables +seed=2", "+test=restart +seed=3", "+test=run_end +seed=4", "+test=streams +seed=5", "+test=edges +seed=6", "+test=errors +seed=7", "+test=reset +seed=8", "+test=random +seed=9", "+test=random +seed=10", "+test=short +seed=11"]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/epe_model.sv",
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/channel/config.tcl", "sdc": ["constraints/epe_channel_g160.func.sdc"]},
  "goal": {"figure": "bench_samples_per_clock", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
