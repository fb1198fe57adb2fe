.. ==========================================================================
.. top_global_route.rst : first top-level placement and global route
.. ==========================================================================

======================================
Run T1: top placement and global route
======================================

1 Run
=====

The top was placed on a 547.6 x 273.8 um die with the four partitions'
placed views, at 51% utilization, with clock insertion of 258 to 458 ps
(partition registers counted with their internal delay).

2 Failures
==========

Setup missed by 220 ps, all on paths from ``rst_n`` to output ports. The
path runs from the southwest pin into partition 3, through its reset
synchronizer's asynchronous clear arc and the reset gating of
``xbar_valid``. A 1 ns bound on the reset input, less a 450 to 550 ps output
budget, cannot be met across the die.

Global routing passed once, then overflowed after repair (GRT-0232) in the
3 um channel along the north edge. Repair had added about 1,140 hold
buffers, 253 of them on host nets that run straight from a top pin to a
partition pin. The top's input budget counts from the mean clock arrival
at the top's own registers, while the partition's registers are clocked
later by the partition's own tree, so the partition's view asked for 40 to
52 ps of hold at those pins, and the top had no rows near them.

3 Fix
=====

The bound on the asynchronous reset inputs becomes 5 ns at both levels,
because a reset is held for at least 40 ns and its assertion only has to
reach every register well within one ``ring_clk`` cycle. The partition's
inputs get a negative minimum input delay derived from the measured top
tree, so that the partition pads its inputs inside itself, where it has
room.

4 Run T2
========

With both fixes the top routed to GDS. The sign-off command's timing
checks gave the figures below.

=======================  =================================
Item                     T2 (sign-off, slack and clocks)
=======================  =================================
Setup slack, SS, func    +65.5 ps
Hold slack, FF           +9.5 ps
Setup slack, SS, shift   +741 ps
Clock latency, skew      409 ps, 33 ps (top registers)
Electrical               29 pins over the 320 ps slew limit
                         on the scan-enable tree (worst
                         1.274 ns at SS)
=======================  =================================

The scan-enable tree at the top drives long wires between the partitions'
west and east edges with too few buffers. It is listed as open.
