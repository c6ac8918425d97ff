{
  "top": "lugger_wdp",
  "files": [
    "rtl/wdp_sync.sv",
    "rtl/wdp_reset_sync.sv",
    "rtl/wdp_clock_gate.sv",
    "rtl/wdp_clock_mux.sv",
    "rtl/wdp_clock_controller.sv",
    "rtl/wdp_sram_64x256.sv",
    "rtl/wdp_sram_64x28.sv",
    "rtl/wdp_secded_encoder.sv",
    "rtl/wdp_ingress.sv",
    "rtl/wdp_meta_queue.sv",
    "rtl/wdp_cmd_ingress.sv",
    "rtl/wdp_packer.sv",
    "rtl/wdp_cdc_fifo.sv",
    "rtl/wdp_write_sequencer.sv",
    "rtl/wdp_issue_control.sv",
    "rtl/wdp_register_port.sv",
    "rtl/lugger_wdp.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",  "period_ns": 1.0,    "target_ns": 1.0},
    {"port": "dfi_clk",   "period_ns": 0.9375, "target_ns": 0.9375},
    {"port": "cfg_clk",   "period_ns": 5.0,    "target_ns": 5.0},
    {"port": "shift_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "dfi_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lugger_wdp_tb",
    "files": ["model/wdp_reference_model.sv", "tb/lugger_wdp_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets,reset_gate +seed=2",
      "+test=reset_min +seed=3",
      "+test=mode +seed=4",
      "+test=errors +seed=5",
      "+test=conflicts +seed=6",
      "+test=wrlat +seed=7",
      "+test=registers +seed=8",
      "+test=random +seed=10",
      "+test=test_mode,dfi_clock +seed=11",
      "+test=crossing_dfi_core,crossing_overlap,crossing_core_dfi,cut_bursts +seed=14",
      "+test=restart_apply,restart_status,restart_load,copy_core_stopped +seed=17"
    ],
    "defines": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/wdp_reference_model.sv",
  "macros": ["fakeram7_64x256", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
