{
  "top": "nel",
  "files": [
    "rtl/nel_cdc_handshake.v",
    "rtl/nel_clock_gate.v",
    "rtl/nel_control.v",
    "rtl/nel_drain.v",
    "rtl/nel_export.v",
    "rtl/nel_forward.v",
    "rtl/nel_hash.v",
    "rtl/nel_ingress.v",
    "rtl/nel_merge.v",
    "rtl/nel_packer.v",
    "rtl/nel_passthru.v",
    "rtl/nel_record_queue.v",
    "rtl/nel_regfile.v",
    "rtl/nel_regs.v",
    "rtl/nel_reset_sync.v",
    "rtl/nel_ring_node.v",
    "rtl/nel_scanner.v",
    "rtl/nel_spill.v",
    "rtl/nel_spill_ram.v",
    "rtl/nel_sync.v",
    "rtl/nel_table.v",
    "rtl/nel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nel_tb",
    "files": [
      "tb/nel_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=saturate",
      "+test=saturate +templates",
      "+test=forwarding",
      "+test=scanner",
      "+test=messages",
      "+test=outside_address",
      "+test=buffer_full",
      "+test=ring",
      "+test=resets",
      "+test=ring +ring_ps=3300",
      "+test=resets +ring_ps=7100"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nel_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/nel/nel.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}