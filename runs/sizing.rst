.. ==========================================================================
.. sizing.rst : DECODERS chosen from the first synthesis
.. ==========================================================================

=======================
Sizing of the partition
=======================

1 Result
========

``DECODERS`` is 16, the value whose cell count comes nearest the planned
25,000 cells of a partition. The cell count is the ``logic`` figure of the
synthesis summary: cells of the synthesized netlist less buffers and tie
cells, as the specification defines it (section 1).

2 Counts
========

Each value was synthesized from the same RTL with only the parameter's
default changed, at the SS corner with the functional SDC and registers
kept (synthesis script ``tools/synth.tcl``). The counts are listed below.

==========  ======  ============  ============  =========================
DECODERS    Logic   Cell area     Macro area    Distance from 25,000
            cells   (um2)         (um2)
==========  ======  ============  ============  =========================
8           22,699  3,773         2,752         -2,301
12          23,543  3,982         2,752         -1,457
14          24,575  4,140         2,752         -425
16          25,061  4,259         2,752         +61
==========  ======  ============  ============  =========================

The cell area at 8 is the summary's total (6,525 um2) less the macros.

The count grows by about 300 cells per decoder, since each decoder adds two
24-bit range compares, its active and staging fields and a share of the
stage-2 hit select. The rest of the partition (about 20,000 cells) is the
pipeline, the shared buffer, the snoop relay with its 16 windows, and about
7,100 registers, so the parameter moves the count by only 10% over its
range. The partition therefore reaches the planned size only at the top
of the accepted range. No function was added or removed to reach it.
