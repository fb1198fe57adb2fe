.. ==========================================================================
.. spec.rst : slice specification, floorplan and clocking
.. ==========================================================================

============================
salekhard-atu specification
============================

1 Design
========

1.1 Function
------------

salekhard-atu is the host address translation slice of a CXL memory-pooling
switch. The switch serves 32 hosts through eight identical slices, and each
slice serves four host ports. The slice translates the CXL.mem request headers
of its hosts from host physical addresses to device addresses, and keeps a
back-invalidate snoop filter for the segments that several hosts share. It is
built in ASAP7 and runs at 1.0 GHz.

The slice has two levels. The top level, ``atu_slice``, contains four copies of
the hardened port partition ``atu_port``, the snoop filter and a register ring
node. The copies ``u_port0`` to ``u_port3`` are numbered from west to east, and
copy p serves host p. The levels are listed below with their estimated size
and the logic cells of their synthesized netlists (section 1.3).

=========================  ============  ==========  ==========  ===============================
Level                      Module        Estimate    Measured    SRAMs
=========================  ============  ==========  ==========  ===============================
Port partition, 4 copies   atu_port      25,000      26,234      4 x fakeram_256x64 (1RW) each
Top, own logic             atu_slice     16,000      43,651      16 x fakeregfile_128x64 (1R1W)
Slice                                    116,000     148,587     32
=========================  ============  ==========  ==========  ===============================

A partition accepts one request header per cycle from its host. A header to a
private segment is decoded against the HDM decoders, looked up in the segment
table and sent with its device address to the switch crossbar. A header to a
shared segment is parked in the partition's shared buffer and sent to the snoop
filter. The filter may first snoop the other hosts with BISnp and releases the
header with a grant, after which it leaves for the crossbar like a private
header. A header that cannot be translated is answered with an error
completion. The messages and the outcome of each case are given in the
interface specification, sections 4 to 7.

1.2 Throughput and latency
--------------------------

The slice is designed for four translations per cycle, one per port, of which
two on average are to shared segments. The goal is at least 3.96 translations
per cycle on the sustained workload of section 10. A private header leaves
within 10 cycles of its acceptance under the conditions of the interface
specification, section 5.4. Note that one of them is not contention for the
output. A WRITEBACK that waits for a free entry of the shared buffer holds the
headers behind it until the filter frees an entry. A shared header waits for its
grant, so its latency depends on the snoops that the filter sends for it.

1.3 Cell count
--------------

Sizes are counted in cells of the synthesized netlist of one level, leaving out
buffers, inverters inserted as buffers and tie cells. This is the count that
sign-off reports as ``logic_cells``. The count of the top holds only its own
logic. The estimates are 25,000 cells per partition and 16,000 at the top.

The sizing parameter is ``DECODERS``, the number of HDM decoders per partition.
It is set once, after the first synthesis, to the value whose count lies
nearest 25,000 cells per partition. A value of 8 is expected and any value from
4 to 16 is accepted. It stays the default of the RTL, because the top
instantiates the partition without overriding it. Throughput does not depend on
it. The top is expected to exceed 16,000 cells, because each filter lane has
a copy of the F1 logic (section 3.2), and the first synthesis gives its figure.

The measured counts are the sign-off command's logic cells in the recorded
whole runs P11 and T9. The top's own logic is 43,651 cells, 2.7 times the
estimate, and neither is padded nor cut to meet it. The four filter lanes of
DR-1 hold most of it. The table below gives the count by module, from a
synthesis that keeps every module (``make sizes``), whose total lies 2.6% above
the flat count because logic is not merged across module borders. That
synthesis groups the cells at a module's border into the module, so the SRAM
wrappers, which hold no logic of their own, are given the cells at their
pins.

===========================================  ======  ======  =====
Part of the top                              Copies  Cells   Share
===========================================  ======  ======  =====
Filter lanes: lookup, ways, SEC-DED, update  4       25,712  57.4%
Snoop trackers, one in each lane             4       9,716   21.7%
Logic at the filter SRAM pins                16      1,915   4.3%
BISnp senders                                4       1,727   3.9%
Request arbiter                              1       1,113   2.5%
Filter registers and counters                1       954     2.1%
Filter glue, answer, collect, init           1       2,130   4.8%
Register ring node                           1       1,044   2.3%
Top glue and reset synchronizers             1       484     1.1%
Total                                                44,795  100%
===========================================  ======  ======  =====

