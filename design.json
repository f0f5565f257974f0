{
  "top": "maracal_dbc",
  "files": [
    "rtl/dbc_pkg.sv",
    "rtl/dbc_sync.sv",
    "rtl/dbc_reset_sync.sv",
    "rtl/dbc_clock_gate.sv",
    "rtl/dbc_sram_1rw_128x64.sv",
    "rtl/dbc_sram_1rw_256x32.sv",
    "rtl/dbc_sram_1r1w_128x64.sv",
    "rtl/dbc_sram_1r1w_64x64.sv",
    "rtl/dbc_ingress.sv",
    "rtl/dbc_state_unit.sv",
    "rtl/dbc_window.sv",
    "rtl/dbc_payload.sv",
    "rtl/dbc_distributor.sv",
    "rtl/dbc_port_queue.sv",
    "rtl/dbc_retire.sv",
    "rtl/dbc_regs.sv",
    "rtl/maracal_dbc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "maracal_dbc_tb",
    "files": ["model/dbc_ref_model.sv", "tb/maracal_dbc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload +seed=1", "+test=merges,order,age_boundary +seed=2", "+test=flush +seed=4", "+test=backpressure,ready_recovery,credit_recovery,queue_room +seed=5", "+test=errors,registers +seed=6", "+test=resources,resource_blocked +seed=7", "+test=resets_core,resets_cfg +seed=9", "+test=random +seed=11", "+test=random,idle_timer,sustained,close_latency +seed=12", "+test=sustained_open,resource_joins +seed=13", "+test=aged_states +seed=14", "+test=mixed +seed=15"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dbc_ref_model.sv",
  "macros": ["fakeram7_128x64", "fakeram7_256x32", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/maracal_dbc_func.sdc"]},
  "goal": {"figure": "bench_cmd_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
