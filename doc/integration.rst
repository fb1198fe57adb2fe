.. ==========================================================================
.. integration.rst : notes for integrating the slice into the chip
.. ==========================================================================

================================
salekhard-atu integration notes
================================

1 Block
=======

``atu_slice`` is one address translation slice of the switch, a hardened block
in ASAP7 that runs at 1.0 GHz. It contains four copies of the hardened
partition ``atu_port`` (``u_port0`` to ``u_port3``, numbered from west to
east), the snoop filter and a register ring node, with 32 SRAMs in all. Its
function and clocking are given in *salekhard-atu specification*, and its
ports, messages and registers in *salekhard-atu interface*. The main figures
of the signed-off layouts of both levels are listed below.

=========================  ======================  ========================================
Figure                     atu_port                atu_slice
=========================  ======================  ========================================
Die                        123.714 x 132.300 um    559.116 x 279.450 um
Core                       121.554 x 130.140 um    556.956 x 277.290 um
Utilization                54.3%                   51.4%
Logic cells                26,234                  43,651 own, 148,587 with the partitions
Placed instances           32,486                  65,778 own, 195,722 with the partitions
Registers                  8,612                   8,287 own
SRAMs                      4 fakeram_256x64        16 fakeregfile_128x64, 32 with the partitions
Signal ports               660                     1,760
Setup slack, SS, func      +57.6 ps                +56.7 ps
Hold slack, FF, func       +12.5 ps                +9.8 ps
Power, sustained workload  35.9 mW                 289.9 mW, partitions included
=========================  ======================  ========================================

Source: the whole sign-off runs P12 and T9 of commit ``f01f504`` in
``build/signoff_port_full`` and ``build/signoff_slice_full``
(``report.json``; P12 repeats the recorded run P11 on the same layout), whose
figures the release run R1 of release 1.0 (commit ``173a1cc``) repeated on the
same layouts, and
the port count of the
final layouts (``build/atu_port/7_final.def``, ``build/atu_slice/7_final.def``).

2 Views
=======

``make handoff`` gathers the views of both levels from the final layouts
into ``build/handoff``, one folder for each level. The files of a level are
listed below, with ``<level>`` standing for ``atu_port`` or ``atu_slice``.

==============================  ==========  =======================================================
File                            Levels      Content
==============================  ==========  =======================================================
``<level>.v``                   both        Final netlist without supply pins
``<level>.pg.v``                both        Final netlist with ``VDD`` and ``VSS`` on every cell,
                                            SRAM and partition
``<level>_<corner>.spef``       both        Parasitics of the final layout at the slow and the fast
                                            corner (``ss``, ``ff``), extracted by OpenRCX
``<level>.gds``                 both        Layout. The slice's holds the partitions' layout.
``<level>.func.sdc``            both        Constraints of the functional mode
``<level>.shift.sdc``           both        Constraints of the scan shift mode
``atu_port.lef``                atu_port    Abstract of the partition, as the top reads it
``atu_port_<corner>.lib``       atu_port    Timing model of the routed partition at one corner
                                            (``ss``, ``tt``, ``ff``), as the top reads it
``correlation.txt``             both        Wire values, global-route slack and stage slack of the
                                            flow against extraction and sign-off
``tech/tech.tcl``               both        Technology set-up: libraries, dont-use list, SLVT limit
                                            and layer ranges
``tech/rc_<level>.tcl``         both        Per-layer R and C that the flow estimates wires with
``tech/margins.tcl``            both        Setup margin of each stage of the flow
==============================  ==========  =======================================================

Source: ``build/handoff/MANIFEST``. The manifest of the release build of
release 1.0 (commit ``173a1cc``, release run R1) is kept as
``runs/handoff_manifest.txt``.

The manifest gives the size, SHA-256 checksum and building commit of every
file, so a received copy can be checked against it. Both netlists leave out
the taps and fillers, which carry no logic. The kit's extraction rules hold a
single model, so the slow and the fast SPEF hold the same extraction, as
sign-off reads it at every corner. The
technology set-up is generated by the flow from the installed ASAP7 platform,
and its paths are those of the build machine. The slice has no abstract or
timing view of its own (section 12).

3 Outline and blockages
=======================

The slice is a 2:1 rectangle with the four partitions in a row along its
north edge and the filter with its 16 SRAMs in the south band. The outline and
the partition placement are listed below, in um from the lower left corner of
the die.

=============  ====================  ===========================================
Item           Value                 Note
=============  ====================  ===========================================
Die            559.116 x 279.450     Core margin of 1.08 on every side
u_port0        at 17.088, 139.104    R0
u_port1        at 150.816, 139.104   R0
u_port2        at 284.544, 139.104   R0
u_port3        at 418.272, 139.104   R0
North space    8.046                 From the partitions to the north die edge
Channels       10.014                Between neighbouring partitions
=============  ====================  ===========================================