The partitions' snoop relays and shared buffers are counted in the
partitions. Buffers that layout adds are not logic cells, so the placed
instances of section 6.2 are more than these counts.

2 Port partition
================

2.1 Pipeline
------------

A header to a private segment passes the nine stages below. Each stage ends in
a ``clk`` register, and the nine stages fit the 10-cycle bound of section 1.2.

=====  =========================================================================
Stage  Work
=====  =========================================================================
1      Input register behind the valid/ready skid buffer
2      Range compare of the address with each committed decoder, hit select,
       fields of the hit decoder captured with the header
3      Interleave target, by bit select for 1 to 16 ways and by residue mod 3
       for 3, 6 and 12 ways
4      Device address, with the interleave bits removed and a division by 3
       where needed
5      Segment index add and SRAM address (the SRAM input register is the
       stage register)
6      SRAM read data, bank mux and SEC-DED syndrome, captured in the cycle
       after the read
7      Correction, descriptor checks (valid, permissions, shared) and
       descriptor add
8      Header rewrite and merge with granted shared headers
9      Output register at the south edge
=====  =========================================================================

2.2 Decoders and segment table
------------------------------

The decoders are held in flops. Each has a staging copy written from the ring
and an active copy that a commit loads in one core cycle (interface
specification, section 5.1). A header carries the fields of its hit decoder
from stage 2 onward, so it is finished under one configuration even when a
commit follows it.

From release 1.1 each decoder also has a lock flop beside its committed flop,
on the ungated core clock and cleared only by the core reset. A commit that
writes 1 in bit 1 of the control register sets it, and while it is set every
write to that decoder's registers is refused (interface specification,
section 9.2). The refusal also closes the enables of the decoder's five clock
gates, so a refused write loads no staging field and no active copy. Decoding
does not read the lock, so the pipeline, its latency and throughput are those
of release 1.0.

The segment table has 1,024 entries of 64 bits, spread over the four SRAMs by
the low two bits of the entry index. A lookup therefore reads one SRAM, and the
bank mux in stage 6 selects its word. The SRAMs have a single port and their
read data changes at each access. A table access from the ring takes the
stage-5 slot for this reason. Stages 1 to 5 hold for one cycle while it goes
in, and stage 6 has already captured the read ahead of it, so no header in
flight sees a word read for another access. The table is not initialized by
hardware.

2.3 Shared headers and snoop relay
----------------------------------

A header whose descriptor is shared, and that passes its checks in stage 7,
enters the 15-entry shared buffer (interface specification, section 6). The
buffer sends one request per cycle on ``sf_req`` and takes up to four answers
per cycle on ``sf_gnt``, one from each filter lane, in any order. A granted
header joins the output at stage 8, where private headers go first until a
granted header has waited the aging limit of 32 cycles.

The buffer's size and the aging limit follow from the sustained workload, in
which each port parks a shared header about every second cycle. A header that
needs a snoop stays about 43 cycles from parking to output, 16 of them at the
host, and one that needs none about 12. The table below gives the slice's
translations per cycle on that workload (top testbench, seeds 1 to 6, on the
RTL before writebacks took priority on ``sf_req``; the RTL with that priority
gives 3.985 to 3.992 at 15 entries and 32 cycles). With
12 entries the buffer fills and reads get RETRY completions, and a short aging
limit stalls the input whenever a grant ages.

=========  ============  ======================
Entries    Aging limit   Translations per cycle
=========  ============  ======================
12         8             3.749 to 3.773
12         32            3.902 to 3.929
15         8             3.760 to 3.780
15         16            3.913 to 3.934
15         32            3.982 to 3.989
=========  ============  ======================

