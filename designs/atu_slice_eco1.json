{
  "top": "atu_slice",
  "files": [
    "build/eco1/src/rtl/atu_pkg.sv",
    "build/eco1/src/rtl/atu_clock_gate.sv",
    "build/eco1/src/rtl/atu_residue3.sv",
    "build/eco1/src/rtl/atu_decoder_bank.sv",
    "build/eco1/src/rtl/atu_descriptor.sv",
    "build/eco1/src/rtl/atu_device_address.sv",
    "build/eco1/src/rtl/atu_interleave.sv",
    "build/eco1/src/rtl/atu_output_queue.sv",
    "build/eco1/src/rtl/atu_seg_ram.sv",
    "build/eco1/src/rtl/atu_seg_table.sv",
    "build/eco1/src/rtl/atu_skid_buffer.sv",
    "build/eco1/src/rtl/atu_header_pipeline.sv",
    "build/eco1/src/rtl/atu_output_merge.sv",
    "build/eco1/src/rtl/atu_secded_enc.sv",
    "build/eco1/src/rtl/atu_secded_dec.sv",
    "build/eco1/src/rtl/atu_port_regs.sv",
    "build/eco1/src/rtl/atu_reset_sync.sv",
    "build/eco1/src/rtl/atu_ring_access.sv",
    "build/eco1/src/rtl/atu_ring_link.sv",
    "build/eco1/src/rtl/atu_sync.sv",
    "build/eco1/src/rtl/atu_ring_node.sv",
    "build/eco1/src/rtl/atu_shared_buffer.sv",
    "build/eco1/src/rtl/atu_snoop_relay.sv",
    "build/eco1/src/rtl/atu_port.sv",
    "build/eco1/src/rtl/atu_sf_answer.sv",
    "build/eco1/src/rtl/atu_sf_round_robin.sv",
    "build/eco1/src/rtl/atu_sf_arbiter.sv",
    "build/eco1/src/rtl/atu_sf_collect.sv",
    "build/eco1/src/rtl/atu_sf_init.sv",
    "build/eco1/src/rtl/atu_sf_ram.sv",
    "build/eco1/src/rtl/atu_sf_regs.sv",
    "build/eco1/src/rtl/atu_sf_sender.sv",
    "build/eco1/src/rtl/atu_sf_action.sv",
    "build/eco1/src/rtl/atu_sf_tracker.sv",
    "build/eco1/src/rtl/atu_sf_way.sv",
    "build/eco1/src/rtl/atu_sf_lane.sv",
    "build/eco1/src/rtl/atu_sf.sv",
    "build/eco1/src/rtl/atu_slice.sv"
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
    "top": "atu_slice_tb",
    "files": [
      "build/eco1/src/tb/atu_tb_pkg.sv",
      "build/eco1/src/tb/atu_tb_ring.sv",
      "build/eco1/src/tb/atu_tb_port_check.sv",
      "build/eco1/src/tb/atu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=interleave",
      "+test=errors",
      "+test=ring",
      "+test=collide",
      "+test=evict_set",
      "+test=backpressure",
      "+test=filter_ecc",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=workload",
      "+test=overflow"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/atu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "atu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atu_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
