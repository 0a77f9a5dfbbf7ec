{
  "top": "gyre_ltx",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/ram_flowset.sv",
    "rtl/common/ram_egress.sv",
    "rtl/common/ram_replay_data.sv",
    "rtl/common/ram_replay_ctrl.sv",
    "rtl/link/link_control.sv",
    "rtl/link/link_crc.sv",
    "rtl/link/link_credit.sv",
    "rtl/link/link_egress_queue.sv",
    "rtl/link/link_pause.sv",
    "rtl/link/link_registers.sv",
    "rtl/link/link_reverse_input.sv",
    "rtl/link/link_scheduler.sv",
    "rtl/link/link_transmit.sv",
    "rtl/link/link_window.sv",
    "rtl/link/link_xb_input.sv",
    "rtl/link/gyre_link.sv",
    "rtl/top/ltx_alloc.sv",
    "rtl/top/ltx_axi_slave.sv",
    "rtl/top/ltx_bridge.sv",
    "rtl/top/ltx_clocking.sv",
    "rtl/top/ltx_crossbar.sv",
    "rtl/top/ltx_datapath.sv",
    "rtl/top/ltx_flowset.sv",
    "rtl/top/ltx_guard.sv",
    "rtl/top/ltx_head_queue.sv",
    "rtl/top/ltx_ingress.sv",
    "rtl/top/ltx_pick.sv",
    "rtl/top/ltx_regs.sv",
    "rtl/top/gyre_ltx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9804,
      "target_ns": 0.9804
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gyre_ltx_tb",
    "files": [
      "tb/ltx_ref_pkg.sv",
      "tb/ltx_scoreboard.sv",
      "tb/ltx_partner.sv",
      "tb/ltx_ingress.sv",
      "tb/ltx_axi_master.sv",
      "tb/gyre_ltx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ordered +seed=2",
      "+test=fairness +seed=3",
      "+test=replay +seed=4",
      "+test=pause +seed=5",
      "+test=restart +seed=6",
      "+test=core_reset +seed=7",
      "+test=axi_reset +seed=8",
      "+test=reset_min +seed=9",
      "+test=regs +seed=10",
      "+test=protocol +seed=11",
      "+test=mends +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ltx_ref_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "gyre_link"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gyre_ltx/config.mk",
    "sdc": [
      "constraints/gyre_ltx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}