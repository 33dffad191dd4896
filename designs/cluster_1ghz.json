{
  "top": "tdma_cluster",
  "files": [
    "rtl/tdma_pkg.sv",
    "rtl/tdma_sync.sv",
    "rtl/tdma_reset_sync.sv",
    "rtl/tdma_clock_mux.sv",
    "rtl/tdma_clock_gate.sv",
    "rtl/tdma_port_gate.sv",
    "rtl/tdma_sram_64x256.sv",
    "rtl/tdma_sram_256x128.sv",
    "rtl/tdma_mbist.sv",
    "rtl/tdma_staging*.sv",
    "rtl/tdma_stg_*.sv",
    "rtl/tdma_ch_*.sv",
    "rtl/tdma_channel.sv",
    "rtl/tdma_top_*.sv",
    "rtl/tdma_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tdma_tb",
    "files": ["tb/tdma_tb_*.sv", "tb/tdma_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=1.0",
      "+test=single +period_ns=1.0",
      "+test=pairs +period_ns=1.0",
      "+test=short_rows +period_ns=1.0",
      "+test=faults +period_ns=1.0",
      "+test=read_error +period_ns=1.0",
      "+test=backpressure +period_ns=1.0",
      "+test=core_reset +period_ns=1.0",
      "+test=ring_reset +period_ns=1.0",
      "+test=registers +period_ns=1.0",
      "+test=bist +sram_fault=u_chan5.u_queue +sram_fault_ns=16500 +sram_fault_bit=200 +sram_fault_macro=15 +period_ns=1.0",
      "+test=skip +period_ns=1.0"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tdma_model.py",
  "macros": ["tdma_channel", "fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/cluster.mk",
    "sdc": ["constraints/cluster_func.sdc"]
  },
  "goal": {"figure": "ir_drop_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
