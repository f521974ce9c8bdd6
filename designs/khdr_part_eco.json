{
  "top": "khdr_part",
  "files": [
    "build/eco/src/rtl/khdr_pkg.sv",
    "build/eco/src/rtl/khdr_sync.sv",
    "build/eco/src/rtl/khdr_reset_sync.sv",
    "build/eco/src/rtl/khdr_clock_gate.sv",
    "build/eco/src/rtl/khdr_sram_256x128.sv",
    "build/eco/src/rtl/khdr_sram_64x28.sv",
    "build/eco/src/rtl/khdr_rf_128x64.sv",
    "build/eco/src/rtl/khdr_ring_station.sv",
    "build/eco/src/rtl/khdr_label_table.sv",
    "build/eco/src/rtl/khdr_receive.sv",
    "build/eco/src/rtl/khdr_slot_allocator.sv",
    "build/eco/src/rtl/khdr_header_store.sv",
    "build/eco/src/rtl/khdr_copy_queue.sv",
    "build/eco/src/rtl/khdr_byte_shifter.sv",
    "build/eco/src/rtl/khdr_egress_joiner.sv",
    "build/eco/src/rtl/khdr_handle_list.sv",
    "build/eco/src/rtl/khdr_count_unit.sv",
    "build/eco/src/rtl/khdr_part_registers.sv",
    "build/eco/src/rtl/khdr_part.sv"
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
      "build/eco/src/rtl/khdr_pkg.sv",
      "build/eco/src/rtl/khdr_link_fifo.sv",
      "build/eco/src/rtl/khdr_rr_arbiter.sv",
      "build/eco/src/rtl/khdr_ingress.sv",
      "build/eco/src/rtl/khdr_handle_grants.sv",
      "build/eco/src/rtl/khdr_copy_sequencer.sv",
      "build/eco/src/rtl/khdr_header_bus.sv",
      "build/eco/src/rtl/khdr_count_router.sv",
      "build/eco/src/rtl/khdr_free_merge.sv",
      "build/eco/src/rtl/khdr_top_registers.sv",
      "build/eco/src/rtl/khdr_payload_gate.sv",
      "build/eco/src/rtl/khdr_top.sv",
      "build/eco/src/tb/khdr_model_pkg.sv",
      "build/eco/src/tb/khdr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "model": "build/eco/src/tb/khdr_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/khdr_part/func.sdc"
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