BISnp from the filter arrive on ``sf_snp``. The reverse map of the interface
specification, section 6.3, replaces the device line address with the address
of the line in the host's map, and the snoop leaves on ``bisnp``. BIRsp
from the host return on ``sf_rsp``. A BISnp taken on ``sf_snp`` leaves on
``bisnp`` 5 cycles later while ``bisnp_ready`` is high, passing a registered
skid buffer at each end. A BIRsp taken on ``birsp`` is presented on ``sf_rsp``
in the next cycle. The back-invalidate channel of each host stays with its
port partition.

3 Snoop filter
==============

3.1 Organization
----------------

The filter records, for each line of the shared segments, which of the four
hosts may hold it. A line is named by its device and device line address. The
filter has 2,048 entries in two set banks of 256 sets by 4 ways. Each way of a
bank is split by the high bit of the set index over two
``fakeregfile_128x64`` SRAMs, which gives 16 SRAMs.

Each SRAM is a 1R1W macro, so each half of a bank can serve one lookup per
cycle. The filter is therefore built as four lanes (bank and half), each with
four way SRAMs, a pipeline and a tracker. Four lanes serve the demand of two
shared headers per cycle with room for the uneven spread of lines over the
lanes, which two lanes cannot absorb (design review, DR-1). The four ports
arbitrate round robin into each lane. The lane and row of a line follow from
its set index (interface specification, section 7.2).

3.2 Lane pipeline
-----------------

Each lane runs one lookup per cycle through the three stages below.

=====  =========================================================================
Stage  Work
=====  =========================================================================
F0     Arbitration, set index, SRAM read address, tracker compare, request
       decode
F1     Registered read data, bypass, 4-way tag compare, way select, presence
       merge, victim choice beside the compare (from the valid bits and a
       pointer per lane), check-bit syndromes
F2     Action (grant, park, retry, hosts to snoop), check-bit encode, SRAM
       write, tracker allocation
=====  =========================================================================

F1 holds the longest path of the filter. The action is decided in F2 and the
tracker compare is made in F0 to keep F1 within the cycle, and F1 may use LVT
and SLVT cells within the SLVT limit of section 11 (design review, DR-11).

3.3 Bypass and last-write register
----------------------------------

A lookup must see all updates to its set made by the lookups ahead of it. The
read address is driven in F0 and the read data is registered into F1. An update
is written on the clock edge that ends F2, and a read of the same row on that
edge returns the old word. Two updates can therefore be missing from the data
that a lookup holds in F1:

- the update of the lookup one cycle ahead, which is in F2 in the same cycle,
- the update of the lookup two cycles ahead, written on the edge that captured
  this lookup's read.

F1 takes the first from F2 and the second from a last-write register, which
holds the last write of the lane for one cycle. A lookup three or more cycles
behind reads the written word. The tracker compare in F0 likewise includes the
entries that the lookups in F1 and F2 allocate, so a line entered into the
tracker by one lookup is seen by the next. The SRAM models of the project
return the old word on a read and write of one row on one edge (unit
description, section 2.2), so the testbench exercises both bypasses.

3.4 Tracker and BISnp senders
-----------------------------

Each lane has a tracker of 8 entries, 32 in the filter. An entry holds a line
with BISnp outstanding, the hosts still to be snooped, the hosts still to
answer, and the requests parked on the line (interface specification, section
7.4). An entry lives about 4 + H cycles, where H is the time a host takes to
answer a BISnp. The trackers and the shared buffers are sized for H = 16
cycles. A lookup that finds no free entry is answered with a retry and changes
nothing, so a full tracker costs throughput but does not hold a lane (design
review, DR-4 and DR-5).

F2 only marks in the entry the hosts to be snooped. One sender per host takes
the marked snoops of all 32 entries and sends them on that host's ``sf_snp``
channel as the channel allows, serving the lanes in round-robin order. A slow
or stalled snoop channel therefore does not stop a lane. BIRsp are always
accepted and are matched to their entry by entry number, host and line check.

3.5 Check bits and initialization
---------------------------------

Check bits are checked in F1 with the code of the interface specification,
section 7.1. A single-bit error stalls the lane while the entry is corrected,
written back and looked up again. A double-bit error invalidates the way and
sets the fatal-error flag, because the address of the line is then lost and its
holders cannot be snooped.