Source: final layout of the top (``build/atu_slice/7_final.def``) and its
settings (``flow/settings/atu_slice.tcl``).

Both levels use every metal layer up to their supply pins over their whole
outline, so the chip routes nothing across the slice on M1 to M9. The layers
in use are listed below.

=========  =======================  ==================  =======================================
Level      Signal wires             Supply              Seen from the level above
=========  =======================  ==================  =======================================
atu_port   M2 to M6                 M1, M2, M5, M6      Obstruction on M1 to M6 over the whole
                                                        outline, pins on M4 and M5
atu_slice  M2 to M7                 M1, M2, M5 to M9    GDS only, M8 and M9 mesh over the core
=========  =======================  ==================  =======================================

Source: wire length by layer in the whole runs (``build/signoff_port_full``,
``build/signoff_slice_full``), the partition abstract
(``build/atu_port/atu_port.lef``) and the grid settings of both levels
(``flow/settings/atu_port.tcl``, ``flow/settings/atu_slice.tcl``).

M1 carries only cell pins and rails at both levels. Inside the slice the top
crosses the partitions on M7 alone, because their abstract blocks M1 to M6.

4 Pins
======

4.1 Slice
---------

The signal pins of the slice are listed below by group. Each pin is a 0.024 x
0.084 um rectangle at the die edge. Positions are in um along the edge,
counted from the west end of the north and south edges and from the south end
of the west edge.

================  ==================================================  =====  =====  ===================
Group             Ports                                               Edge   Layer  Position
================  ==================================================  =====  =====  ===================
Host, port 0      ``req0_*``, ``cpl0_*``, ``bisnp0_*``, ``birsp0_*``  north  M5     18.108 to 139.740
Host, port 1      ``req1_*``, ``cpl1_*``, ``bisnp1_*``, ``birsp1_*``  north  M5     151.836 to 273.468
Host, port 2      ``req2_*``, ``cpl2_*``, ``bisnp2_*``, ``birsp2_*``  north  M5     285.564 to 407.196
Host, port 3      ``req3_*``, ``cpl3_*``, ``bisnp3_*``, ``birsp3_*``  north  M5     419.292 to 540.924
Crossbar, port 0  ``xbar0_*``                                         south  M5     71.388 to 119.772
Crossbar, port 1  ``xbar1_*``                                         south  M5     205.116 to 253.500
Crossbar, port 2  ``xbar2_*``                                         south  M5     338.844 to 387.228
Crossbar, port 3  ``xbar3_*``                                         south  M5     472.572 to 520.956
Clocks, resets    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``    west   M4     38.364 to 40.284
Ring input        ``ring_in_valid``, ``ring_in_data``                 west   M4     40.188 to 41.916
Ring output       ``ring_out_valid``, ``ring_out_data``               west   M4     38.556 to 41.532
Test control      ``scan_en``, ``scan_mode``                          west   M4     97.692 to 140.892
Scan inputs       ``scan_in[7:0]``                                    west   M4     140.124 to 140.796
Scan outputs      ``scan_out[7:0]``                                   west   M4     166.908 to 167.580
================  ==================================================  =====  =====  ===================

Source: final layout of the top of commit ``f01f504``
(``build/atu_slice/7_final.def``).

The host group of port p lies over partition p and its crossbar group under
it. Clocks, resets and the ring share the stretch of the west edge 38 to 42
um above the southwest corner, where the clock spine of the switch arrives.

4.2 Partition
-------------

The signal pins of the partition are listed below in the same way. The
partition is placed R0, so its edges are those of the slice.

================  =======================================================  =====  =====  ==================
Group             Ports                                                    Edge   Layer  Position
================  =======================================================  =====  =====  ==================
Host              ``req_*``, ``cpl_*``, ``bisnp_*``, ``birsp_*``           north  M5     1.020 to 122.652
Crossbar          ``xbar_*``                                               south  M5     54.300 to 102.684
Filter channels   ``sf_*``                                                 south  M5     25.404 to 99.516
Clocks, resets    ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``         south  M5     54.492 to 69.276
Scan inputs       ``scan_in[7:0]``                                         west   M4     1.020 to 1.692
Ring input        ``ring_in_valid``, ``ring_in_data``                      west   M4     38.076 to 39.612
Test control      ``scan_en``, ``scan_mode``                               west   M4     8.604 to 34.140
Scan outputs      ``scan_out[7:0]``                                        east   M4     30.588 to 31.260
Ring output       ``ring_out_valid``, ``ring_out_data``                    east   M4     38.076 to 39.612
================  =======================================================  =====  =====  ==================

Source: final layout of the partition (``build/atu_port/7_final.def``) and
its abstract (``build/atu_port/atu_port.lef``).

4.3 Supply pins
---------------

The supply pins of each level are the straps of its top supply layer, listed
below. Each strap runs across the core.

