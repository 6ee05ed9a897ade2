{
  "top": "mcs_top",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_ahb_regs.sv",
    "rtl/mcs_center_merge.sv",
    "rtl/mcs_clamp.sv",
    "rtl/mcs_clamp_enable.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_control.sv",
    "rtl/mcs_grant_decode.sv",
    "rtl/mcs_link_ingress.sv",
    "rtl/mcs_lane.sv",
    "rtl/mcs_loop_port.sv",
    "rtl/mcs_pair_merge.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_select.sv",
    "rtl/mcs_tree_node.sv",
    "rtl/mcs_tile_tree.sv",
    "rtl/mcs_weight_unit.sv",
    "rtl/mcs_tile.sv",
    "rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mcs_tb",
    "files": [
      "tb/mcs_model_pkg.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload +drop",
      "+test=sw_off +drop",
      "+test=random +seed=1",
      "+test=random +seed=2 +drop",
      "+test=random +seed=3 +drop",
      "+test=fair +seed=4",
      "+test=resets +seed=5 +drop",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+7 +drop",
      "+test=clamp +seed=7 +drop",
      "+test=clamp +seed=9",
      "+test=regs +seed=8 +drop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcs_model_pkg.sv",
  "macros": ["mcs_tile"],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/common.tcl",
    "sdc": [
      "constraints/mcs_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
