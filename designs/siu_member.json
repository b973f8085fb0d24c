{
  "top": "siu_member",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/member_resets.sv",
    "rtl/rx_port.sv",
    "rtl/rx_fifo.sv",
    "rtl/am_lock.sv",
    "rtl/aligner.sv",
    "rtl/oh_extract.sv",
    "rtl/ing_port.sv",
    "rtl/egr_port.sv",
    "rtl/member_cfg.sv",
    "rtl/pattern_table.sv",
    "rtl/overwrite.sv",
    "rtl/oh_crc.sv",
    "rtl/rs_parity.sv",
    "rtl/siu_member.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "rx_clk", "period_ns": 1.4285, "target_ns": 1.4285}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "siu_tb",
    "instance": "dut.u_member0",
    "files": [
      "rtl/reset_pipe.sv",
      "rtl/sram_256x128.sv",
      "rtl/delay_unit.sv",
      "rtl/group_pace.sv",
      "rtl/host_if.sv",
      "rtl/cfg_fanout.sv",
      "rtl/siu_top.sv",
      "tb/siu_tb_pkg.sv",
      "tb/siu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bypass +seed=2",
      "+test=phase +seed=3",
      "+test=ramp +seed=4",
      "+test=stop +seed=5",
      "+test=pattern +seed=6",
      "+test=join +seed=7",
      "+test=commit +seed=8",
      "+test=core_reset +seed=9",
      "+test=rx_reset +seed=10",
      "+test=scan +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/flexo.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/siu_member/config.mk", "sdc": ["sdc/siu_member_flow.sdc"]},
  "goal": {"figure": "bench_member_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