=========  =====  =====  ==========  =====  ======  =====================================
Level      Net    Layer  Direction   Width  Straps  Centres (um)
=========  =====  =====  ==========  =====  ======  =====================================
atu_slice  VDD    M9     vertical    1.600  52      x = 5.880 to 556.680, every 10.8
atu_slice  VSS    M9     vertical    1.600  52      x = 3.080 to 553.880, every 10.8
atu_port   VDD    M6     horizontal  0.288  24      y = 1.977 to 126.177, every 5.4
atu_port   VSS    M6     horizontal  0.288  25      y = 1.593 to 131.193, every 5.4
=========  =====  =====  ==========  =====  ======  =====================================

Source: final layouts of both levels (``build/atu_slice/7_final.def``,
``build/atu_port/7_final.def``).

The chip feeds the slice at its M9 straps, at the bump positions. Inside the
slice, M7 straps join the M6 supply pins of the partitions.

5 Clocks
========

``clk`` and ``ring_clk`` are asynchronous to each other. Both enter on the
west edge of the slice, about 40 um above its southwest corner. Their periods and
trees are listed below, with positions in um from the lower left corner of
the die.

========  =======  =======  ====================================================================
Clock     func     shift    Pin and tree
========  =======  =======  ====================================================================
clk       1.0 ns   10 ns    Pin at 40.092 on the west edge, M4. A trunk of six BUFx16f cells
                            runs north along the west edge and then east to the root
                            ``clock_trunk_521703`` at (279.612, 120.690), in the middle of the
                            die. From the root, BUFx12f branches run to the ``clk`` pin of each
                            partition, in the middle of its south edge, and to
                            ``clock_branch_filter_021713`` at (280.908, 103.950), which drives
                            the tree of the top's registers and SRAMs.
ring_clk  10 ns    10 ns    Pin at 40.284 on the west edge, M4. One tree from the pin, rooted
                            at ``clkbuf_0_ring_clk`` at (1.512, 40.230), clocks the top's
                            ``ring_clk`` registers and the ``ring_clk`` pin of each partition.
========  =======  =======  ====================================================================

Source: constraints of both modes (``constraints/atu_slice.func.sdc``,
``constraints/atu_slice.shift.sdc``) and final layout of the top
(``build/atu_slice/7_final.def``).

Inside each partition both clocks enter on the south edge (section 4.2) and
drive trees rooted at ``clkbuf_0_clk`` and ``clkbuf_0_ring_clk``. The clock
arrivals at SS are listed below, counted flat over both levels from the clock
pins of the slice, with the late derate of 5%.

============================  ========  ==================  ==========
Sinks                         Clock     Arrival at SS       Limit
============================  ========  ==================  ==========
Registers of the top          clk       411.0 to 453.2 ps
SRAMs of the top              clk       428.1 to 449.3 ps
Registers of the partitions   clk       417.9 to 459.2 ps
SRAMs of the partitions       clk       428.5 to 454.3 ps
Insertion, all sinks          clk       459.2 ps            595 ps
Skew, all sinks               clk       48.1 ps             100 ps
Registers of both levels      ring_clk  276.5 to 288.2 ps
Insertion, all sinks          ring_clk  288.2 ps            595 ps
Skew, all sinks               ring_clk  11.8 ps             100 ps
============================  ========  ==================  ==========

Source: the project's flat clock check on the final layouts of commit
``f01f504`` (``build/checks/atu_slice/clock_tree_func_ss.log``).

The port budgets of section 7 count from the mean clock arrival at the port
registers of a level, which sign-off measures as below. A chip register that
exchanges data with the slice is best clocked at this arrival.

=========  ========  ========  ========  ========
Level      Clock     SS        TT        FF
=========  ========  ========  ========  ========
atu_slice  clk       400.8 ps  312.8 ps  267.0 ps
atu_slice  ring_clk  263.2 ps  208.4 ps  179.8 ps
atu_port   clk       180.3 ps  136.7 ps  113.8 ps
atu_port   ring_clk  79.9 ps   59.9 ps   49.9 ps
=========  ========  ========  ========  ========

Source: clock arrival figures of the whole runs in
``build/signoff_slice_full`` and ``build/signoff_port_full``. The
partition's figures count from its own clock pins.

6 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low. At each level each pin is sampled by a two-flop synchronizer of
its domain, listed below, so the reset of the registers asserts and releases
at a clock edge (slice specification, section 5.2). In the partition,
``rst_n`` also holds the handshake outputs low from the moment it falls.

============  ========  ======================  ========================
Pin           Domain    Synchronizer, top       Synchronizer, partition
============  ========  ======================  ========================
rst_n         clk       ``u_core_reset_sync``   ``u_core_reset``
ring_rst_n    ring_clk  ``u_ring_reset_sync``   ``u_ring_reset``
============  ========  ======================  ========================

Source: RTL of both levels and the crossings of the sign-off configurations
(``signoff/atu_port_r13.toml``, ``signoff/atu_slice_r13.toml``).

