{
  "top": "atu_port",
  "files": [
    "build/r13/rtl/atu_pkg.sv",
    "build/r13/rtl/atu_clock_gate.sv",
    "build/r13/rtl/atu_residue3.sv",
    "build/r13/rtl/atu_decoder_bank.sv",
    "build/r13/rtl/atu_descriptor.sv",
    "build/r13/rtl/atu_device_address.sv",
    "build/r13/rtl/atu_interleave.sv",
    "build/r13/rtl/atu_output_queue.sv",
    "build/r13/rtl/atu_seg_ram.sv",
    "build/r13/rtl/atu_seg_table.sv",
    "build/r13/rtl/atu_skid_buffer.sv",
    "build/r13/rtl/atu_header_pipeline.sv",
    "build/r13/rtl/atu_output_merge.sv",
    "build/r13/rtl/atu_secded_enc.sv",
    "build/r13/rtl/atu_port_regs.sv",
    "build/r13/rtl/atu_reset_sync.sv",
    "build/r13/rtl/atu_ring_access.sv",
    "build/r13/rtl/atu_ring_link.sv",
    "build/r13/rtl/atu_sync.sv",
    "build/r13/rtl/atu_ring_node.sv",
    "build/r13/rtl/atu_shared_buffer.sv",
    "build/r13/rtl/atu_snoop_relay.sv",
    "build/r13/rtl/atu_port.sv"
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
    "top": "atu_port_tb",
    "files": [
      "build/r13/tb/atu_tb_pkg.sv",
      "build/r13/tb/atu_tb_ring.sv",
      "build/r13/tb/atu_tb_port_check.sv",
      "build/r13/tb/atu_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "build/r13/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=interleave",
      "+test=errors",
      "+test=ring",
      "+test=shared",
      "+test=backpressure",
      "+test=reset",
      "+test=workload",
      "+test=slow_core",
      "+test=lock",
      "+test=parked_writeback"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/r13/model/atu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/r13/atu_port.func.sdc"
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
