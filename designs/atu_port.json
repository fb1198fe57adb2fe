{
  "top": "atu_port",
  "files": [
    "rtl/atu_pkg.sv",
    "rtl/atu_clock_gate.sv",
    "rtl/atu_residue3.sv",
    "rtl/atu_decoder_bank.sv",
    "rtl/atu_descriptor.sv",
    "rtl/atu_device_address.sv",
    "rtl/atu_interleave.sv",
    "rtl/atu_output_queue.sv",
    "rtl/atu_seg_ram.sv",
    "rtl/atu_seg_table.sv",
    "rtl/atu_skid_buffer.sv",
    "rtl/atu_header_pipeline.sv",
    "rtl/atu_output_merge.sv",
    "rtl/atu_secded_enc.sv",
    "rtl/atu_port_regs.sv",
    "rtl/atu_reset_sync.sv",
    "rtl/atu_ring_access.sv",
    "rtl/atu_ring_link.sv",
    "rtl/atu_sync.sv",
    "rtl/atu_ring_node.sv",
    "rtl/atu_shared_buffer.sv",
    "rtl/atu_snoop_relay.sv",
    "rtl/atu_port.sv"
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
      "tb/atu_tb_pkg.sv",
      "tb/atu_tb_ring.sv",
      "tb/atu_tb_port_check.sv",
      "tb/atu_port_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=slow_core"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/atu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/atu_port.func.sdc"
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