The registers behind the synchronizers are reset synchronously, so both
clocks must run while a reset is low. Each reset must stay low for at least 4
``ring_clk`` cycles (40 ns), as *salekhard-atu interface*, section 10,
requires. The constraints bound every path from a reset pin at 5 ns,
measured without clock latency, and check no hold on it. The top and the
partitions may leave a core reset one ``clk`` cycle apart. With ``scan_mode``
at 1 the reset pins pass straight through the synchronizers.

The power-up sequence is listed below.

====  ==========================================================  ==============================
Step  Action                                                      Time
====  ==========================================================  ==============================
1     Hold ``scan_en`` and ``scan_mode`` at 0, start both clocks
2     Assert ``rst_n`` and ``ring_rst_n``                         At least 40 ns, with both
                                                                  clocks running
3     Release both resets, in either order
4     Configure the partitions over the ring (section 9)          Once the core synchronizers
                                                                  have released
5     Start traffic. Shared headers wait for the filter's         128 ``clk`` cycles after the
      initialization (``init_done``, top register 0x0000, bit 1)  core release
====  ==========================================================  ==============================

Source: *salekhard-atu interface*, sections 9.3 and 10, and
*salekhard-atu specification*, section 5.2.

A ring request to the core domain while it is in reset is answered with
status 1. The effect of each reset alone is given in *salekhard-atu
interface*, section 10. A core reset alone clears the snoop filter and needs
the host sequence of section 8.

7 Interface timing
==================

Every clocked port is timed against its clock with the budgets below. A budget
is the delay that the chip may use outside the pin, on inputs and outputs
alike, counted from the mean clock arrival at the slice's port registers
(section 5). Every minimum delay is 0, so the chip keeps a hold check against
a source or sink that changes right at that arrival. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs load 5 fF. Clock uncertainty is 30 ps for
setup and 8 ps for hold, and cell and net delays are derated by 5% early and
late.

==========================================================  ========  =======  =======
Ports                                                       Clock     func     shift
==========================================================  ========  =======  =======
``req<p>_*``, ``cpl<p>_*``, ``bisnp<p>_*``, ``birsp<p>_*``  clk       450 ps   450 ps
``xbar<p>_*``                                               clk       550 ps   550 ps
``ring_in_*``, ``ring_out_*``                               ring_clk  4000 ps  4000 ps
``scan_in[6:0]``, ``scan_out[6:0]``                         clk       450 ps   2000 ps
``scan_in[7]``, ``scan_out[7]``                             ring_clk  4000 ps  2000 ps
==========================================================  ========  =======  =======

Source: ``constraints/atu_slice.func.sdc``, ``constraints/atu_slice.shift.sdc``
and the ``[[timing.port]]`` entries of ``signoff/atu_slice.toml`` and
``signoff/atu_slice.limits.toml``.

``rst_n`` and ``ring_rst_n`` have no budget and are bounded as section 6
gives. ``scan_en`` and ``scan_mode`` are held constant in each mode. The worst
port paths of the signed-off slice are listed below.

=============  ======  ==========  ==========================================================
Check          Corner  Slack       Path
=============  ======  ==========  ==========================================================
Output setup   SS      94.6 ps     ``u_port1/xbar_hdr[64]`` to ``xbar1_hdr[64]``
Output hold    FF      64.5 ps     ``u_port2/birsp_ready`` to ``birsp2_ready``
Input setup    SS      >= 61.3 ps  no input of ``clk`` among the five worst paths of ``clk``
=============  ======  ==========  ==========================================================

Source: slack check and timing reports of the whole run T9 in
``build/signoff_slice_full``.

The partition's own budgets, derived from the top's floorplan in
*salekhard-atu constraints*, section 4.3, are listed below. They take the
same drivers, loads and uncertainty. The host inputs of the
partition take a least input delay of -45 ps in both modes, because the top
clocks the partition's registers up to 45 ps after its own. Every other
minimum delay is 0.

=================================================  ========  =======  =======
Ports                                              Clock     func     shift
=================================================  ========  =======  =======
``req_*``, ``cpl_*``, ``bisnp_*``, ``birsp_*``     clk       500 ps   500 ps
``xbar_*``                                         clk       700 ps   700 ps
``sf_*``                                           clk       500 ps   500 ps
``ring_in_*``, ``ring_out_*``                      ring_clk  4500 ps  4500 ps
``scan_in[6:0]``, ``scan_out[6:0]``                clk       500 ps   2000 ps
``scan_in[7]``, ``scan_out[7]``                    ring_clk  4500 ps  2000 ps
=================================================  ========  =======  =======

Source: ``constraints/atu_port.func.sdc``, ``constraints/atu_port.shift.sdc``
and the ``[[timing.port]]`` entries of ``signoff/atu_port.toml``.

8 Host requirements
===================

The hosts must follow the handshake rules of *salekhard-atu interface*,
section 1, and its host rules, section 8. The coherence of shared segments
holds only for hosts that do. The rules that the chip must ensure are listed
below.