After a core reset the filter writes the all-zero codeword into all rows of
the 16 SRAMs in parallel, which takes 128 cycles, and accepts no ``sf_req``
until it ends. Without this the power-up contents would be read as false
entries or as double-bit errors (design review, DR-7).

3.6 Protocol
------------

The requests, their outcomes and the rules that hosts must follow are given in
the interface specification, sections 7.3, 7.4 and 8. Two Murphi models, run
by ``make model``, check the protocol together with these rules. The model
``filter_messages`` has two hosts and two lines in one set of one way, with
writebacks. The model ``filter_lane`` follows one lane cycle by cycle, with its
tables, the bypass and last-write register, the check-bit stall, and the
tracker with park, replay and retry.

4 Register ring
===============

A 16-bit register ring on ``ring_clk`` connects a node at the top (hop 0) and
one in each partition (hops 1 to 4). It enters at ``ring_in`` in the southwest
corner, passes the top node and partitions 0 to 3, and returns to ``ring_out``
in the southwest corner. Flits move one node per cycle. Packets are addressed
by hop count, so the four partitions are identical and need no identity pins.

The ring reads and writes the decoders, the segment table, the reverse-map
windows, the filter control and error registers and the counters. Each node
carries its accesses into the core domain by a four-phase request and
acknowledge handshake, with address and data held stable (unit description,
section 2.4). The packets and registers are given in the interface
specification, section 9.

5 Clocks, resets and modes
==========================

5.1 Clocks and modes
--------------------

The two clocks are listed below. The constraints of each mode name each clock
after its port.

==========  ==========  ===========  ============  ============================
Clock       Port        func period  shift period  Relation
==========  ==========  ===========  ============  ============================
Core        clk         1.000 ns     10 ns
Ring        ring_clk    10 ns        10 ns         asynchronous to ``clk``
==========  ==========  ===========  ============  ============================

There are two modes, named ``func`` and ``shift`` in the constraint files and
in the sign-off configuration. In ``func``, ``scan_en`` and ``scan_mode`` are
held at 0. In ``shift`` both are held at 1 and both clocks run at 100 MHz.

5.2 Resets
----------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. At each level each pin is sampled by a reset synchronizer
(``atu_reset_sync``) of its domain, two plain flops of the domain's clock.
``stage1`` samples the pin and ``stage2`` samples ``stage1``. The output of
``stage2``, or the pin itself when ``scan_mode`` is 1, is the reset of every
register of the domain. The instances are ``u_core_reset`` and
``u_ring_reset`` in the partition, and ``u_core_reset_sync`` and
``u_ring_reset_sync`` at the top.

No flop of the synchronizer is cleared asynchronously, so the reset asserts
and releases at a clock edge. The registers take it synchronously in their
data logic, because no ASAP7 scan flop has an asynchronous reset. The
two-flop crossing synchronizers of the ring nodes take it on their clear pin,
which also changes only at a clock edge. Every register of a domain therefore
enters reset at the same edge and leaves it at the same edge. The first flop
may go metastable on either edge of the pin, and the second gives it a cycle
to settle. The timing is listed below, counting edge 1 as the first rising
edge of the domain's clock after the pin changes. The edge in parentheses
applies when the first flop goes metastable.

=========  ===================  ===================  =====================================
Pin        ``stage1`` follows   ``stage2`` follows   Registers
=========  ===================  ===================  =====================================
Falls      edge 1 (2)           edge 2 (3)           take their reset values at edge 3 (4)
Rises      edge 1 (2)           edge 2 (3)           act on their inputs from edge 3 (4)
=========  ===================  ===================  =====================================

For the worst phase the registers are reset at most 3 ns (core) or 30 ns
(ring) after the pin falls, because the metastable case arises only when the
pin falls just before an edge.

In the partition, ``rst_n`` itself also holds the eight handshake outputs
low from the moment it falls. Each is gated by the AND of the pin and the
synchronized reset, so it stays low until the core registers have left
reset. The top has no such hold. The outputs and the effect on traffic in
flight are given in the interface specification, section 10.

Each level has its own synchronizers, so the partitions and the top may enter
and leave a core reset up to one ``clk`` cycle apart. This is harmless,
because the filter accepts no ``sf_req`` during its initialization and no
filter channel has a transfer outstanding after a reset.

