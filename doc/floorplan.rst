.. ==========================================================================
.. floorplan.rst : outlines, macros, pins, power grid and scan
.. ==========================================================================

=========================
salekhard-atu floorplan
=========================

1 Design
========

Both levels are laid out by the same stage scripts. The floorplan stage reads
the synthesized netlist, derives the outline from its area and the target
utilization, places the macros by rule, inserts the taps, swaps the registers
for scan flops and places the pins. The power grid stage builds the rails,
straps and macro connections. The placement stage places the cells, stitches
the scan chains by location, buffers the scan enable and repairs the design at
the slow corner. The sizes and rules of each level are kept in its settings
file (``flow/settings/atu_port.tcl`` and ``flow/settings/atu_slice.tcl``),
which every stage reads. The scripts find macros by master and instance name,
and ports by interface prefix, so they hold no instance lists.

Lengths are in um. The placement grid is the ASAP7 site of 0.054 x 0.270 um.

2 Outline
=========

2.1 Derivation
--------------

Utilization is defined in the specification, section 6.1. The core area is
derived from the synthesized netlist as

    core = ((cells + scan) x (1 + growth) + macros) / utilization

where cells is the area of the synthesized standard cells, scan the area that
the scan swap adds (section 7.1), macros the area of the SRAMs and, at the
top, of the partitions at their full outline, and growth the allowance for
taps, port buffers, clock tree and repair. The die has the core margin on
every side and is solved for the aspect ratio of the level. The core width is
then rounded to whole sites and the core height to whole rows. The parameters
are listed below.

======================  ==========  ==========  =================================
Parameter               Partition   Top         Basis
======================  ==========  ==========  =================================
Utilization             0.54        0.52        specification, section 6.1
Growth                  0.12        0.50        see below
Die aspect (h / w)      1.07        0.50        plan outline, 2:1 die
Core margin             1.08        1.08        4 rows, 20 sites
Least die width                     see 2.3     partition row and side space
======================  ==========  ==========  =================================

The growth of the partition lies in the usual range of 8 to 24% from a scan
netlist to the routed design on this kit. At the top, the taps of a
core that is mostly macro area and the buffers of 1,760 ports are large
beside its own logic, so its allowance is higher. Both are corrected from the
routed utilization of the first complete run.

2.2 Partition
-------------

The partition outline was derived from the first synthesis (22,738 cells,
7,086 registers) as shown below, and is held in the settings, because the top
is built on it. Clearing the held outline derives it again.

===============================  ====================
Item                             Value
===============================  ====================
Standard cells                   3,772.8 um2
Scan swap                        +515.8 um2
Planned cells (growth 15%)       4,931.3 um2
SRAMs, 4 x 16.72 x 42.0          2,809.0 um2
Core at 54%                      14,335 um2
Core                             115.668 x 123.930
Die                              117.828 x 126.090
Utilization after placement      51.0%
===============================  ====================

The placed figure includes taps, port buffers, the scan enable tree and the
repairs of placement. The clock tree and hold repair bring it toward 54%.

The outline was derived again twice: once at 16 decoders, with the growth of
the first routed run (12%), and once for the 15-entry shared buffer, which
placed at 56.3% in the outline before it. The outline now held comes from the
second, as below.

===============================  ====================
Item                             Value
===============================  ====================
Logic cells                      26,170
Standard cells                   4,499.3 um2
Scan swap                        +627.1 um2
SRAMs, as placed                 2,809.0 um2
Core at 54%                      15,834 um2
Core                             121.554 x 130.140
Die                              123.714 x 132.300
Utilization after routing        54.5%
===============================  ====================

2.3 Top
-------

At the top, each partition counts with its full outline of 14,857 um2. The die
is at least as wide as the partition row, 4 x 117.828 + 3 x 10 = 501.3 um, plus
5 um of side space at each end, and otherwise follows from the area. With the
cell estimate of the specification, section 6.2 (3,290 um2 with scan flops),
the derivation is as follows.

====================================  ==================
Item                                  Value
====================================  ==================
Planned cells (growth 50%)            4,935 um2
Partitions, 4 x 117.828 x 126.090     59,428 um2
Filter SRAMs, 16 x 8.36 x 33.6        4,494 um2
Core at 52%                           132,417 um2
Die (2:1)                             about 518 x 259
====================================  ==================

The floorplan stage repeats this derivation from the top's synthesized area,
so the die follows the netlist. With the partition outline above and the four
filter lanes (43,000 cells), the area sets the width (the partition row needs
535.0 um), and the die is 559.116 x 279.450 um (core 556.956 x 277.290),
51.4% utilized after routing.

3 Macros
========

3.1 Partition SRAMs
-------------------

