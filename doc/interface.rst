.. ==========================================================================
.. interface.rst : ports, message formats and registers
.. ==========================================================================

==========================
salekhard-atu interface
==========================

1 Overview
==========

``atu_slice`` translates the CXL.mem request headers of four host ports and
keeps a back-invalidate snoop filter for the segments that the hosts share.
Host port p (0 to 3) is served by partition ``u_port<p>``, an instance of
``atu_port``. Every signal below is synchronous to ``clk`` unless its table says
``ring_clk``. All handshakes are valid/ready: a transfer happens on a rising
edge of the clock at which both are high. A valid, once raised, is held with
its payload unchanged until the transfer. Ready may depend on valid only
through registers, so a source never waits for ready before raising valid.

2 Top-level ports
=================

The top-level ports of ``atu_slice`` are listed below by interface. p is 0 to 3.

=====================  =====  =====  ==========  ============================================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ============================================
clk                    in     1                  Core clock, 1.0 GHz
ring_clk               in     1                  Register ring clock, 100 MHz, asynchronous
rst_n                  in     1      async       Core domain reset, active low
ring_rst_n             in     1      async       Ring domain reset, active low
req<p>_valid           in     1      clk         Host request header valid
req<p>_hdr             in     128    clk         Host request header (section 4.1)
req<p>_ready           out    1      clk         Host request header accepted
cpl<p>_valid           out    1      clk         Error completion valid
cpl<p>_hdr             out    64     clk         Error completion (section 4.3)
cpl<p>_ready           in     1      clk         Error completion accepted
bisnp<p>_valid         out    1      clk         Back-invalidate snoop valid
bisnp<p>_msg           out    64     clk         BISnp message (section 4.5)
bisnp<p>_ready         in     1      clk         BISnp accepted
birsp<p>_valid         in     1      clk         Back-invalidate response valid
birsp<p>_msg           in     32     clk         BIRsp message (section 4.6)
birsp<p>_ready         out    1      clk         BIRsp accepted
xbar<p>_valid          out    1      clk         Crossbar header valid
xbar<p>_hdr            out    128    clk         Translated header (section 4.2)
xbar<p>_ready          in     1      clk         Crossbar header accepted
ring_in_valid          in     1      ring_clk    Ring flit valid
ring_in_data           in     16     ring_clk    Ring flit
ring_out_valid         out    1      ring_clk    Ring flit valid
ring_out_data          out    16     ring_clk    Ring flit
scan_en                in     1                  Scan shift enable, 0 in func mode
scan_mode              in     1                  Scan test mode, 0 in func mode
scan_in                in     8                  Scan chain inputs
scan_out               out    8                  Scan chain outputs
=====================  =====  =====  ==========  ============================================

3 Partition ports
=================

``atu_port`` has the host groups of its own host (without the port number),
the ring, clocks, resets and scan, and four filter channels to the top. The
filter channels are listed below.

=====================  =====  =====  ====================================================
Port                   Dir    Width  Function
=====================  =====  =====  ====================================================
sf_req_valid           out    1      Shared request valid
sf_req_msg             out    64     Shared request (section 4.4)
sf_req_ready           in     1      Shared request accepted by a filter lane
sf_gnt_valid           in     4      Answer valid, one bit per filter lane
sf_gnt_tag             in     16     Shared buffer tag, 4 bits per lane (lane l at [4l+3:4l])
sf_gnt_retry           in     4      1: retry, 0: grant, one bit per lane
sf_snp_valid           in     1      Snoop from the filter valid
sf_snp_msg             in     70     Snoop from the filter (section 4.5)
sf_snp_ready           out    1      Snoop accepted
sf_rsp_valid           out    1      Snoop response to the filter valid
sf_rsp_msg             out    15     Snoop response (section 4.6)
=====================  =====  =====  ====================================================