A core reset alone resets the nine pipeline stages, the shared buffers, the
counters, the filter lanes and the trackers. Of the decoders it clears only
each decoder's committed and locked bits, and of the reverse-map windows only
each window's valid bit. The staging and active decoder fields and the window
fields keep their values, and they read back random after power-up. The
filter then initializes its SRAMs (section 3.5), while the segment SRAMs keep
their contents. The filter no longer knows which hosts hold a line, so a core
reset ends coherence of all shared lines, and the hosts must prepare for it
as the interface specification, section 8, requires. The ring domain keeps
running.

A core reset during a ring access to the segment table or to a register
either lets the write that is already under way complete with the address
and data that software gave, or stops it before it starts. It never leaves a
mix of the two. The ring side of each node synchronizes the core domain's
reset state, the output of the core synchronizer (``stage2``), into the ring
domain. When it sees the core domain in reset during an access, it abandons
the handshake and answers with status 1.

A ring reset alone clears the ring nodes and drops the packets on the ring.
The core side of an access in flight finishes the access that it has started
and lowers its acknowledge, and every core register keeps its value.
Translation goes on.

No port or crossing accepts a transfer into logic that is in reset. While the
core domain is in reset, its ready and valid outputs are low, the core side
of each ring node takes no request, and the filter channels between the
levels are idle. While the ring domain is in reset, the nodes take no flit
and raise no request into the core domain. The behaviour at the ports is
given in the interface specification, section 10.

The interface specification, section 10, requires each reset to stay low for
at least 4 ``ring_clk`` cycles (40 ns). The steps that this length must cover
are listed below, counted for the worst phase of the asynchronous clocks.

==============  ======  =======  ============================================================
Clock           Cycles  Time     Step
==============  ======  =======  ============================================================
clk             3       3 ns     The core synchronizer's two flops take the falling pin, and
                                 the next edge resets the core registers, the nine pipeline
                                 stages included
ring_clk        3       30 ns    The ring synchronizer's two flops take the falling pin, and
                                 the next edge resets the ring registers
clk, ring_clk   2 + 3   32 ns    The core synchronizer's output falls (at most 2 ns). The ring
                                 side of a node takes it through its own two-stage
                                 synchronizer and at the next edge abandons the handshake
                                 with status 1
==============  ======  =======  ============================================================

The longest step takes about 32 ns, which leaves 8 ns of the 40 ns as margin.
A pin held low for 40 ns is sampled low by the first flop at no fewer than
three ``ring_clk`` edges, even if the first sample goes metastable, so the
ring registers see the reset at three or more edges where one is enough. The
core side of the handshake does not set the length, because a node raises a
new request only after the acknowledge of the previous one has fallen.

5.3 Scan and clock gating
-------------------------

All flops outside the crossing synchronizers (``atu_sync``) are scan flops,
the reset synchronizers' flops included, and the chains are given
in the interface specification, section 11. Chains 0 to 6 hold ``clk``
registers and chain 7 holds ``ring_clk`` registers, so no chain mixes the
clocks, and no chain ends on the first stage of a synchronizer. Clock gates are
ICG cells with ``scan_en`` as test enable. SRAMs, clock gates and synchronizers
are used only through their wrappers (``atu_seg_ram``, ``atu_sf_ram``,
``atu_clock_gate``, ``atu_sync``, ``atu_reset_sync``).

6 Floorplan
===========

6.1 Utilization
---------------

Utilization is the area of the standard cells plus that of the macros, divided
by the core area, measured on the routed database. The standard cells include
taps and clock and repair buffers and exclude fill and decap cells. At the top,
each partition counts with its full outline. The target is 54% in the partition
and 52% at the top.

6.2 Sizes
---------

The first outlines are derived from the cell estimates, with 0.36 um2 for a
scan flop (SDFHx1) and 0.10 um2 for the mean logic cell. The flops of a
partition are mainly the two copies of the decoders and the reverse-map
windows (about 2,000), and the stage registers, skid buffers and shared buffer
(about 3,000). The flops of the top are mainly the 32 tracker entries (about
3,000), the registers of the four lanes (about 3,000) and the senders and ring
node (about 500). The derivation is given below.