========  ========================================================================
Section   Rule
========  ========================================================================
1         A valid, once raised, is held with its payload unchanged until the
          transfer. Ready depends on valid only through registers.
8         A host has at most one request outstanding per line.
8         A host never drops a line silently. It sends EVICT, or WRITEBACK and
          then EVICT.
8         A host that holds a line in S and wants it exclusive evicts it, waits
          for the completion and then sends RD_OWN.
8         A host snooped on a modified line, or with a WRITEBACK outstanding for
          it, answers the BISnp only after its writeback completes.
8         A host answers every other BISnp at once, except that with a read
          outstanding for a line that it does not yet hold, it answers after the
          read's data.
4.3       A header answered with RETRY is sent again.
8, 10     Before a core reset alone, the hosts finish their shared requests,
          write back and drop their shared lines and abandon outstanding BISnps.
          At the reset they withdraw any BIRsp not yet transferred.
========  ========================================================================

Source: *salekhard-atu interface*, sections 1, 4.3, 8 and 10.

A core reset alone ends coherence of all shared lines, because it clears the
filter. A line kept across the reset is no longer tracked, and another host
can then be granted it exclusively.

The filter's trackers and the ports' shared buffers are sized for hosts that
answer a BISnp within 16 cycles (*salekhard-atu specification*, sections 3.4
and 10). A tracker entry lives about 4 + H cycles, H being the answer time,
so slower hosts keep coherence but lower the throughput. The figures at the
assumed answer time are listed below.

==================================================  ==========  ==========
Figure                                              Value       Goal
==================================================  ==========  ==========
BIRsp answer time assumed                           16 cycles
Translations per cycle, sustained workload          3.992       3.96
Translations per cycle, footprint over the filter   2.698
==================================================  ==========  ==========

Source: bench figures of the whole run T9 in ``build/signoff_slice_full``, from
the top-level testbench, whose hosts answer each BISnp after 16 cycles.

9 Software
==========

Software configures each partition over the register ring (*salekhard-atu
interface*, section 9). Its duties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Duty
     - Reason
   * - Configure the reverse-map windows, the segment table and the decoders
       before traffic, and the windows and decoders again after each core
       reset
     - A core reset clears each decoder's committed and locked bits and each
       window's valid bit, so headers are answered with error completions
       until then. The other decoder and window fields keep their values and
       read back random after power-up. The table keeps its contents.
   * - Write the segment-table entries that a decoder reaches before
       committing the decoder
     - The table is not initialized by hardware, and an unwritten entry holds
       random data.
   * - Stage all fields of a decoder, then commit it
     - Only the commit makes the new fields active, all in one cycle.
   * - Write 0 in bits 63:2 of a decoder's control register, and 1 in bit 1
       only to commit and lock (release 1.1)
     - A write of 3 locks the decoder until the next core reset, and a write
       of 2 is refused. Release 1.0 ignored bit 1.
   * - Read the control register after a lock write that was lost or
       refused
     - A lock write cut by a ring reset can still complete in the core, and
       its retry is then refused.
   * - Write a reverse-map window for every shared segment that a host maps,
       for each decoder, target and segment through which it reaches it
     - A snoop that matches no window is answered by the partition with state
       I, and the host's copy of the line is then not invalidated.
   * - Change the descriptor or window of a shared segment only after the
       hosts that map it have dropped its lines
     - Snoops for lines cached under the old mapping would no longer reach
       them.
   * - Keep one ring request outstanding at a time
     - A ring node takes one access at a time, and its response ends it.
   * - Keep the share of each target of a decoder within 64 segments
     - The segment number is taken modulo 64 (*salekhard-atu interface*,
       section 5.2).
   * - Watch the fatal-error flag (top register 0x0000, bit 0)
     - A lost filter entry leaves holders that cannot be snooped. Recovery is
       the host sequence of section 8 followed by a core reset.

Source: *salekhard-atu interface*, sections 5, 6.3, 9 and 10.

10 Power and IR drop
====================

The slice is fed at its M9 supply pins (section 4.3). Static IR drop from
those pins to the cells must stay within 3% of the supply on each rail, split
as 2.0% at the top and 1.0% inside a partition. The drop of the chip up to the
M9 pins is not part of this budget. The figures of the signed-off layouts are
listed below, as shares of the 0.70 V supply.

======================  ========  ========  =======  ======================================
Level                   VDD       VSS       Limit    Worst point
======================  ========  ========  =======  ======================================
atu_port, inside        0.197%    0.198%    1.0%     1.39 mV (VSS) at ``clkbuf_leaf_0_clk``
atu_slice, top          1.849%    1.882%    2.0%     13.2 mV (VSS) at the SRAM of lane 1,
                                                     way 3
Both levels, summed     2.047%    2.080%    3.0%
======================  ========  ========  =======  ======================================

Source: IR drop check of the whole runs in ``build/signoff_port_full`` and
``build/signoff_slice_full``.

