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
above it. The 1.1 GHz grade has ``func`` files of its own, listed in section
7.1, and release 1.3 has a set of its own, given in section 5.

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
``req_*``, ``cpl_*``,    500 ps       The partition row lies 8 um from the north edge of the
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

``rst_n`` and ``ring_rst_n`` are asynchronous, so they have no input delay. In
``func`` each pin goes to the first flop of the two-flop reset synchronizer of
its domain, and at the partition ``rst_n`` also reaches the gates that hold
the handshake outputs low. A maximum delay of 5000 ps from the port, measured
without clock latency, bounds both pins. This is half a ``ring_clk`` cycle.
One core cycle is too short at the top, where the path from the southwest
``rst_n`` pin to the hold gates of partition 3 crosses the die. Hold is not
checked from the pins, because the first flop samples the pin
asynchronously. The synchronizer's second flop resets the registers at a
clock edge, which is an ordinary register path timed within its clock. In
``shift``, ``scan_mode`` passes the pins around the synchronizers straight to
the registers' reset logic, within the same 5000 ps bound.

The sign-off configuration lists the reset crossings of ``func`` in three
entries, as the netlist has them. The pins are inputs of the two-flop reset
synchronizers (scheme ``synchroniser``, to their first flops). The
synchronized reset clears the ring nodes' two-flop crossing synchronizers
(scheme ``reset``). Synthesis merges each synchronizer's scan bypass into the
gates that apply the reset to the registers, where the case value of
``scan_mode`` no longer blocks the pins' arcs, so the remaining arcs from the
pins are listed under the scheme ``other``, with the reason that
``scan_mode`` is 0 in ``func``. The sign-off command prints that entry as not
verified. In ``shift`` it lists the pins under ``other`` too, because
``scan_mode`` passes them straight through.

These are the reset constraints of release 1.3, which carries release 1.0's
sources with ECO 1's decoder lock and this reset synchronizer, laid out
afresh. ``make TREE=r13`` builds it in a source tree of its own, and its four
constraint files stand in ``constraints/r13`` under the names of section 1.
The files of section 1 and those of the 1.1 GHz grade set the same two
commands on the reset pins for release 1.0's synchronizer.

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

``DFFASRHQNx1`` stays in use, because the crossing synchronizers need an
asynchronous clear and are not scanned. The ICG cells stay in use, because the clock gate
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

7 Speed grade 1.1 GHz
=====================

The 1.1 GHz grade has the function of release 1.1, release 1.0's RTL with
ECO 1's patch, and is signed off with ``clk`` at 1.1 GHz in the same outlines
and with the slice's same pins, so that the switch can place either grade in
the same spot. Its constraints differ from sections 1 to 5 only where this
section says so. Drivers and loads, on-chip variation, the uncertainties, the
case analysis, the top's minimum delays, the reset bound and the technology
set-up of section 6, its stage margins included, are those of release 1.0.

7.1 Files and the grade's tree
------------------------------

Each level has a ``func`` file of the grade, listed below with the name under
which the flow reads it. The ``shift`` files are the released ones, because
the shift clocks are 10 ns in both grades.

=========  ======  =========================================  ===================================
Level      Mode    File                                       Read by the flow as
=========  ======  =========================================  ===================================
atu_port   func    ``constraints/1100/atu_port.func.sdc``     ``constraints/atu_port.func.sdc``
atu_port   shift   ``constraints/atu_port.shift.sdc``         ``constraints/atu_port.shift.sdc``
atu_slice  func    ``constraints/1100/atu_slice.func.sdc``    ``constraints/atu_slice.func.sdc``
atu_slice  shift   ``constraints/atu_slice.shift.sdc``        ``constraints/atu_slice.shift.sdc``
=========  ======  =========================================  ===================================

