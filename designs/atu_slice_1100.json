{
  "top": "atu_slice",
  "files": [
    "build/1100/rtl/atu_pkg.sv",
    "build/1100/rtl/atu_clock_gate.sv",
    "build/1100/rtl/atu_residue3.sv",
    "build/1100/rtl/atu_decoder_bank.sv",
    "build/1100/rtl/atu_descriptor.sv",
    "build/1100/rtl/atu_device_address.sv",
    "build/1100/rtl/atu_interleave.sv",
    "build/1100/rtl/atu_output_queue.sv",
    "build/1100/rtl/atu_seg_ram.sv",
    "build/1100/rtl/atu_seg_table.sv",
    "build/1100/rtl/atu_skid_buffer.sv",
    "build/1100/rtl/atu_header_pipeline.sv",
    "build/1100/rtl/atu_output_merge.sv",
    "build/1100/rtl/atu_secded_enc.sv",
    "build/1100/rtl/atu_secded_dec.sv",
    "build/1100/rtl/atu_port_regs.sv",
    "build/1100/rtl/atu_reset_sync.sv",
    "build/1100/rtl/atu_ring_access.sv",
    "build/1100/rtl/atu_ring_link.sv",
    "build/1100/rtl/atu_sync.sv",
    "build/1100/rtl/atu_ring_node.sv",
    "build/1100/rtl/atu_shared_buffer.sv",
    "build/1100/rtl/atu_snoop_relay.sv",
    "build/1100/rtl/atu_port.sv",
    "build/1100/rtl/atu_sf_answer.sv",
    "build/1100/rtl/atu_sf_round_robin.sv",
    "build/1100/rtl/atu_sf_arbiter.sv",
    "build/1100/rtl/atu_sf_collect.sv",
    "build/1100/rtl/atu_sf_init.sv",
    "build/1100/rtl/atu_sf_ram.sv",
    "build/1100/rtl/atu_sf_regs.sv",
    "build/1100/rtl/atu_sf_sender.sv",
    "build/1100/rtl/atu_sf_action.sv",
    "build/1100/rtl/atu_sf_tracker.sv",
    "build/1100/rtl/atu_sf_way.sv",
    "build/1100/rtl/atu_sf_lane.sv",
    "build/1100/rtl/atu_sf.sv",
    "build/1100/rtl/atu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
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
      "build/1100/tb/atu_tb_pkg.sv",
      "build/1100/tb/atu_tb_ring.sv",
      "build/1100/tb/atu_tb_port_check.sv",
      "build/1100/tb/atu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/1100/tests/cases"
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
  "model": "build/1100/model/atu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "atu_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/1100/atu_slice.func.sdc"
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
