{
  "top": "picabo_txs",
  "files": [
    "rtl/txs_sync.sv",
    "rtl/txs_reset_sync.sv",
    "rtl/txs_skid.sv",
    "rtl/txs_clock_gate.sv",
    "rtl/txs_sram_256x64.sv",
    "rtl/txs_sram_256x128.sv",
    "rtl/txs_sram_64x256.sv",
    "rtl/txs_wr.sv",
    "rtl/txs_gather.sv",
    "rtl/txs_seq.sv",
    "rtl/txs_hdr.sv",
    "rtl/txs_align.sv",
    "rtl/txs_crc.sv",
    "rtl/txs_stage.sv",
    "rtl/txs_out.sv",
    "rtl/txs_apb.sv",
    "rtl/txs_cfg.sv",
    "rtl/picabo_txs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",  "period_ns": 0.909, "target_ns": 0.909},
    {"port": "pclk", "period_ns": 5.0,   "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "picabo_txs_tb",
    "files": [
      "tb/txs_tb_pkg.sv",
      "tb/txs_tb_dma.sv",
      "tb/txs_tb_apb.sv",
      "tb/txs_tb_scoreboard.sv",
      "tb/picabo_txs_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=latency",
      "+test=burst",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=pending",
      "+test=park",
      "+test=race",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=long"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/txs_model.py",
  "macros": [
    {"name": "fakeram_256x64",  "model": "tb/models/fakeram_256x64.sv"},
    {"name": "fakeram_256x128", "model": "tb/models/fakeram_256x128.sv"},
    {"name": "fakeram7_64x256", "model": "tb/models/fakeram7_64x256.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": ["sdc/picabo_txs_func.sdc"]
  },
  "goal": {"figure": "bench_packet_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
