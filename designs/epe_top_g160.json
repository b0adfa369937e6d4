{
  "top": "epe_top",
  "files": [
    "rtl/epe_clock_gate.v",
    "rtl/epe_sram_desc.v",
    "rtl/epe_sram_shape.v",
    "rtl/epe_edge_extract.v",
    "rtl/epe_desc_fetch.v",
    "rtl/epe_timing_unit.v",
    "rtl/epe_shape_fetch.v",
    "rtl/epe_scatter_merge.v",
    "rtl/epe_channel.v",
    "rtl/epe_cfg_decode.v",
    "rtl/epe_run_ctrl.v",
    "rtl/epe_bus_pipe.v",
    "rtl/epe_top.v"
  ],
  "inc": ["rtl"],
  "clocks": [{"port": "clk", "period_ns": 6.25, "target_ns": 6.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "epe_tb",
    "files": ["model/epe_model.sv", "tb/epe_tb.sv"],
    "inc": ["tb", "model"],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=tables +seed=2", "+test=restart +seed=3", "+test=run_end +seed=4", "+test=streams +seed=5", "+test=edges +seed=6", "+test=errors +seed=7", "+test=reset +seed=8", "+test=random +seed=9", "+test=random +seed=10", "+test=short +seed=11"]
  },
  "spec": "doc/specification.rst",
  "model": "model/epe_model.sv",
  "macros": ["epe_channel", "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.tcl", "sdc": ["constraints/epe_top_g160.func.sdc"]},
  "goal": {"figure": "bench_samples_per_clock", "claimed": 16},
  "lineage": {"kind": "own", "documents": []}
}
