.. ==========================================================================
.. port_first_route.rst : first routed partition and its sign-off
.. ==========================================================================

======================================
Runs P2 and P3: first partition routes
======================================

1 Run P2
========

The first route of the partition (8 decoders, outline 117.8 x 126.1 um,
the two SRAMs of each column abutted) ended with 2 router violations on
M4. The lowest pin of each upper SRAM was hemmed in by the SRAM below it,
so the router had no legal access to it.

2 Fix and run P3
================

The SRAMs of a column are now placed 0.192 um apart, and placement density
is ``uniform``. P3 routed with no violation. The sign-off command's figures
of P3 are listed below.

====================  ==============
Item                  P3 (sign-off)
====================  ==============
Setup slack, SS       +41.3 ps
Hold slack, FF        +7.9 ps
Router violations     0
DRC markers           0
Static IR drop        0.21%
Utilization           53.0%
====================  ==============