The four segment SRAMs stand in two columns, one flush with each side of the
core, two SRAMs abutted in each column. Their pins are all on the west edge of
the macro, so the west column is mirrored (MY) and the east column is not
(R0), and both pin edges face the bank mux and descriptor logic between them.
The columns start about 40% of the free height above the south core edge, which
leaves the south band for the header rewrite and output registers and the
larger north band for the decoders. The placement of the first synthesis is
listed below (lower left corner of each macro).

==================  ======  ===========  ===========
SRAM (bank)         Orient  x            y
==================  ======  ===========  ===========
0                   MY      1.080        15.120
1                   MY      1.080        57.120
2                   R0      100.028      15.120
3                   R0      100.028      57.120
==================  ======  ===========  ===========

3.2 Top macros
--------------

The partitions ``u_port0`` to ``u_port3`` stand in a row from west to east,
all R0, with their north edges 8 um below the north edge of the die. The band
above them holds 17 rows for the buffers of the host ports. The row is
centred on the die, and the partitions are spaced by 10 um channels, rounded
up to the track grid (10.044 um with the held outline). The specification
allows at most 12 um.

Each filter lane holds the four SRAMs of one bank half, found by the lane
number in their instance names. Two of them are stacked in a mirrored (MY)
column on the west of the lane's logic and two in an R0 column on its east,
so that all four pin edges face the logic of the lane. A lane is 2 x 8.36 um
of SRAM plus 40 um of logic. The four lanes stand side by side, centred on the
die between partitions 1 and 2, so that the east column of one lane backs
onto the west column of the next, 0.048 to 0.096 um apart (section 3.3). The
SRAM columns are centred in the band between the south core edge and the
partition row.

3.3 Grid alignment
------------------

Macros are placed at exact positions on the manufacturing grid. The SRAMs
start on multiples of 2.16 um in y, which is both a whole number of rows from
the core edge and a multiple of the 0.048 um M4 track pitch, so their M4 pins
lie on track. The partitions start on multiples of 0.048 um in x and y, so
their M5 pins on the north and south edges and their M4 pins on the west and
east edges lie on the top's tracks.

The pins of the filter SRAMs are 0.024 um squares on M4 at one edge of the
macro, with the SRAM's M4 supply pins 0.024 um beside them. Where an M5 track
crosses such a pin, the router reaches it by a via to M5 that crowds the
supply pins, and two columns placed so were left with about 1,400 spacing
faults. Each filter SRAM column is therefore moved east by less than one M5
pitch, so that its pins lie midway between two M5 tracks, and a V4
obstruction covers the 0.2 um inside its pin edge, so that the router enters
the pins on M4 from outside the macro. The columns of neighbouring lanes then
stand at least 0.048 um apart, since the obstructions of abutting SRAMs a few
nm apart break the spacing rules of M1 to M3.

3.4 Keep-outs and taps
----------------------

Rows are cut 2.16 um around every macro, and this halo is also the keep-out
for standard cells. Tap cells (TAPCELL_ASAP7_75t_R) stand at both ends of
every row piece and, within the rows, 20 um apart in one row of each pair and
40 um apart in the other. Every cell is then within 20 um of a tap along both
of its wells, inside the limit of 30 um. Macros are flush with the core edge
or stand well inside it, so that no row piece is left between a macro and the
core edge.

4 Pins
======

Pins are placed on the edges and spans given below, each group by a set of
port name patterns. Within a span the pins are ordered for the shortest wires
to the placed logic. Pins are at least two tracks apart and 1 um from the
corners. The partition's pins are listed first.

================  ======  =====  ===================  =========================================
Level             Edge    Layer  Span                 Ports
================  ======  =====  ===================  =========================================
Partition         north   M5     whole edge           ``req_*``, ``cpl_*``, ``bisnp_*``, ``birsp_*``
Partition         south   M5     44% to 56%           ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
Partition         south   M5     whole edge           ``xbar_*``, ``sf_*``
Partition         west    M4     lowest 30%           ``ring_in_*``, ``scan_in``, ``scan_en``, ``scan_mode``
Partition         east    M4     lowest 30%           ``ring_out_*``, ``scan_out``
Top               north   M5     over partition p     ``req<p>_*``, ``cpl<p>_*``, ``bisnp<p>_*``, ``birsp<p>_*``
Top               south   M5     under partition p    ``xbar<p>_*``
Top               west    M4     lowest 15%           clocks, resets, ``ring_in_*``, ``ring_out_*``
Top               west    M4     20% to 60%           ``scan_*``
================  ======  =====  ===================  =========================================

The clock and reset pins of the partition sit in the middle of its south
edge, where the top's clock branches end (specification, section 7). The
scan enable and test mode enter the partition on its west edge with the scan
inputs.

5 Routing layers
================

Signal routing uses M2 to M6 in the partition and M2 to M7 at the top. M1
carries only the cell pins and rails. M8 and M9 carry power only. The top
crosses the partitions on M7, because the partition abstract blocks every
layer that the partition uses.

