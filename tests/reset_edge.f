sim/fakeram_256x64.sv
sim/fakeregfile_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/atu_pkg.sv
rtl/atu_clock_gate.sv
rtl/atu_residue3.sv
rtl/atu_decoder_bank.sv
rtl/atu_descriptor.sv
rtl/atu_device_address.sv
rtl/atu_interleave.sv
rtl/atu_output_queue.sv
rtl/atu_seg_ram.sv
rtl/atu_seg_table.sv
rtl/atu_skid_buffer.sv
rtl/atu_header_pipeline.sv
rtl/atu_output_merge.sv
rtl/atu_secded_enc.sv
rtl/atu_secded_dec.sv
rtl/atu_port_regs.sv
rtl/atu_reset_sync.sv
rtl/atu_ring_access.sv
rtl/atu_ring_link.sv
rtl/atu_sync.sv
rtl/atu_ring_node.sv
rtl/atu_shared_buffer.sv
rtl/atu_snoop_relay.sv
rtl/atu_port.sv
rtl/atu_sf_answer.sv
rtl/atu_sf_round_robin.sv
rtl/atu_sf_arbiter.sv
rtl/atu_sf_collect.sv
rtl/atu_sf_init.sv
rtl/atu_sf_ram.sv
rtl/atu_sf_regs.sv
rtl/atu_sf_sender.sv
rtl/atu_sf_action.sv
rtl/atu_sf_tracker.sv
rtl/atu_sf_way.sv
rtl/atu_sf_lane.sv
rtl/atu_sf.sv
rtl/atu_slice.sv
tests/reset_edge_tb.sv
