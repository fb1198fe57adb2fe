.. ==========================================================================
.. integration.rst : notes for integrating the slice into the chip
.. ==========================================================================

================================
salekhard-atu integration notes
================================

1 Block
=======

``atu_slice`` is one address translation slice of the switch. It is a hardened
block of about 116,000 cells and 32 SRAMs on a 2:1 outline of about 470 x 235
um in ASAP7, and runs at 1.0 GHz. It serves four host ports and contains four
copies of the hardened partition ``atu_port``. Its design, floorplan and
clocking are given in the specification, and its ports, messages and registers
in the interface specification.

2 Views
=======

The views handed over for each level are listed below. Both levels are
delivered, because the partition is hardened inside the slice.

=========  ====================  ================================================
View       Corners or modes      Content
=========  ====================  ================================================
GDS                              Layout of the level, with the partitions merged
                                 into the slice
LEF                              Abstract with pins, obstructions and supply pins
Liberty    SS, TT, FF            Timing model of the routed level, one file per
                                 corner
Netlist                          Verilog netlist of the routed level, with the
                                 scan chains stitched
SPEF       SS, TT, FF            Extracted parasitics of the routed level
SDC        ``func``, ``shift``   Constraints, one file per mode
=========  ====================  ================================================

3 Pins
======

The pin groups of the slice, their edges and their layers are listed below.
The groups of port p lie over or under partition p, which is the p-th from the
west.

==================  ===============================================  ==================  ==========
Group               Ports                                            Edge                Layer
==================  ===============================================  ==================  ==========
Host, port p        ``req<p>_*``, ``cpl<p>_*``, ``bisnp<p>_*``,      North, over         M5
                    ``birsp<p>_*``                                   partition p
Crossbar, port p    ``xbar<p>_*``                                    South, under        M5 and M7
                                                                     partition p
Clocks and resets   ``clk``, ``ring_clk``, ``rst_n``,                West, at the        M4
                    ``ring_rst_n``                                   southwest corner
Register ring       ``ring_in_*``, ``ring_out_*``                    West, at the        M4
                                                                     southwest corner
Test                ``scan_en``, ``scan_mode``, ``scan_in``,         West                M4
                    ``scan_out``
Supply              ``VDD``, ``VSS``                                 Mesh, at the bump   M9
                                                                     positions
==================  ===============================================  ==================  ==========

The slice routes signals on M1 to M7 and leaves M8 and M9 to its power mesh.
All handshakes are valid/ready, with the rules of the interface specification,
section 1. The chip's paths to and from the ports must fit the budgets of the
specification, section 9, which are counted from the mean clock arrival at the
port registers of the slice. The slice is timed with inputs driven by an x4
buffer and outputs loading 5 fF.

4 Clocks and resets
===================

``clk`` (1.0 GHz) and ``ring_clk`` (100 MHz) are asynchronous to each other. In
``shift`` both run at 100 MHz. Both clocks enter at the southwest corner, where
the clock spine of the switch should arrive. The insertion delay from each
clock pin to every register and SRAM clock pin is at most 595 ps, counted flat
over both levels at SS with a 5% late derate, with at most 100 ps of skew. The
chip's spine must be balanced against this delay.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted asynchronously, alone or together. The slice
synchronizes their release. Each must stay low for at least 4 ``ring_clk``
cycles (40 ns), as the interface specification, section 10, requires. After a
core reset the filter initializes for 128 ``clk`` cycles, during which shared
headers wait. The effect of each reset alone is given in the interface
specification, section 10. A core reset alone needs the host sequence of
section 7.

5 Power
=======

The supply pins of the slice are the M9 stripes of its M8 and M9 mesh, at the
bump positions, and the chip feeds them there. Static IR drop from these pins
to the cells is at most 3% per rail, shared as 2.0% at the top and 1.0% inside
a partition. The drop of the chip up to the M9 pins is not part of this budget.
The grid is analysed with each SRAM taking 3 mW, 96 mW for the 32 SRAMs.

6 Scan
======

The slice has 8 scan chains, listed below. Chain c runs from ``scan_in[c]``
through partitions 0 to 3 and then the registers of the top to
``scan_out[c]``.

=======  ==========  ========================================
Chains   Clock       Registers
=======  ==========  ========================================
0 to 6   clk         core domain
7        ring_clk    ring domain
=======  ==========  ========================================

In ``shift`` mode ``scan_en`` and ``scan_mode`` are held at 1, and the reset
synchronizers pass the reset pins straight through. In ``func`` mode both must
be held at 0, and ``scan_out`` carries no function. Clock gates take
``scan_en`` as test enable.

7 Host requirements
===================

The hosts must follow the rules of the interface specification, section 8.
The coherence of shared segments holds only for hosts that do. A core reset
alone (``rst_n`` without ``ring_rst_n``) clears the snoop filter and ends
coherence of all shared lines. Before it, each host must write back and drop
its lines in shared segments and abandon its outstanding BISnp. The filter
drops a BIRsp that matches no live tracker entry, but it cannot tell all
answers to snoops from before the reset from new ones. A line kept across the
reset is no longer tracked, and another host can then be granted it
exclusively.

The throughput is sized for hosts that answer a BISnp within 16 cycles. Slower
hosts keep coherence but lower the throughput.

8 Software
==========

Software configures each partition over the register ring (interface
specification, section 9). Its duties are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Duty
     - Reason
   * - Configure the reverse-map windows, the segment table and the decoders
       before traffic, and the windows and decoders again after each core
       reset
     - Decoders reset to uncommitted, so headers are answered with error
       completions until then. A core reset clears the windows and
       decoders and keeps the table.
   * - Write the segment-table entries that a decoder reaches before
       committing the decoder
     - The table is not initialized by hardware, and an unwritten entry holds
       random data.
   * - Stage all fields of a decoder, then commit it
     - Only the commit makes the new fields active, all in one cycle.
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
     - The segment number is taken modulo 64 (interface specification,
       section 5.2).
   * - Watch the fatal-error flag (top register 0x0000, bit 0)
     - A lost filter entry leaves holders that cannot be snooped. Recovery is
       the host sequence of section 7 followed by a core reset.

9 SRAM models
=============

The SRAMs of the kit (``fakeram_256x64`` and ``fakeregfile_128x64``) are
abstract views. They have a LEF and a single typical Liberty view, but no
layout and no transistor netlist, and the GDS holds them as empty cells.
Figures that rest on them are estimates: timing into and out of the SRAMs at SS
and FF, the SRAM power of 3 mW each, and the IR drop. The constraints time them
with a 10% derate at every corner in place of the 5% of the other cells. DRC
and LVS do not cover their inside. A chip that uses real memories in their
place must repeat timing, power and IR-drop analysis with the views of those
memories.
