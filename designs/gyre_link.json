{
  "top": "gyre_link",
  "files": [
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
    "rtl/link/gyre_link.sv"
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
    "port": "rst_sync_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gyre_ltx_tb",
    "files": [
      "rtl/common/clock_gate.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/ram_flowset.sv",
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
      "rtl/top/gyre_ltx.sv",
      "models/fakeram_256x64.v",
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
    ],
    "instance": "dut.u_link0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/ltx_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gyre_link/config.mk",
    "sdc": [
      "constraints/gyre_link/func.sdc"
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