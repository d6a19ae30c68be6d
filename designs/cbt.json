{
  "top": "cbt",
  "files": [
    "rtl/cbt_pkg.sv",
    "rtl/cbt_clock_gate.sv",
    "rtl/cbt_ram_256x128.sv",
    "rtl/cbt_rf_64x64.sv",
    "rtl/cbt_secded_decode.sv",
    "rtl/cbt_way_hash.sv",
    "rtl/cbt_way_flags.sv",
    "rtl/cbt_way_lookup.sv",
    "rtl/cbt_way_command.sv",
    "rtl/cbt_way.sv",
    "rtl/cbt_lrn_extract.sv",
    "rtl/cbt_lrn_map.sv",
    "rtl/cbt_lrn_event_fifo.sv",
    "rtl/cbt_lrn_notify_fifo.sv",
    "rtl/cbt_lrn_seq_bank.sv",
    "rtl/cbt_lrn_stash.sv",
    "rtl/cbt_lrn_seq.sv",
    "rtl/cbt_lrn.sv",
    "rtl/cbt_sync.sv",
    "rtl/cbt_reset_sync.sv",
    "rtl/cbt_apb_bridge.sv",
    "rtl/cbt_regs.sv",
    "rtl/cbt_passthrough.sv",
    "rtl/cbt_hub.sv",
    "rtl/cbt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbt_tb",
    "files": [
      "tb/cbt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/hash.hex",
      "tests/cases/secded.hex",
      "tests/cases/collide.hex",
      "tests/cases/walk_expect.hex",
      "tests/cases/frames.hex",
      "tests/cases/errors.hex",
      "tests/cases/blocks.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=roam",
      "+test=walks",
      "+test=ecc",
      "+test=aging",
      "+test=resets",
      "+test=snoop",
      "+test=relocate",
      "+test=passthrough",
      "+test=cpu",
      "+test=notify_room",
      "+test=victim_hit"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cbt_model.py",
  "macros": [
    "cbt_way",
    "cbt_lrn",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cbt_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_learn_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
