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
``rst_n_out``. Two plain flops of ``clk`` sample ``rst_n_in``, so
``rst_n_out`` asserts and releases at a ``clk`` edge, two edges after the
pin, and ``scan_mode`` passes ``rst_n_in`` straight through.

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

3 Filter lane interface
=======================

The snoop filter ``atu_sf`` holds four lanes (``atu_sf_lane``), their 16
SRAMs and the logic that the lanes share. Lane l serves the sets for which
2 x set[8] + set[0] is l. The lane contains the lookup pipeline (F0 to F2),
the bypass and last-write registers, the victim pointer, the tracker and the
arbitration between replays and new requests. The filter contains a
two-entry buffer and arbiter for the requests of each port, the answer
registers, one BISnp sender per host, the BIRsp registers, the
initialization sweep, error injection and the top register block. The SRAMs
are instanced in the filter rather than in the lane, so that the sweep and
the injection reach them directly. The lane has no parameters.

The ports of the lane are listed below. All are synchronous to ``clk``.
Element h of a per-host port belongs to host h, and element w of a per-way
port to way w.

===================  =====  ======  ===============================================
Port                 Dir    Width   Function
===================  =====  ======  ===============================================
clk                  in     1       Core clock
rst_n                in     1       Synchronized core reset, used synchronously
scan_en              in     1       Test enable of the lane's clock gates
req_valid            in     1       New request offered
req_ready            out    1       The offered request is taken in this cycle
req_host             in     2       Requesting port
req_class            in     2       Class, coded as in ``sf_req_msg``
req_tag              in     4       Shared buffer tag
req_dev              in     9       Device
req_dla              in     46      Device line address
ans_valid            out    1       Answer valid
ans_host             out    2       Port of the answered request
ans_tag              out    4       Tag of the answered request
ans_retry            out    1       1: retry, 0: grant
snp_hosts            out    4       Hosts offered a BISnp, one bit per host
snp_type             out    2       0 BISnpInv, 1 BISnpData
snp_entry            out    3       Tracker entry within the lane
snp_check            out    8       Line check
snp_dev              out    9       Device
snp_dla              out    46      Device line address
snp_accept           in     4       The sender of host h took the offer
rsp_valid            in     4       BIRsp for this lane, one bit per host
rsp_state            in     4 x 2   BIRsp bits [1:0]
rsp_entry            in     4 x 3   BIRsp bits [4:2]
rsp_check            in     4 x 8   BIRsp bits [14:7]
ram_ren              out    1       Read of all four ways
ram_raddr            out    7       Read row
ram_rdata            in     4 x 64  Read data
ram_wen              out    4       Write enable, one bit per way
ram_waddr            out    7       Write row of all ways
ram_wdata            out    4 x 64  Write data
cnt_corrected        out    3       Entries found with a corrected error, 0 to 4
cnt_uncorrectable    out    3       Entries found uncorrectable, 0 to 4
cnt_dropped          out    3       BIRsp dropped, 0 to 4
===================  =====  ======  ===============================================

3.1 Timing
----------

Every lane input is driven from a register in the filter, and every lane
output is captured by a register in the filter, through the logic given
below. The lane may therefore drive its answer, counter and write ports
from F2 logic. ``req_ready``, ``snp_hosts`` and the other ``snp_`` outputs
must come straight from registers in the lane, because the filter's
arbiters act on them in the same cycle.

=============================================  ======================================
Lane ports                                     Logic in the filter
=============================================  ======================================
req_valid, req_host                            Lane compare on the port buffers and
                                               round robin
req_class, req_tag, req_dev, req_dla           Four-way multiplexer on the round robin
rsp_valid                                      Two-bit lane compare
rsp_state, rsp_entry, rsp_check                None
snp_accept                                     Round robin among the lanes, per sender
ram_rdata                                      None (SRAM outputs)
ans_valid, ans_host, ans_tag, ans_retry        Two-bit port compare
cnt_corrected, cnt_uncorrectable, cnt_dropped  None
ram_wen, ram_waddr, ram_wdata                  One multiplexer and one XOR before the
                                               SRAM pins
=============================================  ======================================

3.2 Requests and answers
------------------------

