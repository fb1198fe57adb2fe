.. ==========================================================================
.. port_outline.rst : partition outline at 16 decoders
.. ==========================================================================

======================================
Runs P4 and P5: outline at 16 decoders
======================================

1 Run P4
========

With ``DECODERS`` at 16 the partition routed on the outline held from P3
at 57% utilization, above the 52 to 56% window of the floorplan check
(target 54%). The growth from the scan netlist to the routed database was
measured at 11.4%.

2 Fix
=====

The outline is derived again with a growth allowance of 0.12, which gives
121.554 x 130.140 um. The first route on it (run D of the flow's log) failed
the sign-off command on 23 slews on the scan-enable tree (0.334 ns against
0.32) and a missing port buffer on ``ring_rst_n``. Both were fixed in the
placement stage: the scan-enable tree is built in 6 um squares, and every
port gets its buffer.

3 Run P5
========

The sign-off command's figures of P5 are listed below.

======================  =======================
Item                    P5 (sign-off)
======================  =======================
Setup slack, SS, func   +54.2 ps
Setup slack, SS, shift  +142.9 ps
Hold slack, FF          +12.4 ps
Clock latency, skew     172 ps, 22 ps
Clock pin slew          23 ps
Router violations       0
DRC markers             0 (20,829 stock markers)
Utilization             54.2%
Logic cells             25,004
Cell area               5,410 um2
Wire length             236,076 um
======================  =======================

The checks that failed in this run are the bench (its runs still expected
BISnp messages without parity), which also stopped coverage, mutants,
gate simulation, power and IR drop; structure (30 unread ``birsp_msg``
inputs, which the interface ignores); rtl (the layout predates the parity
change); and record (no recorded figures yet).
