{
  "top": "siu_top",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_pipe.sv",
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
    "rtl/siu_member.sv",
    "rtl/sram_256x128.sv",
    "rtl/delay_unit.sv",
    "rtl/group_pace.sv",
    "rtl/host_if.sv",
    "rtl/cfg_fanout.sv",
    "rtl/siu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8888, "target_ns": 0.8888},
    {"port": "rx_clk0", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk1", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk2", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk3", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk4", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk5", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk6", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "rx_clk7", "period_ns": 1.4285, "target_ns": 1.4285},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n0", "active": "low", "sync": false},
    {"port": "rx_rst_n1", "active": "low", "sync": false},
    {"port": "rx_rst_n2", "active": "low", "sync": false},
    {"port": "rx_rst_n3", "active": "low", "sync": false},
    {"port": "rx_rst_n4", "active": "low", "sync": false},
    {"port": "rx_rst_n5", "active": "low", "sync": false},
    {"port": "rx_rst_n6", "active": "low", "sync": false},
    {"port": "rx_rst_n7", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "siu_tb",
    "files": [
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
  "macros": ["fakeram_256x128", "siu_member"],
  "platform": "asap7",
  "flow": {"config": "flow/siu_top/config.mk", "sdc": ["sdc/siu_top_flow.sdc"]},
  "goal": {"figure": "bench_member_mbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
