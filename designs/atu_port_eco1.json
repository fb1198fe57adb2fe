{
  "top": "atu_port",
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
    "build/eco1/src/rtl/atu_port_regs.sv",
    "build/eco1/src/rtl/atu_reset_sync.sv",
    "build/eco1/src/rtl/atu_ring_access.sv",
    "build/eco1/src/rtl/atu_ring_link.sv",
    "build/eco1/src/rtl/atu_sync.sv",
    "build/eco1/src/rtl/atu_ring_node.sv",
    "build/eco1/src/rtl/atu_shared_buffer.sv",
    "build/eco1/src/rtl/atu_snoop_relay.sv",
    "build/eco1/src/rtl/atu_port.sv"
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
      "build/eco1/src/tb/atu_tb_pkg.sv",
      "build/eco1/src/tb/atu_tb_ring.sv",
      "build/eco1/src/tb/atu_tb_port_check.sv",
      "build/eco1/src/tb/atu_port_tb.sv"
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
      "+test=shared",
      "+test=backpressure",
      "+test=reset",
      "+test=workload",
      "+test=slow_core",
      "+test=lock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/model/atu_model.py",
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