The analysis is static, with ideal supplies at the pins of each level and
every SRAM taken at 3 mW. The sum of the two levels is an upper bound, since
their worst points differ. The slice draws 289.9 mW on the sustained workload
at TT, in which each partition counts with the 35.9 mW of its own run.

11 Scan
=======

Every register outside the clock-domain synchronizers (``atu_sync``) is a
scan flop (SDFH), the reset synchronizers' flops included. The slice has 8
chains, listed below. Chain c runs from ``scan_in[c]`` through partitions 0
to 3 and then the top's own registers to ``scan_out[c]``. Each flop drives
the next from QN, so a chain of odd length returns the shifted-in data
inverted.

=====  ========  =============  =========  ========  ========
Chain  Clock     Per partition  Top's own  Slice     Inverts
=====  ========  =============  =========  ========  ========
0      clk       1,206          1,157      5,981     yes
1      clk       1,206          1,158      5,982     no
2      clk       1,207          1,158      5,986     no
3      clk       1,206          1,157      5,981     yes
4      clk       1,207          1,158      5,986     no
5      clk       1,206          1,158      5,982     no
6      clk       1,207          1,158      5,986     no
7      ring_clk  177            177        885       yes
=====  ========  =============  =========  ========  ========

The table gives release 1.3, whose layouts stitch the chains afresh by
location. Release 1.1 had 1,203 to 1,220 flops a chain per partition and
175 on chain 7, and release 1.0 had 5,969 to 5,974 at the slice.

Source: chain files of release 1.3's layouts
(``build/r13/build/atu_port/4_place.chains``,
``build/r13/build/atu_slice/4_place.chains``) and the project's shift
simulation of the final netlists (``make TREE=r13 scan-shift``), which
returned its pattern on every chain.

The modes are set by the two test inputs, as listed below.

======  ========  ==========  ==================================================================
Mode    scan_en   scan_mode   Behaviour
======  ========  ==========  ==================================================================
func    0         0           ``clk`` at 1.0 GHz and ``ring_clk`` at 100 MHz. ``scan_out`` carries
                              no function but is timed.
shift   1         1           Both clocks at 100 MHz. The flops shift, the clock gates are open
                              and the reset pins pass straight through the synchronizers.
======  ========  ==========  ==================================================================

Source: constraints of both modes (``constraints/atu_slice.func.sdc``,
``constraints/atu_slice.shift.sdc``).

The clock gates take ``scan_en`` as test enable. The enable is buffered inside
each level so that its pin drives at most 16 loads (*salekhard-atu
floorplan*, section 7.3).

12 Known limits
===============

The limits of the views and figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Limit
     - Effect
   * - The SRAMs of the kit (``fakeram_256x64``, ``fakeregfile_128x64``) have
       a LEF and one typical Liberty view, but no layout and no transistor
       netlist
     - Timing into and out of the SRAMs at SS and FF, the SRAM power of 3 mW
       each and the IR drop are estimates. The constraints derate the SRAMs
       by 10% at every corner. The GDS holds them as empty cells, and DRC
       and LVS do not cover their inside. A chip with real memories in their
       place must repeat timing, power and IR-drop analysis with their views.
   * - The top is signed off with the partition's abstract and Liberty views
     - The top's slack, power and IR drop rest on those views and are
       estimates there. The project's flat timing over both levels gave
       +46.1 ps of setup slack at SS and +9.7 ps of hold slack at FF
       (``build/checks/atu_slice/flat_timing.txt``).
   * - One set of extraction rules serves every corner
     - The SPEF and the wire capacitance are the same at SS, TT and FF
       (37.59 pF in the partition, 104.67 pF at the top).
   * - The kit has no LVS deck
     - Sign-off traced the GDS metal and vias to the cell pins, with no
       device extraction.
   * - DRC runs on a sample of windows
     - 37 of the partition's 182 windows and 314 of the top's 1,568 were
       checked. Markers in rules that the kit's own blocks also break are
       not judged.
   * - Only ``func`` and ``shift`` are constrained
     - A capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 is not
       timed.
   * - The slice has no abstract or timing view
     - The chip reads the slice by its GDS, netlists, SPEF and constraints.
   * - Power comes from a simulation without cell delays
     - Glitch power is left out of the power figures.

Source: the whole runs in ``build/signoff_port_full`` and
``build/signoff_slice_full`` (notes of the DRC, LVS, corners, power, slack
and IR checks), and the constraints of both levels.

13 Release 1.1
==============

Release 1.1 is release 1.0 with ECO 1, the decoder lock (*salekhard-atu
interface*, section 9.2, and *salekhard-atu specification*, section 12). The
partition changed by a scripted ECO on its routed database, and the top's
layout database did not change. What changed for the chip is listed below.

==================  ============================================================
Item                Release 1.1
==================  ============================================================
Registers           Decoder control register bit 1, lock. Bits 63:2 reserved
Scan                Chain 4 holds 1,220 flops per partition and 6,038 at the
                    slice (section 11)