``sf_gnt`` and ``sf_rsp`` have no ready: the receiver always accepts. The
filter never gives two answers for one tag in one cycle. The partition's
``ring_in_*`` enters on its west edge and ``ring_out_*`` leaves on its east
edge. Its ``scan_in`` and ``scan_out`` are chained the same way.

4 Message formats
=================

4.1 Request header
------------------

The request header carries the host physical address (HPA) and the fields
below.

==========  =====  ============================================================
Bits        Name   Meaning
==========  =====  ============================================================
[51:0]      hpa    Host physical address, bytes
[55:52]     op     Opcode (table below)
[71:56]     tag    Host tag, returned in a completion
[84:72]     --     Ignored
[127:85]    attr   Attributes, passed unchanged to the crossbar header
==========  =====  ============================================================

The opcodes and the permissions that each needs are listed below. Codes 4 to
15 are answered with a BAD_OPCODE completion.

====  ==========  ============  ============================
op    Name        Filter class  Descriptor permission needed
====  ==========  ============  ============================
0     RD_SHARED   RdS           read
1     RD_OWN      RdX           read and write
2     EVICT       Evict         read
3     WRITEBACK   Writeback     write
====  ==========  ============  ============================

4.2 Crossbar header
-------------------

The translated header sent on ``xbar`` is laid out below.

==========  ======  ===========================================================
Bits        Name    Meaning
==========  ======  ===========================================================
[51:0]      dpa     Device physical address (section 5.3)
[55:52]     op      Opcode, unchanged
[71:56]     tag     Host tag, unchanged
[80:72]     dev     Device number from the descriptor
[84:81]     ld      Logical device from the descriptor
[127:85]    attr    Attributes, unchanged
==========  ======  ===========================================================

4.3 Error completion
--------------------

A header that cannot be translated is answered on ``cpl`` with the completion
below.

==========  =======  ==========================================================
Bits        Name     Meaning
==========  =======  ==========================================================
[15:0]      tag      Host tag of the request
[19:16]     op       Opcode of the request
[23:20]     status   Completion status (table below)
[63:24]     hpa_hi   hpa[51:12] of the request
==========  =======  ==========================================================

When several causes apply, the first in the table below is reported.

======  ===============  ==================================================================
Code    Name             Cause
======  ===============  ==================================================================
5       BAD_OPCODE       op is 4 to 15
1       DECODE_MISS      no committed decoder holds hpa
2       UNCORRECTABLE    the segment entry has a double-bit error
3       INVALID_ENTRY    the descriptor's valid bit is 0
4       PERMISSION       the descriptor lacks a permission that op needs
6       RETRY            shared buffer full for a read or evict (section 6.2); resend
======  ===============  ==================================================================

4.4 Shared request
------------------

``sf_req_msg`` names the line by its device and device line address (DLA,
``dpa[51:6]``).

==========  =======  ==========================================================
Bits        Name     Meaning
==========  =======  ==========================================================
[1:0]       class    0 RdS, 1 RdX, 2 Evict, 3 Writeback
[5:2]       tag      Shared buffer entry, 0 to 14
[14:6]      dev      Device
[60:15]     dla      Device line address
[63:61]     --       0
==========  =======  ==========================================================

4.5 Back-invalidate snoop
-------------------------

The filter sends ``sf_snp_msg`` to the partition of the snooped host. The
partition translates the line to its own host's address (section 6.3) and
sends ``bisnp_msg``. Both formats are listed below.

=============  =============  ====================================================
sf_snp_msg     bisnp_msg      Meaning
=============  =============  ====================================================
[1:0]          [1:0]          Type: 0 BISnpInv, 1 BISnpData
[6:2]          [6:2]          Tracker entry: lane in [6:5], entry in [4:2]
[14:7]         [14:7]         Line check (section 7.1)
[23:15]        --             Device
[69:24]        --             DLA
--             [15]           Parity: XOR of bits [14:0]
--             [61:16]        hpa[51:6] of the line in the snooped host's map
--             [62]           Parity: XOR of bits [38:16]
--             [63]           Parity: XOR of bits [61:39]
=============  =============  ====================================================