===========================  ===================================  ===================================
Item                         Partition                            Top
===========================  ===================================  ===================================
Flops                        5,000 x 0.36 = 1,800 um2             6,500 x 0.36 = 2,340 um2
Other logic cells            20,000 x 0.10 = 2,000 um2            9,500 x 0.10 = 950 um2
SRAMs                        4 x 16.72 x 42.0 = 2,809 um2         16 x 8.36 x 33.6 = 4,494 um2
Partitions at full outline                                        4 x 12,305 = 49,220 um2
Total                        6,609 um2                            57,004 um2
Area at target utilization   6,609 / 0.54 = 12,239 um2            57,004 / 0.52 = 109,623 um2
Outline                      about 107 x 115 um (12,305 um2)      2:1, about 470 x 235 um (110,450 um2)
===========================  ===================================  ===================================

The row of four partitions with three 10 um channels is 458 um long, which
leaves 6 um at each end of the die. This estimate puts the row 3 um below the
north edge, so the band under it is 117 um deep. The laid-out row lies
8.046 um below it (section 6.3). Taps and clock and repair buffers are not in
these estimates. The outlines are set again from the first synthesis with them
included, and the floorplan description gives the sizes then used.

The final layouts of runs P11 and T9 hold the instances listed below. Placed
instances are the sign-off command's count of the routed database, with taps,
repair and clock buffers, and without fill.

=========  ===========  ================  ======  ================
Level      Logic cells  Placed instances  Copies  In the slice
=========  ===========  ================  ======  ================
atu_port   26,234       32,486            4       129,944
atu_slice  43,651       65,778            1       65,778
Slice      148,587      195,722                   195,722
=========  ===========  ================  ======  ================

The slice holds 195,722 placed instances and 32 SRAMs, against the 116,000
and 32 of the requirements. The top's own logic is 2.7 times its estimate
(section 1.3), and layout adds 47,135 instances (taps, clock, repair and
port buffers) to the logic cells of the slice.

6.3 Placement
-------------

The placement of the macros, logic and pins is listed below.

=====================  ===========================================================
Item                   Placement
=====================  ===========================================================
Die                    2:1 rectangle, partitions in a row along the north edge,
                       8.046 um below it, filter in the south band
Channels               10 um between partitions, at most 12 um
Partition SRAMs        two on the west core edge and two on the east, flush with
                       the edge, pin edges facing the centre
Partition logic        decode in the north half, bank mux and descriptor logic
                       between the SRAMs, rewrite and output along the south edge
Partition pins         host groups on the north edge, crossbar and filter
                       channels and ``clk`` on the south edge, ring and scan on
                       the west and east edges near the south corners
Filter logic           in the south band, centred between partitions 1 and 2
Filter SRAMs           the four SRAMs of a lane in two mirrored pairs with their
                       pin edges facing the lane's logic, the four lanes side by
                       side across the centre of the south band
Top pins               host groups on the north edge over their partition,
                       crossbar groups on the south edge under their partition,
                       clocks, resets and ring at the southwest corner, test on
                       the west edge
=====================  ===========================================================

6.4 Routing layers
------------------

The partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. The host pins of a partition are on M5. The crossbar buses run from
the south edges of the partitions to the south edge of the die over the filter
region, on M5 and M7 above the SRAM obstructions, which reach M4.

7 Clock tree
============

The clock pins are at the southwest corner, where the clock spine of the switch
arrives. The top's tree runs one trunk from the ``clk`` pin to a root under the
centre of the band between the partition row and the filter region. From the
root, branches of equal delay run to the ``clk`` pins of the four partitions,
at the middle of their south edges, and to the filter region. The branches are
matched within 20 ps. SRAM clock pins are taken off the macro tree that the
tree builder makes and are hung on the register tree, because the builder
otherwise clocks the SRAMs well ahead of the registers around them.
``ring_clk`` has a separate tree with the same limits.