Partition layout    105 cells added and 30 removed, no cell moved, 414 nets
                    routed again. Ports, pins, pin order and outline are those
                    of release 1.0, so ``atu_port.lef`` is unchanged
Partition views     Written again from the patched layout. Every timing arc of
                    release 1.0 is kept. At SS, 22 of 2,030 arcs moved by more
                    than 0.5 ps, the most the setup constraint of
                    ``sf_snp_msg[32]`` by 10.5 ps, whose wire was routed again
                    beside a patched net
Top                 Netlist, placement, clock tree, pins and wiring of release
                    1.0. The GDS holds the patched partitions, and the timing
                    reads their new views
==================  ============================================================

Release 1.1 is commit ``083e75e``. Its release run R2 rebuilt release 1.0
and the ECO from a clean clone and gave SIGNOFF PASS on both ECO
configurations with the release bars (``runs/release_1_1.rst``).

At that commit, ``make ECO=eco1 handoff`` gathers the views of release 1.1 into
``build/handoff_eco1`` with a manifest, the same files as section 2: the
patched partition's netlists, SPEF, GDS, LEF and Liberty, and the top's
netlists, SPEF and constraints of release 1.0 with its GDS merged again. The manifest of R2's
hand-off is kept as ``runs/handoff_manifest_1_1.txt``.
The flow tables (``correlation.txt``) are those of release 1.0 from
``runs/``, because the ECO runs no flow stage that they measure.

Source: ``runs/eco1.rst``, the ECO run's patch (``build/eco1/atu_port/eco_patch.json``)
and a comparison of the partition's timing views of both releases. Some arcs
of the TT and FF views have tables on other index points in release 1.1, and
their entries were not compared one for one.

14 Release 1.2, the 1.1 GHz grade
=================================

Release 1.2 is the faster grade of the slice: the function of release 1.1,
the same outline, ports, pins and pin order at the slice's edge, and ``clk``
at 909 ps. The chip can place either grade in the same spot. The grade was
laid out afresh from RTL (``make GRADE=1100``, *salekhard-atu constraints*,
section 7). What differs for the chip is listed below.

=====================  ==============================================================
Item                   Release 1.2
=====================  ==============================================================
Core clock             ``clk`` at 909 ps in ``func``. ``ring_clk`` and the ``shift``
                       clocks are unchanged
Slice budgets          Unchanged (section 7): 450 ps host side, 550 ps crossbar,
                       4000 ps ring
Slice outline, pins    Those of release 1.0, held by the top's ``[frozen]`` check
Partition outline      Those of release 1.0, with every pin where release 1.0 has it,
and pins               so ``atu_port.lef`` keeps its outline and pin shapes
Partition budgets      ``xbar_ready`` 690 ps, filter channels 454 ps and least input
                       delays by corner (*salekhard-atu constraints*, section 7.4)
Scan                   Chains rebalanced by the grade's placement (table below)
Partition power        38.3 mW on the workload at 909 ps, against 35.9 mW in
                       release 1.1
=====================  ==============================================================

The scan chains of the grade are listed below. The lock registers of release
1.1 are stitched by location like every other flop, so chain 4 is no longer
the longest.

=====  ========  =============  =========  ========  ========
Chain  Clock     Per partition  Top's own  Slice     Inverts
=====  ========  =============  =========  ========  ========
0      clk       1,206          1,157      5,981     yes
1      clk       1,206          1,157      5,981     yes
2      clk       1,206          1,158      5,982     no
3      clk       1,206          1,157      5,981     yes
4      clk       1,206          1,158      5,982     no
5      clk       1,206          1,157      5,981     yes
6      clk       1,207          1,158      5,986     no
7      ring_clk  175            175        875       yes
=====  ========  =============  =========  ========  ========

Source: the floorplan check and the shift simulation of the grade's final
netlists (``make GRADE=1100 scan-shift``), which returned its pattern on
every chain.

The partition's timing views were written again from the grade's layout.
Their largest changes against release 1.0's views at SS are listed below,
each arc read at 20 ps of transition on clock and data and 5 fF of load
(``checks/view_arcs.py``). Release 1.1's views differ from release 1.0's by
at most 10.5 ps (section 13). Every arc of release 1.0 is kept, and no arc
is new.

==================  ==========  ==========  ==========  ===================================
Group               Check       Release     Grade       Largest change
                                1.0 worst   worst
