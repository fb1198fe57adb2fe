.. ==========================================================================
.. top_signoff.rst : whole sign-off of the top and the fixes after it
.. ==========================================================================

===========================================
Run T3 and after: whole sign-off of the top
===========================================

1 Run T3
========

The first whole sign-off run of the top took the layouts of commit
``8d0a3f7`` (top die 551.502 x 275.670 um, partitions of run P6) and ended in
FAIL after 106 minutes. Timing (setup +75.7 ps, hold +8.3 ps), DRC (0
violations), LVS, routing, clocks and structure passed. The misses are
listed below with the cause that the reports gave.

=============  ==============================================================
Check          Miss and cause
=============  ==============================================================
gatesim        Every run failed from two of the random starts, at the first
               clock edge, on the partitions' RTL assertions
               (``atu_output_queue.sv:82``). Both resets were low from time
               0, so the reset synchronizers saw no falling edge and kept
               their random state until that edge.
power          The workload run loads its configuration with ``ring_clk`` at
               2.008 ns, faster than the 10 ns that the constraints time.
ir             Not judged without the power figure. Measured later on the
               same layout with the workload fixed: 3.16% on VDD and 3.05%
               on VSS, against 2.0%, at the filter SRAMs of lanes 1 and 3.
electrical     827 host ports on the north edge ran straight to partition
               pins with no top buffer. The 3 um north margin had no rows.
goals          3.750 translations per cycle against 3.96.
levels         The partition's whole run had not passed (its record).
record         ``runs/signoff.csv`` held no figures.
=============  ==============================================================

2 Fixes
=======

2.1 Benches
-----------

Both resets now start high and fall 100 ps after time 0, before the first
clock edge, so the synchronizers clear from any start state, as the
level-sensitive clear does in silicon. The gate simulation of the top then
passed all 24 runs on the same layout. The top bench takes ``+ring_at_speed``,
which keeps ``ring_clk`` at 10 ns while the configuration loads, and the power
check's workload names it. The power check then passed on the same layout
(288.7 mW).

2.2 North band
--------------

The partitions moved 5 um south (north space 8 um), which leaves 17 rows
between them and the die's north edge, and every host port keeps a port
buffer there. A placement and route of the top with the partitions of run P6
showed all 1,758 signal ports buffered (only ``clk`` and ``ring_clk`` reach
the partitions unbuffered, through the clock tree), no router violations,
setup +50.3 ps and hold +10.0 ps at the route stage.

2.3 Power grid
--------------

The drop gathered at the filter SRAMs, 3 mW each, whose current climbs
through one or two 0.120 um M5 straps and then runs along M8 up to 10.8 um to
an M9 strap. An estimate on the placed top with the kit's sheet resistances,
which gave 3.13% for the grid of T3, was used to compare grids (floorplan
description, section 6.2). The top's M5 straps became 0.216 um wide and M8
and M9 went to a 10.8 um pitch, which gave 1.56%.

2.4 Throughput
--------------

A trace of the workload showed a snooped shared read spending about 47
cycles from parking to output (about 19 of them at the host), and every lost translation
was either a RETRY completion from a full buffer or an input cycle stalled
by an aged grant. Three latency cuts (direct request on parking, one relay
stage fewer for BISnp, one register for BIRsp) gave 3.762 on average. The
buffer then went to 15 entries and the aging limit to 32 cycles
(specification, section 2.3), for 3.982 to 3.989 over six seeds. A review of
that change found that reads which the filter keeps retrying could hold a
writeback off ``sf_req`` for good (design review, R3-1), so writebacks now go
first. The final RTL gives 3.985 to 3.992.

2.5 Outline and wire values
---------------------------

The larger buffer added 5.9% of cell area, and the partition placed at 56.3%
in its held outline (run P7). The outline was derived again at 54%: die
123.714 x 132.300 um. The estimated wire values of each level now come from
OpenRCX on its own routed nets (``flow/tech/layer_rc.tsv``).

2.6 Flow
--------

The partition's views were written from its placement on a clean build,
because the view rule chose its database when make read the Makefile; they
now always come from the final layout. The GDS merge stopped on a via array
that both levels' grids name alike, and now renames the partition's copy.

3 Runs
======

The runs after T3 are listed below, with slack at the route stage from the
flow's reports.

