.. ==========================================================================
.. constraints.rst : timing constraints and technology set-up
.. ==========================================================================

==============================
salekhard-atu constraints
==============================

1 Constraint set
================

Each level has one constraint file for each mode, in ps and fF. The
functional mode ``func`` is the mode that the flow optimizes, and the scan
shift mode ``shift`` is checked at sign-off. The files are listed below.

=========  ======  ================================
Level      Mode    File
=========  ======  ================================
atu_port   func    ``constraints/atu_port.func.sdc``
atu_port   shift   ``constraints/atu_port.shift.sdc``
atu_slice  func    ``constraints/atu_slice.func.sdc``
atu_slice  shift   ``constraints/atu_slice.shift.sdc``
=========  ======  ================================

Every file is arranged in the same order: clocks, on-chip variation, mode,
drivers and loads, the interfaces of each clock, the resets, and the clock
domain crossings. Every exception carries its reason in a comment directly
above it.

2 Clocks and modes
==================

Each clock is named after its port. The periods of each mode are given
below, with a setup uncertainty of 30 ps and a hold uncertainty of 8 ps on
every clock in both modes.

==========  ===========  ============
Clock       func         shift
==========  ===========  ============
clk         1000 ps      10000 ps
ring_clk    10000 ps     10000 ps
==========  ===========  ============

The modes differ in the case analysis on the two test inputs, as listed
below.

==========  ====  =====  ===================================================
Port        func  shift  Effect of 1
==========  ====  =====  ===================================================
scan_en     0     1      Flops shift; clock gates are held open
scan_mode   0     1      Reset pins pass straight through the reset
                         synchronizers
==========  ====  =====  ===================================================

3 On-chip variation
===================

Cell and net delays are derated by 5% early and late. The SRAMs have a
typical view only, which every corner reads, so their cell delays are
derated by 10%. Slack that rests on these views is an estimate. The derates
are listed below.

=====================  ==========  ========  ========
Objects                Delays      Early     Late
=====================  ==========  ========  ========
All cells              cell        0.95      1.05
All nets               net         0.95      1.05
fakeram_256x64         cell        0.90      1.10
fakeregfile_128x64     cell        0.90      1.10
=====================  ==========  ========  ========

The partition's timing views carry corners of their own and take the 5%
derate at the top.

4 Port budgets
==============

4.1 Drivers, loads and reference
--------------------------------

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_R``, and
every output drives 5 fF. Budgets count from the mean clock arrival at the
registers of the level: before the clock tree the delays are set on the
clock itself, and after it on the clock pin of the register nearest the mean
arrival. Every minimum delay is 0 ps, so a port keeps its hold check against
a source or sink that changes right at the registers' clock edge. The one
exception is the partition's host inputs, whose minimum delay is negative
(section 4.4).

4.2 Top
-------

The budgets of the top are the specification's and are listed below, in
``func``. The ``shift`` files keep them, since the paths are the same.

================================================  ==========  ==============
Ports                                             Clock       In and out
================================================  ==========  ==============
``req*``, ``cpl*``, ``bisnp*``, ``birsp*``        clk         450 ps
``xbar*``                                         clk         550 ps
``ring_in_*``, ``ring_out_*``                     ring_clk    4000 ps
================================================  ==========  ==============

4.3 Partition
-------------

The partition's budgets are the delay that the top adds outside the
partition's pins plus the top's own budget. They are derived below from the
floorplan of the specification, section 6, with M5 wire at 19 ohm/um and
0.17 fF/um and a repeated wire at about 0.3 ps/um.

=======================  ===========  =========================================================
Ports                    Budget       Derivation
=======================  ===========  =========================================================
``req_*``, ``cpl_*``,    500 ps       The partition row lies 3 um from the north edge of the
``bisnp_*``,                          die, so the top adds a port buffer and a few um of wire,
``birsp_*``                           about 30 ps, to its 450 ps. Rounded up to 500 ps.
``xbar_*``               700 ps       The south pins of the partition lie about 200 um from the
                                      south edge of the die. The wire with two repeaters takes
                                      about 70 ps, the port buffer and the repeaters about 50
                                      ps, and the derates 5% of that. The 550 ps of the top and
                                      about 130 ps give 680 ps, rounded up to 700 ps.
``sf_*``                 500 ps       Both ends of every filter channel are registered, the
                                      partition's at its south edge and the filter's in the
                                      south band. Each side keeps half of the 1000 ps cycle:
                                      the partition its clock-to-output and pin wire, the top
                                      up to 250 um of wire from partition 0 or 3 to the lanes,
                                      the lane's input logic, setup and uncertainty.
``ring_in_*``,           4500 ps      The top's 4000 ps and 500 ps for its longest ring wire,
``ring_out_*``                        about 470 um from the east edge of partition 3 back to
                                      the southwest corner, some 150 ps with repeaters.
=======================  ===========  =========================================================

4.4 Host inputs of the partition
--------------------------------

The host inputs of the partition (``req_valid``, ``req_hdr``, ``cpl_ready``,
``bisnp_ready``, ``birsp_valid`` and ``birsp_msg``) are wired straight to the
top's ports, whose budgets count from the mean clock arrival at the top's own
registers. The top clocks the partition's registers later than the register
that these budgets refer to, so an input can change before the partition's
mean clock arrival. The minimum input delay of these ports is therefore
-45 ps, in both modes. The partition's own hold repair then pads them inside
the partition, where there is room. The top's port buffers in its north band
add their delay to this margin.

The figure comes from the top's clock tree. For each partition and corner,
the offset is the clock arrival at the partition's ``clk`` pin, midway
between early and late, plus the partition's own mean insertion, less the
early arrival at the top's reference register. The clock tree and finishing
stages of the top print these offsets. The largest offsets of the finished
top, on extracted wires, are listed below.