Insertion delay is counted flat across both levels, from the clock pin to every
register and SRAM clock pin, at SS with a 5% late derate. It must be at most
595 ps, with at most 100 ps of skew. Skew is budgeted as the imbalance of the
tree plus 10% of the latency that two sinks do not share, which is what the 5%
early and late derates take from it. The trunk is shared by all sinks. It
covers about 350 um of the 530 um from the pin to the ``clk`` pin of partition
0 or 3, and is counted as at least 150 ps of the top's 350 ps. The budget is
derived below.

==================================================  ========  ================================
Item                                                Budget    Derivation
==================================================  ========  ================================
Insertion, flat, SS, 5% late derate                 595 ps    sign-off target
Insertion before derating                           565 ps    595 / 1.05 = 567, rounded down
Top, clock pin to a partition's ``clk`` pin         350 ps
Partition, ``clk`` pin to its registers and SRAMs   200 ps
Reserve                                             15 ps     565 - 350 - 200
Skew                                                100 ps    sign-off target
Branch matching                                     20 ps
Derate on unshared latency                          40 ps     10% of at most 350 + 200 - 150
Imbalance below the branch ends                     40 ps     100 - 20 - 40
==================================================  ========  ================================

8 Power grid
============

The layers of the power grid are listed below.

==========  ===================================================  ================
Level       Layers                                               Supply pins
==========  ===================================================  ================
Partition   M1 and M2 rails, M5 and M6 straps                    M6
Top         M7 straps over the partitions to their M6 pins,      M9, at the bump
            M8 and M9 mesh                                       positions
==========  ===================================================  ================

Static IR drop must stay within 3% per rail over both levels, with each SRAM
taken at 3 mW. The drops of the two levels add, so the limit is split as 1.0%
inside a partition and 2.0% at the top. The SRAMs take 12 mW in each partition
and 48 mW at the top, 96 mW in the slice. The power of the logic is computed
from the activity of the sustained workload (section 10).

9 Interface budgets
===================

The budgets of the top-level ports in ``func`` are listed below. They are input
and output delays from the mean clock arrival at the port registers.

==================  =============================================  ================  ===========
Interface           Ports                                          Edge              Budget
==================  =============================================  ================  ===========
Host request        ``req<p>_valid``, ``req<p>_hdr``,              North             450 ps
                    ``req<p>_ready``
Error completion    ``cpl<p>_*``                                   North             450 ps
BISnp               ``bisnp<p>_*``                                 North             450 ps
BIRsp               ``birsp<p>_*``                                 North             450 ps
Crossbar            ``xbar<p>_*``                                  South             550 ps
Register ring       ``ring_in_*``, ``ring_out_*``                  Southwest corner  4 ns each way
Clocks and resets   ``clk``, ``ring_clk``, ``rst_n``,              Southwest corner  resets
                    ``ring_rst_n``                                                   asynchronous
Test                ``scan_en``, ``scan_mode``, ``scan_in``,       West              ``shift``
                    ``scan_out``                                                     constraints
==================  =============================================  ================  ===========

Inputs are taken as driven by an x4 buffer of the base threshold voltage,
and outputs as loading 5 fF. No limit fixes these values, so the sign-off
configuration of the project states them. The budgets of the partition's ports
are derived from these in the constraints description.

10 Sustained workload
=====================

The throughput goal is measured by the top-level testbench on the workload
below, with hosts that follow the rules of the interface specification,
section 8.

==================  ==========================================================
Parameter           Value
==================  ==========================================================
Offered load        a header on each port in each cycle
Shared headers      each header is to a shared segment with probability 1/2
Shared lines        drawn at random over all four lanes from a footprint that
                    fits the filter (for example 1,024 lines in its 2,048
                    entries)
Request classes     by the host's state of the line: a line in I is read with
                    RD_SHARED (85%) or RD_OWN (15%), a line in S is evicted,
                    a line in E is written (which makes it M) or evicted with
                    equal chance, and a line in M is written back
BISnp answer        16 cycles
Length              at least 4,000 cycles after warm-up
Figure              ``translations_per_cycle``, the headers sent on the four
                    crossbar ports per cycle, at least 3.96
==================  ==========================================================

The goal applies to this mix. Exclusive reads cost throughput, and with
30% of the reads from I exclusive the figure falls to about 3.76. A second
run with a footprint larger than the filter records the same figure under
victim evictions, without a goal.

11 Sign-off targets
===================

