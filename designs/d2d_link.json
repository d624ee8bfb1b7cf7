{
  "top": "d2d_link",
  "files": [
    "rtl/common/*.sv",
    "rtl/link/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_top",
    "files": [
      "rtl/top/*.sv",
      "tb/tb_pkg.sv",
      "tb/tb_peer.sv",
      "tb/tb_txl.sv",
      "tb/tb_fab.sv",
      "tb/tb_axi.sv",
      "tb/tb_top.sv"
    ],
    "inc": [],
    "instance": "dut.u_link0",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=same_stack",
      "+test=exchange",
      "+test=resets",
      "+test=linkdrop",
      "+test=oneway",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault_link=5 +mbist_fault_macro=2 +mbist_fault_addr=77 +mbist_fault_bit=100 +mbist_fault_value=1",
      "+test=axi",
      "+test=reset_first",
      "+test=reset_cross"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/d2d_ref.py",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": "tb/models/fakeram_256x128.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/d2d_link/flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/plan.rst",
      "doc/interface.rst"
    ]
  }
}