BISnpInv asks the host to drop the line. BISnpData asks it to keep at most a
clean shared copy.

4.6 Back-invalidate response
----------------------------

The host answers each BISnp with one BIRsp. The partition passes bits
[14:0] to ``sf_rsp_msg`` unchanged.

==========  =======  ==========================================================
Bits        Name     Meaning
==========  =======  ==========================================================
[1:0]       state    Host's state after the snoop: 0 I, 1 S (2 and 3 read as I)
[6:2]       entry    Tracker entry, copied from the BISnp
[14:7]      check    Line check, copied from the BISnp
[31:15]     --       Ignored
==========  =======  ==========================================================

5 Translation
=============

5.1 HDM decoders
----------------

Each partition holds ``DECODERS`` decoders (16, the RTL default). Each has a staging
copy, written from the ring, and an active copy that a commit loads from the
staging copy in one core cycle. Only committed decoders hit. A decoder holds
the fields below.

===========  =====  ===========================================================
Field        Bits   Meaning
===========  =====  ===========================================================
base         24     First HPA of the range, in 256 MB units (hpa[51:28])
size         24     Length of the range, in 256 MB units
ways         3      Interleave ways: code 0..7 for 1, 2, 4, 8, 16, 3, 6, 12
gran         3      Interleave granularity: 256 B times 2^gran, codes 0..6
table_base   10     First segment-table entry of the decoder
===========  =====  ===========================================================

Decoder n hits when it is committed and base <= hpa[51:28] < base + size,
with the sum taken at 25 bits. When several hit, the lowest n wins.

5.2 Interleave and device address
---------------------------------

For the hit decoder, with g = 8 + gran and ways = 2^k (m3 = 0) or 3 x 2^k
(m3 = 1), the partition computes the values below.

- off = hpa - (base << 28), 52 bits
- low = off[g-1:0], sel = off[g+k-1:g] (k bits), u = off >> (g+k)
- m3 = 0: target t = sel, q = u
- m3 = 1: t = (u mod 3) x 2^k + sel, q = floor(u / 3)
- DPA within the target: d = (q << g) | low
- segment s = d[33:28], segment offset o = d[27:0]

Software keeps each target's share of a decoder within 64 segments (16 GB),
because s is taken modulo 64.

5.3 Segment table and descriptor
--------------------------------

The segment table has 1,024 entries. The entry index is
i = (table_base + 16 s + t) mod 1024. Entry i is held in SRAM bank i mod 4 at
row floor(i / 4). Each entry is a 64-bit codeword (section 7.1) whose 57 data
bits form the descriptor below.

==========  ===========  ======================================================
Bits        Name         Meaning
==========  ===========  ======================================================
[0]         valid        Entry in use
[1]         shared       Segment is shared: headers go through the filter
[2]         perm_read    Reads and evicts allowed
[3]         perm_write   Exclusive reads and writebacks allowed
[12:4]      dev          Device
[16:13]     ld           Logical device
[56:17]     dev_base     Segment's first device address, in 4 KB units
==========  ===========  ======================================================

The crossbar address is dpa = ((dev_base << 12) + o) mod 2^52. A single-bit
error in the codeword is corrected on the way and counted. A double-bit error
gives UNCORRECTABLE. A header answered with BAD_OPCODE or DECODE_MISS counts
neither a corrected nor an uncorrectable entry.

5.4 Latency and order
---------------------

A header to a private segment is sent on ``xbar`` no more than 10 cycles
after it was accepted on ``req`` when it meets no contention: ``xbar_ready``
and ``cpl_ready`` stay high, no ring access to the segment table takes a
pipeline slot, no granted shared header reaches the aging limit while the
header is in the partition, and no WRITEBACK ahead of it waits at the shared
buffer for a free entry (section 6.2). Each granted header that reaches the
aging limit holds the private headers behind it for one cycle. Headers leave
a port in the order in which they were accepted, except that shared headers
leave when the filter grants them (section 6). Each accepted header gives exactly one
crossbar header or one completion. Completions leave in acceptance order.

