{
  "top": "cbt_way",
  "files": [
    "rtl/cbt_pkg.sv",
    "rtl/cbt_clock_gate.sv",
    "rtl/cbt_ram_256x128.sv",
    "rtl/cbt_secded_decode.sv",
    "rtl/cbt_way_hash.sv",
    "rtl/cbt_way_flags.sv",
    "rtl/cbt_way_lookup.sv",
    "rtl/cbt_way_command.sv",
    "rtl/cbt_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cbt_tb",
    "files": [
      "rtl/cbt_rf_64x64.sv",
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
      "rtl/cbt.sv",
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
    "instance": "dut.u_way0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cbt_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cbt_way_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
