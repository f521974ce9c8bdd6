{
  "top": "khdr_top",
  "files": [
    "rtl/khdr_pkg.sv",
    "rtl/khdr_sync.sv",
    "rtl/khdr_reset_sync.sv",
    "rtl/khdr_clock_gate.sv",
    "rtl/khdr_sram_256x128.sv",
    "rtl/khdr_sram_64x28.sv",
    "rtl/khdr_rf_128x64.sv",
    "rtl/khdr_ring_station.sv",
    "rtl/khdr_label_table.sv",
    "rtl/khdr_receive.sv",
    "rtl/khdr_slot_allocator.sv",
    "rtl/khdr_header_store.sv",
    "rtl/khdr_copy_queue.sv",
    "rtl/khdr_byte_shifter.sv",
    "rtl/khdr_egress_joiner.sv",
    "rtl/khdr_handle_list.sv",
    "rtl/khdr_count_unit.sv",
    "rtl/khdr_part_registers.sv",
    "rtl/khdr_part.sv",
    "rtl/khdr_link_fifo.sv",
    "rtl/khdr_rr_arbiter.sv",
    "rtl/khdr_ingress.sv",
    "rtl/khdr_handle_grants.sv",
    "rtl/khdr_copy_sequencer.sv",
    "rtl/khdr_header_bus.sv",
    "rtl/khdr_count_router.sv",
    "rtl/khdr_free_merge.sv",
    "rtl/khdr_top_registers.sv",
    "rtl/khdr_payload_gate.sv",
    "rtl/khdr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "khdr_tb",
    "files": [
      "tb/khdr_model_pkg.sv",
      "tb/khdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=ring_core_reset",
      "+test=grant_fifo",
      "+test=count_protocol"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/khdr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28",
    "khdr_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/khdr_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