6 Shared segments
=================

6.1 Shared buffer
-----------------

A header whose descriptor is shared and that passes every check is parked in
the port's 15-entry shared buffer and sent on ``sf_req`` one per cycle, the
oldest waiting WRITEBACK first and otherwise the oldest waiting header. A
grant moves it to the output. A retry makes it eligible for ``sf_req`` again
and keeps its age. A header parked while no older header waits, while
``sf_req`` is free and while no retry arrives is presented on ``sf_req`` in
the next cycle. Granted
headers leave on ``xbar`` oldest grant first. At the output, private headers
have priority, except that a granted header that has waited 32 cycles or more
goes first (the aging limit).

6.2 Buffer reservation
----------------------

Two of the 15 entries are kept for writebacks, because a host may have to
complete a writeback before it can answer the snoop that its parked reads
wait for. A RD_SHARED, RD_OWN or EVICT header that finds two or fewer free
entries is answered with a RETRY completion and is not sent to the filter.
The request channel therefore never waits on the filter for a read. A
WRITEBACK waits at the buffer for any free entry, which the filter frees in
bounded time because writebacks are never parked, as long as the filter
keeps answering. Once parked, the WRITEBACK goes to the filter ahead of every
waiting read. Reads that the filter retries again and again, for instance
while every tracker entry of their lane waits for this host's writebacks,
would otherwise keep it off ``sf_req`` for good, since a retried read keeps
its age.

6.3 Snoop relay and reverse map
-------------------------------

The filter knows a line only by device and DLA, while each host has its own
address map. Each partition therefore holds 16 reverse-map windows, written
from the ring. A window names one shared segment of this host: the device and
dev_base of its descriptor, and the decoder, target t and segment s through
which the host reaches it. A snoop matches window w when w is valid, the
devices are equal, and 0 <= DLA x 64 - dev_base x 4096 < 2^28. With o that
difference, the partition inverts section 5.2 under the decoder's active
fields: d = (s << 28) | o, q = d >> g, low = d[g-1:0], sel = t mod 2^k,
u = m3 ? 3q + floor(t / 2^k) : q, and
hpa = (base << 28) + ((u << (g+k)) | (sel << g) | low), taken modulo 2^52.
When several windows match, the lowest wins.

A snoop that matches no window cannot concern a line that the host holds,
because the host can address no such line. The partition answers it itself
with state I on ``sf_rsp`` and counts it. Snoops leave on ``bisnp`` in the
order they arrived. BIRsp from the host and local answers share ``sf_rsp``,
host answers first.

7 Snoop filter
==============

7.1 Codes
---------

Segment entries and filter entries use one SEC-DED code over 57 data bits.
Data bit j (0 to 56) gets code c(j), the (j+1)-th integer from 3 upward that is
not a power of two (3, 5, 6, 7, 9, ...). Check bit b (0 to 5), stored at
codeword bit 57 + b, is the XOR of the data bits whose code has bit b set.
Bit 63 makes the parity of the whole 64-bit word even. On a read the syndrome
is the stored check bits XOR the recomputed ones, and e is the parity of all
64 bits.

================  ==========  ==================================================
Syndrome          e           Outcome
================  ==========  ==================================================
0                 0           No error
0                 1           Parity bit 63 flipped; data good (corrected)
power of two      1           A check bit flipped; data good (corrected)
c(j)              1           Data bit j flipped; corrected
other             1           Uncorrectable
not 0             0           Uncorrectable
================  ==========  ==================================================

The line key of a shared line is {dla, dev} (55 bits, dev in the low bits).
The line check is the XOR of the seven bytes of the key, zero-extended to 56
bits.