A request is taken in a cycle in which ``req_valid`` and ``req_ready`` are
both high, and it is in F0 in that cycle. The request fields hold only in
that cycle. While ``req_ready`` is low the filter may offer another port's
request in the next cycle. ``req_ready`` must not depend on ``req_valid`` or
on the fields. The lane holds ``req_ready`` low in every cycle in which a
replay enters F0 or F0 is held by a stall, which gives replays priority over
new requests.

Each port's requests wait in a two-entry buffer in the filter, and only the
oldest is offered to its lane. ``sf_req_ready`` is high while that buffer
can take a request, from the end of the initialization sweep on. A request
taken on ``sf_req`` in cycle t can enter F0 in cycle t + 1 at the earliest.
Each lane chooses among the ports round robin, and the pointer moves past a
port when its request is taken.

Every request taken gets one answer, a grant or a retry, in a cycle in
which ``ans_valid`` is high, with the request's port and tag. A parked
request is answered after its replay. The lane gives at most one answer per
cycle. The filter registers the answer and presents it to partition
``ans_host`` in the next cycle on ``sf_gnt_valid[l]``, with the tag in
``sf_gnt_tag[4l+3:4l]`` and the retry bit in ``sf_gnt_retry[l]``. The
filter counts retries from ``ans_valid`` and ``ans_retry``.

3.3 Snoops
----------

A lane offers one tracker entry at a time. ``snp_hosts`` has a bit set for
each host that the entry still has to snoop, and the other ``snp_`` outputs
describe the entry. The offer may change in any cycle. In each cycle the
sender of host h sets ``snp_accept[h]`` for at most one of the lanes that
set ``snp_hosts[h]``, choosing round robin between lanes, and takes the
fields offered in that cycle. From the edge that ends that cycle, host h is
awaited by the entry and is no longer offered that snoop, and its BIRsp can
arrive in any later cycle. A sender takes an offer in every cycle unless
its skid register is full, which happens only while its partition holds
``sf_snp_ready`` low. The sender presents the BISnp on ``sf_snp`` with the
tracker entry field {l, ``snp_entry``}, in the next cycle if its output
register is free.

3.4 Snoop responses
-------------------

``rsp_valid[h]`` marks a BIRsp from host h whose entry field names this
lane. Up to four arrive in one cycle, one per host. They have no ready and
are taken in the cycle in which they arrive, also during the sweep and just
after a reset, when the tracker is empty and drops them. ``rsp_state`` is
the raw state field, in which 2 and 3 read as I. A BIRsp reaches the lane
one cycle after it arrives on ``sf_rsp``.

3.5 SRAMs and initialization
----------------------------

Way w of lane l is the ``atu_sf_ram`` instance ``g_lane[l].g_way[w].u_ram``
of the filter, and row set[7:1] of each way holds one entry of the set. A
read with ``ram_ren`` in cycle t reads row ``ram_raddr`` of all four ways on
the edge that ends cycle t. ``ram_rdata`` holds the words in cycle t + 1
only, and is unknown after a cycle without a read. A write with
``ram_wen[w]`` in cycle t writes ``ram_wdata[w]`` to row ``ram_waddr`` of
way w on the edge that ends cycle t. A read and a write of one row on the
same edge return the old word.

For 128 cycles after a core reset the sweep writes the all-zero codeword to
row 0 to 127 of all 16 SRAMs, one row per cycle. During the sweep the
filter ignores the lane's write ports. The lane receives no request then,
so it has nothing to write.

3.6 Error injection
-------------------

Injection is applied by the filter at the SRAM write pins, so the lane has
no injection port. While the injection control register is armed for lane
l, the first cycle after the sweep in which lane l writes any way XORs the
mask into the data of every way written in that cycle, and arm clears. The
lane's bypass and last-write registers keep the word without the mask, so
the error is found by the first later lookup that reads that row from the
SRAM.

3.7 Counters and fatal flag
---------------------------

The ``cnt_`` outputs give the number of events in the current cycle. The
filter registers them and adds the four lanes into the top counters, which
include the events of cycle t from cycle t + 2 on. A faulty entry is counted at the lookup that finds it. Because a
corrected entry is written back before the lookup is repeated and an
uncorrectable way is written invalid, each fault is counted once. The lane
has no fatal output. An uncorrectable entry reported in cycle t sets the
fatal flag from cycle t + 2 on, until software clears it. A clear that
reaches the register block in cycle t or t + 1 does not hide the entry.
