{
  "top": "eq_group",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/sc_input_stage.sv",
    "rtl/sc_fir.sv",
    "rtl/sc_cma_error.sv",
    "rtl/sc_pilot_track.sv",
    "rtl/sc_corr_engine.sv",
    "rtl/sc_ls_reciprocal.sv",
    "rtl/sc_ls_lane.sv",
    "rtl/sc_ls_solver.sv",
    "rtl/sc_tap_blind_update.sv",
    "rtl/sc_tap_control.sv",
    "rtl/sc_regs.sv",
    "rtl/sc_sram_window.sv",
    "rtl/sc_sram_corr.sv",
    "rtl/sc_sram_taps.sv",
    "rtl/subcarrier_eq.sv",
    "rtl/reset_bypass.sv",
    "rtl/grp_reset.sv",
    "rtl/grp_reg_port_host.sv",
    "rtl/grp_reg_port_core.sv",
    "rtl/grp_cfg_bus.sv",
    "rtl/grp_regs.sv",
    "rtl/grp_bist_ctrl.sv",
    "rtl/grp_pilot_timing.sv",
    "rtl/grp_sample_fanout.sv",
    "rtl/grp_symbol_gather.sv",
    "rtl/eq_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_reg",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eq_group_tb",
    "files": [
      "tb/eq_group_tb_pkg.sv",
      "tb/eq_group_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=datapath",
      "+test=bist+bist_traffic+bist_status",
      "+test=resets",
      "+test=taps",
      "+test=pilot_faults",
      "+test=converge_bpsk",
      "+test=converge_qpsk",
      "+test=blind",
      "+test=orthogonal",
      "+test=error_peak+lock_lost"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eqmodel/__init__.py",
  "macros": [
    "subcarrier_eq",
    "fakeram7_128x64",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/eq_group.sdc"
    ]
  },
  "goal": {
    "figure": "group_gbaud",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Blind Equalizer for Coherent DP-BPSK Transmission Systems: Theory and Experiment"
    ]
  }
}