7.2 Sets, lanes and entries
---------------------------

The set of a line is set = dla[8:0] XOR dev. Bank set[0] and half set[8] give
the lane 2 x set[8] + set[0], and set[7:1] is the row in each of the lane's
four way SRAMs. A filter entry's 57 data bits are laid out below. The
all-zero codeword is an invalid entry.

==========  =========  ========================================================
Bits        Name       Meaning
==========  =========  ========================================================
[45:0]      tag        {dla[45:9], dev}
[49:46]     presence   One bit per host that may hold the line
[51:50]     state      0 I, 1 S, 2 E (3 reads as I)
[56:52]     --         0
==========  =========  ========================================================

7.3 Requests
------------

The four ports arbitrate round robin into each lane, and each lane starts one
lookup per cycle. Replays from the lane's tracker go ahead of new requests.
The outcome of a lookup is given below. "Others" are the hosts other than the
requester whose presence bits are set.

===========  =======================  ===========================================  ===============
Class        Hit, no others           Hit, others                                  Miss
===========  =======================  ===========================================  ===============
RdS          add requester, grant     others hold E: BISnpData to that host,       allocate S,
                                      grant after its BIRsp; else add, grant       grant
RdX          set E, grant             BISnpInv to the others, grant after all      allocate E,
                                      BIRsp                                        grant
Evict        clear requester, grant   clear requester, grant                       grant
Writeback    grant                    grant                                        grant
===========  =======================  ===========================================  ===============

An entry whose presence becomes empty is invalid. A BIRsp with state I
clears the host's presence bit, and one with state S leaves it set and makes
the line S.

7.4 Tracker, parking and retry
------------------------------

Each lane has a tracker of 8 entries. An entry holds a line whose BISnps are
outstanding, the hosts still to be snooped, the hosts still to answer, and up
to one parked request per host. The request that needed the snoops is parked
on its own entry. When the last BIRsp arrives, the parked requests are
replayed through the lane in ascending host order, the one that made the
entry first, ahead of new requests. The entry stays live until its replays
have passed F1. A request of class RdS, RdX or Evict whose line is in a live
entry is parked on it. A writeback is never parked.

A miss into a set whose four ways are valid evicts a victim way. Ways whose
line is in the tracker are busy and are never chosen. The victim's holders
get BISnpInv, its line enters the tracker, and the new request is granted at
once. A lookup that needs a tracker entry when none is free, or a miss whose
four ways are all busy, changes nothing and is answered with a retry.

One sender per host sends the BISnps of every lane to that host as its
``sf_snp`` channel allows, so a lane never waits on a snoop channel. A BIRsp
is always accepted. One whose entry is not live, whose host is not awaited
by it, or whose line check differs is dropped and counted.

7.5 Check bits and initialization
---------------------------------

A single-bit error found in F1 stalls the lane while the entry is corrected,
written back and looked up again. A double-bit error makes the way invalid,
sets the fatal-error flag and is counted. After a core reset the filter
writes every row of every SRAM with the all-zero codeword (128 cycles) and
accepts no ``sf_req`` until then.

8 Host rules
============

The hosts must follow the rules below. The filter's guarantees hold only for
hosts that do.

- A host has at most one request outstanding per line.
- A host never drops a line silently: it sends EVICT (clean) or WRITEBACK and
  then EVICT.
- A host that holds a line in S and wants it exclusive first evicts it and
  waits for the evict's completion, then sends RD_OWN.
- A host snooped on a modified line first sends a WRITEBACK and answers the
  BISnp only after that writeback completes. A host that already has a
  WRITEBACK outstanding for the line likewise answers only after it
  completes.
- A host answers every other BISnp at once from its cache state, except that
  with a read outstanding for a line that it does not yet hold, it answers
  after that read's data arrives.