6 Power grid
============

6.1 Layers
----------

Both levels have M1 and M2 rails (0.018 um) along the rows. The straps are
listed below. The straps of the highest layer of the partition (M6) are its
supply pins, and those of M9 are the top's.

=========  =====  =====  =======  =======  ======  ==================================
Level      Layer  Width  Spacing  Pitch    Offset  Joins
=========  =====  =====  =======  =======  ======  ==================================
Partition  M5     0.120  0.072    2.700    0.300   rails, M6, SRAM pins on M4
Partition  M6     0.288  0.096    5.400    0.513   M5, supply pins
Top        M5     0.216  0.072    5.400    0.300   rails, M6, filter SRAM pins on M4
Top        M6     0.288  0.096    5.400    0.513   M5, M7
Top        M7     0.544  0.192    10.800   2.000   M6, partition pins on M6, M8
Top        M8     1.600  1.200    10.800   2.000   M7, M9
Top        M9     1.600  1.200    10.800   2.000   M8, supply pins
=========  =====  =====  =======  =======  ======  ==================================

The top's M5 and M6 straps stop at the partitions, whose abstract blocks
those layers. The SRAM supply pins lie on M4 across the macro, and each SRAM
has a macro grid that drops vias from the M5 straps over it. The vias from M6
to M7 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of
0.114 um, because the default via arrays break the cut spacing rules above
M6.

6.2 IR drop
-----------

The specification, section 8, allows 1.0% of static drop inside a partition
and 2.0% at the top, with 3 mW for every SRAM. The placement stage estimates
the drop with the default switching activity, the partition fed over all of
its M6 pins and the top at bumps of the tool's default pitch, and each
partition taken at 36 mW at the top. Sign-off measures it with the activity
of the sustained workload. The partition estimates are given below.

=============================  ========  ========
M5 strap pitch (partition)     VDD       VSS
=============================  ========  ========
5.400                          1.63%     1.69%
2.700 (used)                   0.80%     0.90%
=============================  ========  ========

At the top the drop gathers at the filter SRAMs, which draw 3 mW each from
a small area. Each SRAM's current rises through the one or two M5 straps
over it and then along M8 to the nearest M9 strap. The first grid (M5 straps
of 0.120 um, M8 and M9 at a pitch of 21.6 um) dropped 3.16% on VDD in the
sign-off command's analysis of the routed top, 22.1 mV at an SRAM of lane 1.
The table below gives estimates of the worst VDD drop for the grid variants,
on the placed top with every SRAM at 3 mW and the kit's sheet resistances,
where the first row matched that analysis within 0.1%.

==============================================  ========
Top grid                                        VDD drop
==============================================  ========
M5 0.120 um, M8 and M9 pitch 21.6 um            3.13%
M5 0.120 um, M8 and M9 pitch 10.8 um            2.14%
M5 0.120 um, M7 pitch 5.4 um, M8 and M9 10.8    1.73%
M5 0.216 um, M8 and M9 pitch 10.8 um (used)     1.56%
==============================================  ========

The drop of the partition is set by the M2 rails between M5 straps, so the M5
pitch was halved. The M6 pitch did not need to change.

7 Scan
======

7.1 Flop swap
-------------

After the taps, every register outside the synchronizers is replaced by its
scan twin, pin for pin, as listed below. Both masters have the inverted
output QN, so the netlist keeps its polarity. The VT flavour of the register
is kept. The synchronizer flops are those with an asynchronous clear, which
only the crossing synchronizers (``atu_sync``) use, and they stay as
synthesized. A
flop with an asynchronous clear whose name is no synchronizer stage stops the
floorplan stage.

==========  ==========
Register    Scan flop
==========  ==========
DFFHQNx1    SDFHx1
DFFHQNx2    SDFHx2
DFFHQNx3    SDFHx3
==========  ==========

SE is joined to ``scan_en`` at the swap, and SI stays open until the chains
are stitched. In release 1.3's partition 8,622 flops are swapped and 6
synchronizer flops kept.

7.2 Chains
----------

Chains 0 to 6 hold the ``clk`` registers and chain 7 the ``ring_clk``
registers (interface specification, section 11). The clock of each register
is found by tracing its clock pin back through buffers and clock gates to the
port. The registers of each clock are ordered along a serpentine over bands
8 um high, west to east and back, from the south core edge, and the order is
cut into chains of equal length (within one flop). In the partition, chain c
starts at ``scan_in[c]`` and ends at ``scan_out[c]``. At the top, chain c
starts at the net of ``u_port3``'s ``scan_out[c]`` and ends at the top's
``scan_out[c]``, after the chain has passed partitions 0 to 3. The tie and
port buffers that drove ``scan_out`` in the RTL are removed. No synchronizer
flop is on a chain, so no chain ends on a synchronizer's first stage.

