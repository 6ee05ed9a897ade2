{
  "top": "mcs_tile",
  "files": [
    "build/tile_trial/rtl/mcs_pkg.sv",
    "build/tile_trial/rtl/mcs_clock_gate.sv",
    "build/tile_trial/rtl/mcs_grant_decode.sv",
    "build/tile_trial/rtl/mcs_link_ingress.sv",
    "build/tile_trial/rtl/mcs_lane.sv",
    "build/tile_trial/rtl/mcs_loop_port.sv",
    "build/tile_trial/rtl/mcs_tree_node.sv",
    "build/tile_trial/rtl/mcs_tile_tree.sv",
    "build/tile_trial/rtl/mcs_weight_unit.sv",
    "build/tile_trial/rtl/mcs_tile.sv"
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
    "sync": true
  },
  "bench": {
    "top": "mcs_tb",
    "files": [
      "build/tile_trial/rtl/mcs_ahb_regs.sv",
      "build/tile_trial/rtl/mcs_center_merge.sv",
      "build/tile_trial/rtl/mcs_clamp.sv",
      "build/tile_trial/rtl/mcs_clamp_enable.sv",
      "build/tile_trial/rtl/mcs_control.sv",
      "build/tile_trial/rtl/mcs_pair_merge.sv",
      "build/tile_trial/rtl/mcs_reset_sync.sv",
      "build/tile_trial/rtl/mcs_select.sv",
      "build/tile_trial/rtl/mcs_top.sv",
      "tb/mcs_model_pkg.sv",
      "tb/mcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload +period_ns=1.111",
      "+test=sw_off +period_ns=1.111",
      "+test=random +period_ns=1.111",
      "+test=fair +period_ns=1.111",
      "+test=resets +period_ns=1.111",
      "+test=clamp +period_ns=1.111",
      "+test=regs +period_ns=1.111"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcs_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/common/kit.tcl",
    "sdc": [
      "constraints/mcs_tile_func_900.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
