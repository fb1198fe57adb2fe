.. ==========================================================================
.. port_first_place.rst : first placement of the partition
.. ==========================================================================

=================================
Run P1: first partition placement
=================================

1 Run
=====

The partition was synthesized with ``DECODERS`` at 8 (22,738 cells, 7,086
registers), given an outline of 117.8 x 126.1 um from its area and the 54%
target, and taken through floorplan, power grid and placement with scan
swap and stitching. Placement took 11 s on four threads.

2 Result
========

The placed figures are listed below.

==============================  ==========================
Item                            Value
==============================  ==========================
WNS / TNS at SS (ideal clocks)  +97.7 ps / 0
Worst path                      ``xbar_ready`` to the output queue count
Utilization after placement     51.0%
Static IR estimate              0.80% VDD, 0.90% VSS (limit 1.0%)
Scan chains                     7 of 985-986 flops on ``clk``, 1 of 175 on ``ring_clk``
==============================  ==========================

3 Finding
=========

The picture showed the corners above and below the SRAM columns empty of
cells. There was no blockage, halo or padding behind it: at a target
density of 0.62 the placer packed the cells round the pins. Placement
density ``uniform`` fills that area (run P3), and the placed slack went from
+82 to +96 ps.