The released stage scripts and checks read ``constraints/LEVEL.MODE.sdc`` and
``flow/settings/LEVEL.tcl`` by level name, so a file beside them under another
name would never be read, and a renamed level would no longer bind to the
slice's instances. ``make GRADE=1100`` (``flow/tree.mk``) therefore assembles
the grade's own source tree in ``build/1100``: the released sources, with ECO
1's patches (``eco/eco1/*.patch``) applied and the grade's own files placed
under the released names. ``constraints/1100/X`` becomes ``constraints/X``,
and ``flow/settings/1100/X`` becomes ``flow/settings/X``. The released
Makefile and stage scripts run in the tree with the tree's build folder,
``build/1100/build``.

The grade's settings hold release 1.0's die at the top, 559.116 x 279.450 um,
and the floorplan of each level takes every pin of release 1.0's floorplan of
that level, which make rebuilds first (``flow/pins.tcl``, run after the
floorplan script). The partitions keep their row. The wires between
the partitions' pins and the die's edges are therefore those of release 1.0,
which section 7.4 relies on.

The ``clk`` period of each level's constraints must be the one that the
level's sign-off configuration gives for the mode, ``signoff/atu_port_1100.toml``
and ``signoff/atu_slice_1100.toml`` for the grade. ``make period-check``
(``checks/clock_period.py``) compares them, and the flat timing check runs the
same comparison first and fails on a mismatch, so that no grade is timed by
the other grade's constraints. Given the released 1.0 GHz file of the top and
the grade's top configuration, it reports ``clk is 1000 ps in
constraints/atu_slice.func.sdc, but 909 ps in func of
signoff/atu_slice_1100.toml`` and fails.

7.2 Clocks
----------

The periods of the grade are listed below. Only ``clk`` in ``func`` changes:
909 ps is the period of 1.1 GHz, 909.09 ps, rounded down to the ps. The setup
uncertainty stays 30 ps and the hold uncertainty 8 ps on every clock.

==========  ===========  ============
Clock       func         shift
==========  ===========  ============
clk         909 ps       10000 ps
ring_clk    10000 ps     10000 ps
==========  ===========  ============

7.3 Top budgets
---------------

The top's budgets of section 4.2 hold unchanged in the grade: 450 ps on the
host side, 550 ps on the crossbar, 4000 ps on the ring, and for the scan
chains 450 ps (chains 0 to 6) and 4000 ps (chain 7) in ``func``. They are
absolute delays outside the slice, the switch's wires and logic up to and
from its registers, and those wires do not shorten with the grade, since the
switch places either grade in the same spot. The whole cut of 91 ps in the
cycle therefore falls inside the slice. A host input leaves 909 - 450 - 30 =
429 ps inside the slice, against 520 ps at 1.0 GHz, and a crossbar port 329 ps,
against 420 ps.

7.4 Partition budgets
---------------------

As in section 4.3, each budget of the partition is the top's own budget plus
the delay that the top adds outside the partition's pins. That delay is the
port buffers, repeaters and wire between those pins and the die's edge, and it
does not depend on the period. The grade keeps release 1.0's die, partition
row and pins (section 7.1), so the host and crossbar output budgets come out
as at 1.0 GHz, and the grade takes its 91 ps from the time left inside the
partition: the period less the budget and the 30 ps setup uncertainty. The
filter channels are registered at both ends and split the cycle itself, so
their budget shrinks with it. The budgets of the grade, derived again at
909 ps, are listed below, with the time that each leaves inside the partition.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Ports
     - Budget
     - Inside
     - Derivation
   * - ``req_*``, ``cpl_*``, ``bisnp_*``, ``birsp_*``
     - 500 ps
     - 379 ps
     - The top adds a port buffer and a few um of wire from the north edge,
       about 30 ps, to its 450 ps: 480 ps, rounded up to 500 ps as at
       1.0 GHz. 909 - 500 - 30 leaves 379 ps inside, against 470 ps.
   * - ``xbar_valid``, ``xbar_hdr``
     - 700 ps
     - 179 ps
     - The top adds about 130 ps over the 200 um from the partition's south
       pins to the south edge of the die: wire with two repeaters, the port
       buffer, and the derates. 550 ps and 130 ps give 680 ps, rounded up to
       700 ps as at 1.0 GHz. 179 ps are left, against 270 ps.
   * - ``xbar_ready``
     - 690 ps
     - 189 ps
     - The grade's first routed top brought ``xbar_ready`` to the four
       partition pins by 656 to 682 ps after each partition's mean clock
       arrival at SS (``make boundary-arrivals``). Its share of the bus
       budget is therefore split again at 690 ps, which leaves the
       partition 10 ps more than the rounded 700 ps.
   * - ``sf_*``
     - 454 ps
     - 425 ps
     - Both ends of every filter channel are registered, so each side keeps
       half of the 909 ps cycle, rounded down so that the two sides never add
       up to more than the cycle. The top's side, up to 250 um of wire from
       partition 0 or 3 to the lanes, is held by the top's own timing.
   * - ``ring_in_*``, ``ring_out_*``
     - 4500 ps
     - 5470 ps
     - Unchanged: ``ring_clk`` is 10 ns in both grades, and the top's
       4000 ps and its longest ring wire are the same.

