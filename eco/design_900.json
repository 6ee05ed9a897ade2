{
  "top": "mcs_top",
  "files": [
    "build/eco2/rtl/mcs_pkg.sv",
    "build/eco2/rtl/mcs_ahb_regs.sv",
    "build/eco2/rtl/mcs_center_merge.sv",
    "build/eco2/rtl/mcs_clamp.sv",
    "build/eco2/rtl/mcs_clamp_enable.sv",
    "build/eco2/rtl/mcs_clock_gate.sv",
    "build/eco2/rtl/mcs_control.sv",
    "build/eco2/rtl/mcs_grant_decode.sv",
    "build/eco2/rtl/mcs_link_ingress.sv",
    "build/eco2/rtl/mcs_lane.sv",
    "build/eco2/rtl/mcs_loop_port.sv",
    "build/eco2/rtl/mcs_pair_merge.sv",
    "build/eco2/rtl/mcs_reset_sync.sv",
    "build/eco2/rtl/mcs_select.sv",
    "build/eco2/rtl/mcs_tree_node.sv",
    "build/eco2/rtl/mcs_tile_tree.sv",
    "build/eco2/rtl/mcs_weight_unit.sv",
    "build/eco2/rtl/mcs_tile.sv",
    "build/eco2/rtl/mcs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco2/tb/mcs_model_pkg.sv",
      "build/eco2/tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "plusargs": [
      "+test=workload +drop +period_ns=1.111",
      "+test=sw_off +drop +period_ns=1.111",
      "+test=random +seed=1 +period_ns=1.111",
      "+test=random +seed=2 +drop +period_ns=1.111",
      "+test=random +seed=3 +drop +period_ns=1.111",
      "+test=fair +seed=4 +period_ns=1.111",
      "+test=resets +seed=5 +drop +period_ns=1.111",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +period_ns=1.111",
      "+test=resets +seed=10 +verilator+rand+reset+2 +verilator+seed+7 +drop +period_ns=1.111",
      "+test=clamp +seed=7 +drop +period_ns=1.111",
      "+test=clamp +seed=9 +period_ns=1.111",
      "+test=regs +seed=8 +drop +period_ns=1.111"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/tb/mcs_model_pkg.sv",
  "macros": [
    "mcs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/common.tcl",
    "sdc": [
      "constraints/mcs_top_func_900.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