11.1 Targets
------------

The targets of both levels are listed below with the check that measures each.

===================  ===========================================================  ==============================
Target               Value                                                        Checked by
===================  ===========================================================  ==============================
Corners              setup and hold at SS (0.63 V, 100 C), hold also at FF        sign-off
Clocks               section 5.1                                                  sign-off
Uncertainty          setup 30 ps, hold 8 ps, in both modes                        sign-off
OCV                  5% early and late, on cells and nets                         sign-off
Port budgets         section 9                                                    sign-off
Modes                ``func`` and ``shift``, full scan, clock gating              sign-off, scan shift simulation
Latency              private header within 10 cycles (section 1.2)                testbench
Throughput           at least 3.96 translations per cycle (section 10)            testbench
Floorplan            section 6.3, channels at most 12 um                          floorplan check
Utilization          54% partition, 52% top (section 6.1)                         floorplan check
Routing layers       partition M1 to M6, top M1 to M7, M8 and M9 power only       sign-off, floorplan check
Threshold voltage    SLVT at most 32% of instances                                project script
Clock tree           insertion at most 595 ps, skew at most 100 ps, flat at SS    flat clock check
                     (section 7)
Power grid           static IR drop at most 3% per rail, 1.0% partition and       sign-off
                     2.0% top, 3 mW per SRAM
===================  ===========================================================  ==============================

11.2 Flow results
-----------------

The flow generates its technology set-up from the installed ASAP7 platform at
build time and only restricts it with the routing layers of section 6.4, a
dont-use list, the SLVT limit, per-layer RC for estimation and a written clock
margin for each stage. The flow must show the three results below.

==================  ==========================================================
Result              Requirement
==================  ==========================================================
RC estimate         per-layer R and C within 5% of OpenRCX extraction on the
                    routed nets of the block
Slack estimate      global-route endpoint slack within 30 ps of extracted
                    slack, for 90% of the endpoints within 150 ps of failing
Stage margins       on the final run, the WNS of each stage within its margin
                    of the signed-off figure
==================  ==========================================================

12 Release 1.1
==============

12.1 ECO 1
----------

Release 1.1 adds the decoder lock of section 2.2 to the frozen design of
release 1.0 as a functional ECO on the routed partition. The released RTL,
testbench, test cases and scripts are not edited. The change is a set of
patches (``eco/eco1``), which make applies to a copy of the sources. The copy
is synthesized with the released synthesis script, and a script changes the
routed partition database of release 1.0, which make rebuilds first.

The ECO's endpoints are every register data pin and every clock-gate enable
whose function differs between the released layout's netlist and the patched
synthesis. Both netlists are swept together by SAT, which proves the nets that
are equal in both. From each changed endpoint back, a released gate is kept
where all its loads want the new function and the new netlist has a gate of
the same function there, and only its differing inputs move. Elsewhere the
new logic is copied from the patched synthesis down to nets proved equal, and
the gates left without loads are removed. New cells are placed beside their
loads with every start cell held, the 16 lock registers are clocked from the
leaf nets of the committed registers and stitched into chain 4 ahead of them,
and only the touched nets are routed again. The released finish stage, GDS
merge and view scripts then run on the result.

Chain 4 grows from 1,204 to 1,220 flops in each partition and from 5,974 to
6,038 at the slice. The top's layout database is not changed. Its GDS is
merged again with the patched partition, and its timing reads the
partition's new views.

12.2 ECO targets
----------------

Release 1.1 is signed off on the same locked limits as release 1.0, with the
ECO's own targets below. Each level has an ECO sign-off configuration with a
frozen table against its release 1.0 database.

=========  ==================================================================
Level      Target
=========  ==================================================================
Partition  ports, pins, pin order and outline unchanged, no start cell moved,
           cells removed only the gates left dead, at most 200 cells added,
           the clock tree changed only by the 16 new sinks, worst setup and
           hold slack within 10 ps of release 1.0 (+57.6 and +12.5 ps)
Top        netlist, placement, clock tree, pins and every routing layer
           unchanged, worst setup and hold slack within 10 ps of release 1.0
           (+56.7 and +9.8 ps)
=========  ==================================================================