The chain lengths of the partition's first synthesis are listed below.

==========  ==========  ==============
Chain       Clock       Length (flops)
==========  ==========  ==============
0           clk         985
1 to 6      clk         986
7           ring_clk    175
==========  ==========  ==============

SI takes the QN of the previous flop, so the scan data inverts at every flop
of a chain. A shift simulation must expect the value at ``scan_out[c]`` to be
the value shifted in, inverted once for each flop of the chain. Repair may
later place buffers or pairs of inverters in a link, which keep its
polarity. The placement stage writes each chain in shift order to
``4_place.chains`` in the build folder of the level, one line for each flop
with chain, position and instance name.

7.3 Enable tree
---------------

Synthesis leaves ``scan_en`` unbuffered, and the repair does not buffer a
net that the functional constraints hold constant. After stitching, the
placement stage buffers it with BUFx4 cells, one for the SE pins in each
square of 6 um, then one for the buffers in each square three times as wide,
level by level, until the port drives at most 16 loads. Each buffer stands at
the centre of its loads. The timer sees no slew on the tree while the
constraints hold ``scan_en`` constant, and at the top its upper nets span the
die. After the first repair of the design, the placement stage therefore
repairs the tree once with the case analysis lifted. The tree is then kept
as it stands, so that later repairs cannot shrink it.

8 Clock trees
=============

8.1 Partition
-------------

The tree builder makes the trees of ``clk`` and ``ring_clk`` from their pins,
with BUFx4, BUFx8 and BUFx12f cells under a BUFx16f root, at most 30 sinks in a
cluster of at most 20 um and a skew limit of 40 ps. The SRAM clock pins are
taken off the clock nets before the tree is built, and each is then driven by
a BUFx12f of its own from the input net of the nearest leaf buffer of its
clock, so that the SRAMs are clocked with the registers around them.

8.2 Top
-------

The ``clk`` tree of the top is built by hand down to the ends of its branches
and by the tree builder below them, as the specification describes in
section 7. A trunk of BUFx16f cells runs north from the ``clk`` pin at the
southwest corner and then east to the root, at the middle of the die and
midway between the filter SRAMs and the partition row. From the root,
branches of BUFx12f cells run to the ``clk`` pin of each partition, at the
middle of its south edge, and to the centre of the top's own registers. The
buffers of the trunk and the branches stand at most 80 um apart, and their
wires are routed on M6 and M7. Below the end of the filter branch, the tree builder
makes the tree of the top's registers and clock gates with the cells and
limits of the partition, and the SRAM clock pins are hung on it as in the
partition. ``ring_clk`` has an ordinary tree from its pin.

The tree builder balances the trees behind clock gates only below the source
of a clock. While it builds the top's tree, ``clk`` is therefore defined at
the output of the last buffer of the filter branch, and the constraints are
read again afterwards.

The branches are matched at the registers that they clock, at the slow
corner. A partition's registers are taken at the arrival at its ``clk`` pin
plus the partition's own mean insertion, which the partition's views state
(156.4 ps at SS), and the top's registers at their mean arrival. In each round,
every branch that is more than 10 ps ahead of the latest branch of the first
round gains one BUFx4 at its start. The hand-built cells and their nets are
then kept as they are. The arrivals of the finished top at SS, midway between
early and late, are listed below.

=====================================  ===============
Point                                  Arrival at SS
=====================================  ===============
Root                                   133 ps
``clk`` pins of the partitions         234 to 250 ps
Registers of the partitions, mean      390 to 407 ps
Registers of the top, mean             402 ps
=====================================  ===============

9 Checks
========

``checks/floorplan.py`` holds a placed or routed layout (its DEF) to the
settings of its level and prints each item below with PASS or FAIL. It exits
with 1 when an item fails or when it cannot run.

==================  ==========================================================
Item                Rule
==================  ==========================================================
Utilization         Within 48 to 54% after placement and 52 to 56% when routed
                    (partition), 48 to 53% and 50 to 54% (top)
Keep-outs           No standard cell within 2.16 um of a macro
Pin sides           Every port on the edge, span and layer of its rule
Macro orientation   Partition SRAMs MY and flush west, or R0 and flush east.
                    Partitions R0, 8 um under the north edge. Lane SRAMs MY
                    in the west column and R0 in the east column. Every macro
                    on the 0.048 um track grid in y
Channel widths      Top only: at most 12 um between partitions
Routing layers      No signal wire or pin above the level's top layer, no
                    supply wire above its supply pin layer
Scan chains         Once stitched: every flop outside the synchronizers on
                    exactly one chain, each chain from its entry to its
                    ``scan_out`` without branch or inversion, and only
                    registers of the chain's clock on it
==================  ==========================================================