======  =====================  =========================  ========
Corner  Top reference, early   Partition registers, mean  Offset
======  =====================  =========================  ========
SS      373.5 ps               410.9 ps (``u_port2``)     37.4 ps
FF      249.8 ps               276.0 ps (``u_port2``)     26.2 ps
======  =====================  =========================  ========

The offset moves by some 10 ps from one layout to the next, with the register
that the top's budgets refer to and the matching of the branches, and lay
between 24 and 43 ps at SS over the layouts of the top so far. The first
measured offset, 33 ps, plus 10 ps for the matching of the branches, was
rounded up to 45 ps. With the partition's own hold margin (13 ps on estimated
and 5 ps on extracted wires) this covers the range seen. On the finished top
the host inputs keep at least 37 ps of hold slack at FF and 104 ps at SS, and
the top adds no hold buffer on them. The sign-off configuration of the
partition holds the same figure as the least input delay of these ports.

4.5 Scan ports
--------------

The scan ports have the budgets below. Chains 0 to 6 are timed on ``clk`` and
chain 7 on ``ring_clk``. In ``func`` the scan outputs carry no function but
are still timed, so that no endpoint is left unconstrained.

=========  ===========  ===========  ============  ============
Level      Chains       func         func, 7       shift
=========  ===========  ===========  ============  ============
atu_port   in and out   500 ps       4500 ps       2000 ps
atu_slice  in and out   450 ps       4000 ps       2000 ps
=========  ===========  ===========  ============  ============

5 Asynchronous inputs and crossings
===================================

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through
a reset synchronizer in their own domain, so they have no input delay. Their
paths are bounded by a maximum delay of 5000 ps from the port, measured
without clock latency, and have no hold check. A reset is held for at least
four ``ring_clk`` cycles (40 ns), and its assertion only has to reach every
register and port well within one ``ring_clk`` cycle. One core cycle is too
short at the top, where the path from the southwest ``rst_n`` pin through the
reset synchronizer and the gated outputs of partition 3 crosses the die. In
``shift`` the reset pins reach the registers' reset logic directly through
the synchronizers' bypass, within the same bound.

The synchronizer asserts its output as soon as the reset pin falls, and the
registers behind it take that output as a synchronous reset, so the assertion
reaches their data inputs at any time in the cycle. A register that samples
it late is reset at the next edge, because the reset stays low for at least
four ``ring_clk`` cycles, and the release is synchronous. The sign-off
configuration checks the synchronizers' own stages as reset synchronizers and
lists the rest of this crossing with that reason.

``clk`` and ``ring_clk`` are asynchronous. Each path between them ends in a
two-flop synchronizer or carries ring access data that the handshake holds
stable until the synchronized request or acknowledge is seen. A maximum delay
of 1000 ps, one functional core cycle, measured without clock latency, bounds
every such path in both directions, and hold is not checked on them. No clock
group or full false path is used, so that every crossing keeps its bound.

6 Technology set-up
===================

6.1 Source
----------

The flow generates its technology set-up at build time from the installed
ASAP7 platform. It reads the platform's LEF and Liberty of the RVT, LVT and
SLVT flavours and the two SRAMs, at SS, TT and FF, and only restricts them.
RVT is the base flavour and comes first in every list.

6.2 Cells that are not used
---------------------------

No stage may choose the cells below.

=========================  ===========================================================
Cells                      Reason
=========================  ===========================================================
``*xp*``, ``*x1p*``        Weak and odd sizes, barred by the platform for congestion
``DFFHQx4``, ``DFFLQx4``   Q output with no scan twin
``DHLx*``, ``DLLx*``       Latches, which have no scan twin
``SDF*``                   Scan flops, placed only by the swap after the floorplan
``AO333``, ``OA333``,      Eight and nine inputs, which leave no free pin track on M1
``AO332``, ``OA332``
=========================  ===========================================================

``DFFASRHQNx1`` stays in use, because the synchronizers need an asynchronous
clear and are not scanned. The ICG cells stay in use, because the clock gate
wrapper instantiates ``ICGx1`` and the tree builder may size it.

6.3 Limits and layers
---------------------

At most 32% of the instances of a level may be SLVT cells. Signal routing
and supply layers by level are listed below.

=========  ===========  ===========
Level      Signals      Supplies
=========  ===========  ===========
atu_port   M1 to M6     M1 to M6
atu_slice  M1 to M7     M1 to M9
=========  ===========  ===========

6.4 Wire values for estimation
------------------------------

Placement and repair estimate wires by per-layer resistance and capacitance
for M1 to M9, the vias, and one value each for signal and clock nets. The
values start from the platform's own estimation values. M8 and M9 take the
resistance of the platform's extraction rules, and the capacitance of M7,
because they carry only power. Clock nets take the values of M5, since the
tree is routed on M4 and M5. The calibration against extraction replaces
these starting values with measured ones.

6.5 Stage margins
-----------------

Each stage keeps a setup margin over the sign-off clock, equal to what the
later stages can still lose. The margins are listed below. Synthesis applies
its margin as added setup uncertainty.

===========  ========  ===============================================================
Stage        Margin    What later stages can still lose
===========  ========  ===============================================================
Synthesis    150 ps    Placement, wires, the clock tree and the scan swap
Floorplan    120 ps    Placed wires, the clock tree and repair
Placement    80 ps     Clock skew, routing detours and congestion
Clock tree   50 ps     Routed wires and the final repairs
Routing      30 ps     Coupling that only extraction shows
ECO          0 ps      Nothing: the ECO works on the extracted, signed-off database
===========  ========  ===============================================================