- Before a core reset alone the hosts finish their shared requests, write
  back and drop their shared lines and abandon outstanding BISnps, because
  the reset clears the filter. At the reset they also withdraw any BIRsp
  not yet transferred, as an exception to the rule of section 1, because
  a held BIRsp could match a reused tracker entry of the same line.

The protocol models and the decisions that they settled are described in
the protocol model document.

9 Register ring
===============

9.1 Packets
-----------

The ring carries packets of six 16-bit flits on consecutive ``ring_clk``
cycles. The nodes are the top (hop 0) and partitions 0 to 3 (hops 1 to 4).
The packet is laid out below.

=======  ========  ============================================================
Flit     Bits      Meaning
=======  ========  ============================================================
0        [15:12]   hop: the node that takes the request counts down to 0.
                   A response leaves its node with hop 0
0        [11:10]   cmd: 0 read, 1 write, 2 response, 3 ignored
0        [9:8]     status of a response: 0 OK, 1 core in reset, 2 bad
                   address, 3 refused
0        [7:0]     0
1        [15:0]    Register address
2 to 5   [15:0]    Data bits [15:0], [31:16], [47:32], [63:48]
=======  ========  ============================================================

A node forwards each flit one ``ring_clk`` cycle later. It decrements the hop
of a read or write whose hop is not 0, and forwards responses unchanged. A
read or write with hop 0 is taken: the node forwards nothing for it and, once
the access ends, sends a response packet with the address and, for a read,
the data. Software has one request on the ring at a time. A request is
answered with status 1 when its node sees the core domain in reset between
taking the request and sending its response. A packet that is still
travelling to its node while a core reset begins and ends is carried out and
answered with status 0.

9.2 Partition registers
-----------------------

The partition's registers are listed below. n is the decoder (below
``DECODERS``), w the window (0 to 15) and i the table entry. Other addresses
answer status 2.

===================  ===========================================================
Address              Register
===================  ===========================================================
0x0000 + 16n + 0     Decoder n staging base[23:0]
0x0000 + 16n + 1     Decoder n staging size[23:0]
0x0000 + 16n + 2     Decoder n staging {gran[5:3], ways[2:0]}
0x0000 + 16n + 3     Decoder n staging table_base[9:0]
0x0000 + 16n + 4     Control {lock[1], commit[0]}, bits 63:2 reserved (write 0).
                     Read: {locked[1], committed[0]}
0x0100 + 4w + 0      Window w {valid[9], dev[8:0]}
0x0100 + 4w + 1      Window w dev_base[39:0]
0x0100 + 4w + 2      Window w {s[13:8], t[7:4], decoder[3:0]}
0x0200 + 0..4        Counters: corrected, uncorrectable, error completions,
                     snoops answered locally, RETRY completions (32 bits each).
                     A write is refused with status 3
0x0400 + i           Entry i: write data[56:0] with check bits made; read the
                     raw codeword
0x0800 + i           Entry i: write data[63:0] as a raw codeword. Read: the raw
                     codeword, as at 0x0400 + i
===================  ===========================================================

Writes to the control register of decoder n are listed below. A refused
write answers status 3 and changes nothing.

=========  ==============================================================
Bits 1:0   Write to offset 4
=========  ==============================================================
01         Commit: the active copy is loaded from the staging fields and
           committed is set. Refused if the staging gran is 7
00         Uncommit: committed is cleared
11         Commit and lock (release 1.1): as 01, and the decoder is locked
           only if the commit is accepted
10         Refused (lock without commit)
=========  ==============================================================

From release 1.1, while decoder n is locked every write to its five
registers (offsets 0 to 4) is refused. Neither the staging fields, nor the
active copy, nor committed change, and the lock stays. Reads are not
affected, and the other decoders stay writable. Only a core reset clears a
lock. A ring reset leaves it, as it leaves every core register.