The scan ports of the partition take, in ``func``, half the cycle on chains 0
to 6, 454 ps in place of 500 ps, like the filter channels, and 4500 ps on
chain 7 as before. The ``shift`` budgets of section 4.5 are unchanged.

The least input delays are taken for each corner from the flat clock
arrivals of the grade's first routed slice, in place of the -45 ps and 0 ps
that release 1.0 takes at every corner. ``make boundary-arrivals`` times both
levels flat (``checks/boundary_arrivals.tcl``) and gives, for each partition
copy, the earliest arrival at its input pins after the copy's own mean clock
arrival. The top clocks the partitions' registers 1 to 14 ps after its own
at SS and 2 to 9 ps after at FF, not the 25 to 45 ps that section 4.4
assumed, and the crossbar and filter inputs cross wires and buffers of the
top before they reach the partition. Each value below lies at least 9 ps below the
earliest arrival over the four copies, on a multiple of 5 ps, so that the
next layout of the top keeps it.

=======================  =============  =========  =========  =========
Inputs                   Earliest SS    SS, TT     Earliest   FF
                                                   FF
=======================  =============  =========  =========  =========
Host inputs              -25.8 ps       -35 ps     -18.7 ps   -30 ps
``xbar_ready``           +39.0 ps       +25 ps     +18.7 ps   +5 ps
Filter inputs            +60.1 ps       +50 ps     +26.3 ps   +15 ps
=======================  =============  =========  =========  =========

TT takes SS's host value and FF's crossbar and filter values, the earlier of
the two in each case. Sign-off times each corner in a session of its own and
names it in ``SIGNOFF_CORNER``, which the constraints read. The flow times both
corners in one session, where hold binds at FF, so it takes FF's values. On
the released layouts the same measure gave -32.0 ps for the host inputs at SS
and -22.7 ps at FF, so the released -45 ps cost hold buffers that no top
needed, 190 ps of them on the path from ``birsp_valid`` to ``sf_rsp_msg``.

Linked flat, the top's constraints take their mean clock arrival over the
partitions' registers too, so the reference pin of the top's budgets lands
in a partition copy. On the grade's layouts it lies within 2 ps of the top's
own mean at SS and FF, and the measure moves the top's port figures onto a
top register at the top's mean. The flat timing check does not, so its
figures on top ports carry that offset (on release 1.0's layouts up to 12 ps
at FF).

7.5 Crossings
-------------

The maximum delay that bounds every path between ``clk`` and ``ring_clk``
stays one functional core cycle, which is now 909 ps in place of 1000 ps, in
both directions at both levels in ``func``. The ``shift`` files are the
released ones and keep 1000 ps. The reset bound of 5000 ps, set by
``ring_clk``, is unchanged.