=====  =========  ==========================================  ======  =====  =====
Run    Level      Change                                      Setup   Hold   Util.
=====  =========  ==========================================  ======  =====  =====
T4     atu_slice  north band, P6 partitions                   +41.5   +9.5   51.4
P7     atu_port   15 entries, aging 32, held outline          +35.8   +12.9  56.3
P8     atu_port   outline derived again                       +49.0   +12.6  54.5
T5     atu_slice  grid, P8 partitions                         +62.6   +10.3  51.4
P9     atu_port   writebacks first on ``sf_req``              +43.6   +12.8  54.6
T6     atu_slice  grid, P9 partitions                         +47.5   +8.8   51.6
=====  =========  ==========================================  ======  =====  =====

4 Whole sign-off runs
=====================

4.1 Partition, run P9
---------------------

The whole run of the partition on the layout of commit ``20306f8`` passed and
recorded its figures (``signoff.csv``). The lines of its report:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 446 s
   PASS  slack        48 of 48 items passed, 452 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  bench        11 of 11 items passed, 745 s
   PASS  ir           2 of 2 items passed, 801 s
   PASS  coverage     3 of 3 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 986 s
   PASS  gatesim      14 of 14 items passed, 1018 s
   PASS  drc          3 of 3 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1174 s
   figures: ... power_mw=35.985 period_ns=1 setup_slack_ns=0.048255 hold_slack_ns=0.012789
   SIGNOFF PASS atu_port: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record

The lock check was not applicable in the working copy that ran it, which has
no locked limits beside it; the lock check of ``make ci`` compares them.

4.2 Top, run T6
---------------

The whole run of the top on the layouts of commit ``539c070`` (105 minutes)
passed every check but one. Slack: setup +43.7 ps (SS), hold +8.8 ps (FF),
shift setup +748 ps; clock latency 412 ps and skew 50 ps at the top's
registers; 290.6 mW on the workload; 3.986 translations per cycle.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1832 s
   PASS  electrical   13 of 13 items passed, 2652 s
   PASS  slack        48 of 48 items passed, 2660 s
   PASS  power        4 of 4 items passed, 2879 s
   FAIL  mutants      1 of 2 items passed, 4467 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  drc          3 of 3 items passed, 5195 s
   PASS  ir           2 of 2 items passed, 5786 s
   PASS  routing      6 of 6 items passed, 6321 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL atu_slice (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, antenna, rebuilt, faults, record

The RTL change had drawn a new sample of mutants, and five survived: a reset
term of the ring access (``atu_ring_access.sv``), the grant order of buffer
entry 14 (``atu_shared_buffer.sv``), bit 32 of the window device base on the
ring's read-back path (``atu_snoop_relay.sv``), a bit of a BISnp sender's skid
register (``atu_sf_sender.sv``) and a syndrome bit of one way's decoder
(``atu_secded_dec.sv``). The top bench of commit ``9f8672d`` gives the shared
segment a device base with high bits set and reads every port's window back,
for the third. The other four are open and need tests of their own: two grants
in one cycle with entry 14 among them, BISnp held in a sender's skid register
for the tracker entries 2, 3, 6 and 7, and single-bit errors at every bit
position of each way.

4.3 Own checks on the same layouts
----------------------------------

Flat insertion of ``clk`` at SS is 469.5 ps with 52.6 ps of skew
(``ring_clk`` 281.5 ps, 8.7 ps), against 595 and 100 ps. Flat timing with both
levels' extracted parasitics is met in both modes: func setup +45.5 ps (SS),
hold +8.8 ps (FF); shift setup +730.5 ps, hold +10.9 ps. Every scan chain of
both routed netlists returns its pattern, and the four-state simulation finds
every control output known for 1,000 cycles after reset at both levels. The
floorplan check passes at both levels.

4.4 Top, run T7
---------------

The whole run of the top on the same layouts with the testbench of commit
``9f8672d`` passed and recorded its figures (``signoff.csv``). Slack and
power are those of T6; the workload gives 3.992 translations per cycle with
the new device base, and the mutant check caught 26 of 30 mutants and 19 of
20 in control logic.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 606 s
   PASS  coverage     3 of 3 items passed, 696 s
   PASS  mutants      2 of 2 items passed, 967 s
   PASS  power        4 of 4 items passed, 2348 s
   PASS  electrical   13 of 13 items passed, 2558 s
   PASS  slack        48 of 48 items passed, 2559 s
   PASS  ir           2 of 2 items passed, 5744 s
   PASS  routing      6 of 6 items passed, 6331 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS atu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

As for the partition, the lock check was not applicable in the working copy
that ran it; ``make ci`` compares the locked limits, and its run in a clean
clone on commit ``52f1d7b`` passed 7 of 7 steps.

