.. ==========================================================================
.. units.rst : RTL units, files and their shared interfaces
.. ==========================================================================

=====================
salekhard-atu units
=====================

1 Source tree
=============

The RTL is SystemVerilog, one module per file, in ``rtl/``. The SRAM
simulation models are in ``sim/``, the benches in ``tb/`` and the Python
reference model in ``model/``. The table below lists the units that both
levels share.

==================  ==========================================================
Module              Function
==================  ==========================================================
atu_pkg             Field widths, opcodes, status codes, code tables
atu_secded_enc      SEC-DED encoder, 57 data bits to a 64-bit codeword
atu_secded_dec      SEC-DED decoder with correction and error flags
atu_seg_ram         Segment-table SRAM wrapper (``fakeram_256x64``)
atu_sf_ram          Filter SRAM wrapper (``fakeregfile_128x64``)
atu_clock_gate      Clock gate wrapper (ICG cell, test enable on scan_en)
atu_sync            Two-flop synchronizer wrapper
atu_reset_sync      Reset synchronizer with scan bypass
atu_ring_node       Ring node with its core-domain register handshake
==================  ==========================================================

2 Shared unit ports
===================

2.1 SEC-DED
-----------

The encoder and decoder follow the code of the interface specification,
section 7.1. Both are combinational.

================  =====  =====  ===============================================
Port              Dir    Width  Function
================  =====  =====  ===============================================
data (enc)        in     57     Data bits
code (enc)        out    64     Codeword
code (dec)        in     64     Codeword as read
data (dec)        out    57     Data bits, corrected
corrected (dec)   out    1      A single-bit error was found
uncorrectable     out    1      A double or other uncorrectable error was found
================  =====  =====  ===============================================

2.2 SRAM wrappers
-----------------

``atu_seg_ram`` has ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``
and ``rdata[63:0]``. ``rdata`` changes after every access (a write returns the
old word) and is unknown after a cycle without access. ``atu_sf_ram`` has
``clk``, ``ren``, ``raddr[6:0]``, ``rdata[63:0]``, ``wen``, ``waddr[6:0]`` and
``wdata[63:0]``. A read and a write of one row on one edge return the old
word. Both SRAM clock pins of ``fakeregfile_128x64`` take ``clk`` and its
write mask is all ones.

2.3 Clock gate and synchronizers
--------------------------------

``atu_clock_gate`` has ``clk``, ``enable``, ``scan_en`` and ``gclk``, and
instantiates ``ICGx1_ASAP7_75t_R``. ``atu_sync`` has a ``WIDTH`` parameter,
``clk``, ``rst_n``, ``d`` and ``q``, two stages, cleared asynchronously by
``rst_n``. ``atu_reset_sync`` has ``clk``, ``rst_n_in``, ``scan_mode`` and
``rst_n_out``: assertion is asynchronous, release follows two ``clk``
edges, and ``scan_mode`` passes ``rst_n_in`` straight through.

2.4 Ring node
-------------

``atu_ring_node`` takes and forwards ring packets (interface specification,
section 9.1) and carries each access to its core domain by a four-phase
request and acknowledge handshake, with address and data held stable while
the request is high. Its ports are listed below.

================  =====  =====  ==========  ======================================
Port              Dir    Width  Clock       Function
================  =====  =====  ==========  ======================================
ring_clk          in     1                  Ring clock
ring_rst_n        in     1      ring_clk    Synchronized ring reset
in_valid          in     1      ring_clk    Flit in
in_data           in     16     ring_clk
out_valid         out    1      ring_clk    Flit out
out_data          out    16     ring_clk
clk               in     1                  Core clock
rst_n             in     1      clk         Synchronized core reset
reg_req           out    1      clk         One-cycle access strobe
reg_write         out    1      clk         1 write, 0 read
reg_addr          out    16     clk         Register address
reg_wdata         out    64     clk         Write data
reg_ack           in     1      clk         One-cycle end of access, one or more
                                            cycles after reg_req
reg_rdata         in     64     clk         Read data, with reg_ack
reg_status        in     2      clk         Status, with reg_ack
================  =====  =====  ==========  ======================================

The core-domain register block of each level answers every ``reg_req`` with
exactly one ``reg_ack``.