Release 1.0 ignored bit 1, so a driver of release 1.0 that writes 1 in bit 1
of the control register now locks the decoder, or is refused. A lock write
that a ring reset cuts can still complete in the core, and its retry then
answers 3. Software reads offset 4 after a lost or refused lock write.
A table access takes the stage-5 slot of the pipeline: stages 1 to 5 hold for
one cycle, and a header that reaches stage 5 after a write reads the new
entry. A commit is seen exactly by the headers that reach stage 2 after it.
Counters wrap and are cleared by a core reset.

9.3 Top registers
-----------------

The top's registers are listed below. Other addresses answer status 2.

=============  =====================================================================
Address        Register
=============  =====================================================================
0x0000         Status {init_done[1], fatal[0]}; writing 1 to bit 0 clears fatal
0x0001 + 0..3  Counters: corrected filter entries, uncorrectable filter entries,
               dropped BIRsp, retry answers (32 bits each). A write is answered
               with status 0 and changes nothing
0x0008         Injection mask[63:0]
0x0009         Injection control {lane[2:1], arm[0]}: the lane's next SRAM write is
               XORed with the mask, then arm clears
=============  =====================================================================

10 Resets
=========

``rst_n`` and ``ring_rst_n`` are sampled by a two-flop reset synchronizer of
their own domain at each level, so each reset asserts and releases at a clock
edge, and every register of a domain enters and leaves reset at the same edge
(slice specification, section 5.2). Each must stay low for at least 4
``ring_clk`` cycles (40 ns), which covers the synchronizers of both domains
and the register handshake between them.

The ring ports follow ``ring_rst_n`` as listed below, counting edge 1 as the
first rising ``ring_clk`` edge after the pin changes. The edge in parentheses
applies when the synchronizer's first stage goes metastable.

==================  ==========  =========================================================
Pin                 Edge        Ring ports
==================  ==========  =========================================================
ring_rst_n falls    3 (4)       ``ring_out_valid`` is low from this edge
ring_rst_n rises    3 (4)       The nodes take the first flit of a packet from this edge
==================  ==========  =========================================================

A packet whose first flit comes at an earlier edge after the rise, for
example one that starts one ``ring_clk`` cycle after the pin rises, is
dropped.

A core reset alone resets the pipelines, the shared buffers, the counters and
the filter, which then initializes for 128 cycles. It clears only the
committed and locked bits of each decoder and the valid bit of each
reverse-map window. The staging and active decoder fields and the window
fields keep their values, and they read back random after power-up. The
segment SRAMs keep their contents.

While the core domain is in reset, its ready and valid outputs are low. The
partition holds its eight handshake outputs (``req_ready``, ``birsp_ready``,
``sf_snp_ready``, ``cpl_valid``, ``bisnp_valid``, ``xbar_valid``,
``sf_req_valid`` and ``sf_rsp_valid``) low from the moment ``rst_n`` falls
until its core registers have left reset. Its registers still run for the
two edges before they are reset, and what they hold then is dropped with the
rest of the traffic in flight. No transfer is seen at the ports in that time,
because every ready and valid output is already low.

A core reset during a ring access to the segment table or to a register
either lets the write that is already under way complete with the address
and data that software gave, or stops it before it starts, and never leaves
a mix of the two. The node answers status 1 when it sees the core domain in
reset (section 9.1).

A ring reset alone drops the packets on the ring and ends any register access
in flight. The core domain finishes its side of the handshake, and every core
register keeps its value. While the ring domain is in reset, the nodes raise
no request into the core domain.

11 Scan
=======

In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1 and both clocks run at
100 MHz. Chains 0 to 6 hold ``clk`` registers and chain 7 holds ``ring_clk``
registers. At the top, chain c runs from ``scan_in[c]`` through partitions 0
to 3 and then the top's own registers to ``scan_out[c]``. With ``scan_mode``
high the reset synchronizers pass the reset pins straight through. In
``func`` mode ``scan_out`` carries no function.