==================  ==========  ==========  ==========  ===================================
Host inputs         setup       239.7 ps    186.4 ps    -77.5 ps, ``req_valid`` fall
Host inputs         hold        -2.1 ps     6.2 ps      +58.0 ps, ``birsp_msg[3]`` fall
Host outputs        clk to Q    454.9 ps    441.1 ps    -31.1 ps, ``bisnp_msg[62]`` rise
``xbar_ready``      setup       31.2 ps     -7.9 ps     -39.1 ps, fall
``xbar_ready``      hold        109.7 ps    116.5 ps    +17.2 ps, fall
Crossbar outputs    clk to Q    313.9 ps    306.1 ps    -35.0 ps, ``xbar_hdr[117]`` rise
Filter inputs       setup       187.8 ps    188.4 ps    +57.2 ps, ``sf_snp_msg[1]`` rise
Filter inputs       hold        82.9 ps     101.7 ps    +59.7 ps, ``sf_snp_msg[9]`` fall
Filter outputs      clk to Q    451.9 ps    465.5 ps    +53.5 ps, ``sf_rsp_valid`` rise
Ring inputs         setup       646.7 ps    713.5 ps    +144.8 ps, ``ring_in_data[14]`` rise
Scan inputs         setup       158.8 ps    54.9 ps     -119.6 ps, ``scan_in[7]`` fall
==================  ==========  ==========  ==========  ===================================

Source: the grade's views ``build/1100/build/atu_port/atu_port_ss.lib`` and
release 1.0's ``build/atu_port/atu_port_ss.lib``; the FF views were compared
the same way and changed less.

15 Release 1.3
==============

Release 1.3 is release 1.1's function with reset synchronizers that sample
each reset pin with two plain flops of their domain's clock, so that every
register of a domain enters and leaves reset at one clock edge (*salekhard-atu
specification*, section 5.2). Both levels were laid out afresh from RTL at
1.0 GHz (``make TREE=r13``, *salekhard-atu constraints*, section 5), in
release 1.0's outlines and with release 1.0's pins. The chip can place it in
the spot of release 1.0 or 1.1. What differs for the chip is listed below.

=====================  ==============================================================
Item                   Release 1.3
=====================  ==============================================================
Core reset             The registers take the reset at the third ``clk`` edge after
                       ``rst_n`` falls (the fourth if the first synchronizer flop
                       goes metastable). The partition's handshake outputs are low
                       from the moment ``rst_n`` falls, as before
Ring reset             ``ring_out_valid`` is low from the third ``ring_clk`` edge
                       after ``ring_rst_n`` falls, two edges later than in release
                       1.1. Flits are taken from the third edge after it rises, as
                       before. The minimum reset length stays 40 ns
Slice outline, pins    Those of release 1.0, held by the top's ``[frozen]`` check
Partition outline      Those of release 1.0, held by the partition's ``[frozen]``
and pins               check, so ``atu_port.lef`` keeps its outline and pin shapes
Scan                   Chains stitched afresh by location (section 11)
Constraints            Release 1.3's own files in ``constraints/r13``, the same
                       budgets and clocks as release 1.0
Partition power        36.0 mW on the workload, against 35.9 mW in release 1.1
=====================  ==============================================================

The partition's timing views were written again from release 1.3's layout.
Their largest changes against release 1.0's views at SS are listed below,
each arc read at 20 ps of transition on clock and data and 5 fF of load
(``checks/view_arcs.py``). Every arc of release 1.0 is kept, and no arc is
new.

==================  ==========  ==========  ==========  ===================================
Group               Check       Release     Release     Largest change
                                1.0 worst   1.3 worst
==================  ==========  ==========  ==========  ===================================
Host inputs         setup       239.7 ps    255.8 ps    -67.3 ps, ``req_valid`` fall
Host inputs         hold        -2.1 ps     -18.2 ps    -37.5 ps, ``bisnp_ready`` fall
Host outputs        clk to Q    454.9 ps    431.3 ps    +42.3 ps, ``bisnp_msg[58]`` rise
``xbar_ready``      setup       31.2 ps     58.6 ps     +36.5 ps, rise
``xbar_ready``      hold        109.7 ps    79.2 ps     -30.5 ps, rise
Crossbar outputs    clk to Q    313.9 ps    338.2 ps    +48.3 ps, ``xbar_hdr[8]`` rise
Filter inputs       setup       187.8 ps    234.7 ps    +72.8 ps, ``sf_snp_msg[43]`` fall
Filter inputs       hold        82.9 ps     63.3 ps     -53.0 ps, ``sf_req_ready`` fall
Filter outputs      clk to Q    451.9 ps    434.0 ps    -94.4 ps, ``sf_req_valid`` fall
Ring inputs         setup       646.7 ps    793.3 ps    +261.0 ps, ``ring_in_data[12]`` rise
Scan inputs         setup       158.8 ps    50.7 ps     -113.9 ps, ``scan_in[7]`` fall
Resets              setup       618.8 ps    621.4 ps    -66.0 ps, ``rst_n`` fall
==================  ==========  ==========  ==========  ===================================

Source: release 1.3's views ``build/r13/build/atu_port/atu_port_ss.lib`` and
release 1.0's ``build/atu_port/atu_port_ss.lib``; the FF views were not
compared. ``make TREE=r13 handoff`` gathers release 1.3's hand-off views in
``build/r13/build/handoff`` with a manifest.
