.. ==========================================================================
.. grade_1100.rst : closure of the 1.1 GHz grade (release 1.2)
.. ==========================================================================

=================================
Speed grade 1.1 GHz (release 1.2)
=================================

1 Method
========

The grade is release 1.1's function (release 1.0's RTL with ECO 1's patch)
implemented afresh from RTL with ``clk`` at 0.909 ns. ``make GRADE=1100``
assembles its source tree in ``build/1100`` from the released files, ECO 1's
patches and the grade's own constraints and settings, and the released stage
scripts run there (*salekhard-atu constraints*, section 7). The floorplans of
both levels take release 1.0's pins from release 1.0's floorplans, which make
rebuilds beside the grade, so that no slice pin moves. Every run below is at
four threads.

2 Go or no-go before routing
============================

The first synthesis and placement of each level at 0.909 ns were judged
before any routing, on the logic cells of the synthesis summary, the
utilization that the floorplan check reads on the placed database and the
worst setup slack at SS after the placement stage's repair, with scan flops,
clock gates, OCV and the 30 ps uncertainty in (ideal clocks). The bound on
slack is 5% of the period, -45.5 ps. Both levels passed and went on to
routing.

=========  ===========  ========  ===========  ========  ===========  =====
Level      Logic cells  Ceiling   Utilization  Window    Placed WNS   Go
=========  ===========  ========  ===========  ========  ===========  =====
atu_port   26,410       50,000    52.0%        48-54%    +30.5 ps     yes
atu_slice  43,964       88,000    51.2%        48-53%    +29.9 ps     yes
=========  ===========  ========  ===========  ========  ===========  =====

At release 1.0 the same figures were 26,238 and 43,671 logic cells and
+111.7 and +102.9 ps at placement. SLVT cells were 5.1% and 11.5% of the
placed instances.

3 First layouts at 0.909 ns
===========================

Run G1 routed both levels with the released stage scripts, the grade's
constraints and release 1.0's pins, and nothing else changed. The flow's own
timing after routing gave +2.2 ps of setup slack in the partition and +8.0 ps
at the top. Sign-off's slack check on the same layouts gave:

=========  ==============  ==============  =============================================
Level      Setup SS        Hold FF         Worst setup path
=========  ==============  ==============  =============================================
atu_port   -0.8 ps         +10.3 ps        ``xbar_ready`` to ``u_merge.u_queue.store_count[1]``
atu_slice  +12.7 ps        +7.8 ps         ``req2_hdr[49]`` into ``u_port2``
=========  ==============  ==============  =============================================

The flat timing check on G1 gave +11.3 ps of setup at SS and +8.0 ps of hold
at FF, better than the partition alone. The partition's worst path shows why:

.. code-block:: text

   -0.8 ps  clk: xbar_ready -> u_merge.u_queue.store_count[1]$_SDFF_PP0_
          0.9    201.2 ^ u_snoop.g_window[15].target_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          5.6    906.8 ^ xbar_ready (in)
         19.8    926.6 ^ input2255/Y (BUFx12f_ASAP7_75t_SL)
         28.2    954.8 ^ hold8306/Y (BUFx2_ASAP7_75t_R)
          8.3    963.2 v rebuffer3012/Y (INVx1_ASAP7_75t_SL)
         20.3    983.5 ^ remap3159/Y (NAND2x1_ASAP7_75t_SL)
         25.6   1009.0 ^ _43375_/Y (AND3x1_ASAP7_75t_SL)
         22.0   1031.0 ^ remap2816/Y (AO22x1_ASAP7_75t_SL)
          0.1   1031.1 ^ u_merge.u_queue.store_count[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)

A hold buffer of 28 ps sits on the setup path, because ``xbar_ready`` had a
least input delay of 0 at FF, and the budget of 700 ps assumed more of the
crossbar bus than the top's routed wires take.

4 Port budgets split again
==========================

The partition's port budgets are a contract with the top, so the arrivals at
the partition's pins were measured on G1's routed slice, flat, with
``make boundary-arrivals`` (*salekhard-atu constraints*, section 7.4). The
top clocked the partitions' registers 1 to 14 ps after its own at SS, not
the 25 to 45 ps that the released least input delay of -45 ps assumed, and
``xbar_ready`` reached the four partition pins by 656 to 682 ps after each
partition's mean clock arrival at SS. Run G2 took least input delays by
corner from these arrivals (host inputs -35 ps at SS and -30 ps at FF,
``xbar_ready`` +25 and +5 ps, filter inputs +50 and +15 ps), and 690 ps of
the crossbar bus for ``xbar_ready``.

G2 gained nothing at the partition: the flow's routed slack came out at
+0.7 ps. The path report showed a hold buffer still on the worst path, and
its capture register clocked 32 ps before the mean arrival from which the
port budgets count:

.. code-block:: text

   690.00  885.98 ^ input external delay
    19.45  910.73 ^ input2201/Y (BUFx12f_ASAP7_75t_SL)
    17.75  928.48 v remap7914/Y (NOR2x2_ASAP7_75t_SL)
    25.53  954.02 v rebuffer1894/Y (BUFx6f_ASAP7_75t_SL)
    15.94  969.96 ^ rebuffer3200/Y (INVx1_ASAP7_75t_SL)
    23.01  992.96 ^ remap2807/Y (AO22x1_ASAP7_75t_SL)
    27.06 1020.02 ^ hold9321/Y (BUFx2_ASAP7_75t_R)
     0.69 1072.94 ^ u_merge.u_queue.out_data[39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
             0.71   slack (MET)

The partition's tree, built with a skew bound of 40 ps, had 55 ps of skew
at SS (152 to 208 ps), with the output queue at the south edge, next to the
clock pin, on the earliest leaves. G2 also showed a fault
of the grade's constraints: their corner variable was named ``corner``, which
the view script also uses, so every view session wrote ``atu_port_FF.lib``
and the top was timed by G1's views. The variable was renamed, and G3 bounds
the partition's clock skew at 20 ps.

5 Skew and branch balance
=========================

G3 brought the partition's routed slack to +10.5 ps in the flow, and
sign-off's slack check passed. Its insertion rose from 157.1 to 163.6 ps at
SS. The top, balanced on the new views, then missed by 3.6 ps in the flow
on ``bisnp0_ready`` into ``u_port0``: its branch balance had added a third
pad buffer of about 20 ps to the filter branch, which left the top's own
registers 9 ps after partition 0's. A host input counts from the top's
registers and ends at a partition's, so it lost that time. The branches
are matched within a pad buffer's step less 5 ps, 15 ps, in run G4. The
balance then stopped after two pad buffers, with the filter's registers at
425.9 ps against the partitions' 424.2 to 434.8 ps, and the top routed at
+17.9 ps in the flow.

6 Partition sign-off
====================

Run GP1 is the partition's whole sign-off run on G3's layout, with the
record renewed (``make GRADE=1100 LEVEL=atu_port signoff-full
SIGNOFF_FLAGS=--record``). It gave **SIGNOFF PASS**, 28 checks passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 744 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  gatesim      18 of 18 items passed, 825 s
   PASS  drc          3 of 3 items passed, 894 s
   figures: ... power_mw=38.343 period_ns=0.909 setup_slack_ns=0.009749 hold_slack_ns=0.008231 ...
   SIGNOFF PASS atu_port_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its worst setup path is still ``xbar_ready`` into the output queue, now
with the capture register on time and +9.7 ps to spare:

.. code-block:: text

   +9.7 ps  clk: xbar_ready -> u_merge.u_queue.out_data[28]$_DFFE_PP_
          1.2    201.6 ^ u_snoop.u_input.skid_data[44]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
          5.3    896.9 v xbar_ready (in)
         21.3    918.2 v input2201/Y (BUFx12f_ASAP7_75t_SL)
         20.7    938.9 ^ remap3131/Y (NOR2x2_ASAP7_75t_SL)
         13.4    952.3 v rebuffer3195/Y (INVx4_ASAP7_75t_SL)
         12.0    964.3 ^ rebuffer3193/Y (INVx2_ASAP7_75t_SL)
         29.0    993.4 ^ hold6093/Y (BUFx2_ASAP7_75t_R)
         21.5   1014.8 ^ remap3052/Y (AO22x1_ASAP7_75t_SL)
          0.1   1014.9 ^ u_merge.u_queue.out_data[28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

A hold buffer of 29 ps remains on this path. Which hold check keeps it
was not traced, and removing it is the next gain on this path. The partition's shortest clean period is
0.909 - 0.0097 = 0.899 ns.

7 Top sign-off
==============

Run GT1 is the top's whole sign-off run on G4's layout, with the record
renewed and the partition's run GP1 as its block report. It had not ended
when this record was written: after 11,025 s it had passed 26 checks and
failed none, with IR drop, routing, levels, goals, faults and record still
running.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 467 s
   PASS  mutants      2 of 2 items passed, 1513 s
   PASS  coverage     3 of 3 items passed, 1545 s
   PASS  power        4 of 4 items passed, 3346 s
   PASS  slack        48 of 48 items passed, 4644 s
   PASS  drc          3 of 3 items passed, 5685 s
   PASS  clocks       16 of 16 items passed, 10410 s
   PASS  lvs          7 of 7 items passed, 11025 s

From its finished reports: setup +23.1 ps at SS and hold +9.8 ps at FF in
``func``, +752.5 and +9.8 ps in ``shift``, 3.988 translations per cycle on
the workload at 0.909 ns, and mutants 29 of 30 and 19 of 20 with the
survivors 2 and 91 of release 1.0. The top's shortest clean period is
0.909 - 0.0231 = 0.886 ns. Its worst setup path is a host input into a
partition, ``bisnp0_ready`` into ``u_port0``, and its worst hold path lies in
filter lane 3's tracker.

8 Own checks
============

On the same layouts the own checks gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Flat timing (slice)        setup +9.3 ps at SS, hold +9.6 ps at FF in ``func``;
                           +747.0 and +10.7 ps in ``shift``
Flat timing (partition)    pass, setup +14.3 ps at SS, hold +12.2 ps at FF
Clock tree, flat           ``clk`` insertion 461.3 ps, skew 52.8 ps; ``ring_clk``
                           304.4 ps and 17.8 ps
Scan shift                 pass on every chain, 5,981 to 5,986 flops and 875
Four-state                 pass, 9 and 21 control outputs known after reset
Floorplan, partition       54.6%, SLVT 8.4%, chains 1,206 to 1,207 and 175
Floorplan, top             51.4%, SLVT 19.1%, channels 10.014 um
Correlation, partition     R and C within 2.6%, 99.8% of 1,505 endpoints within
                           30 ps, every stage within its margin
Period check               clk 909 ps in both levels' constraints, as configured
=========================  ==========================================================

The slice's flat setup slack (+9.3 ps) lies below both levels' own figures
(+9.7 and +23.1 ps), so the flat paths set the grade's margin. The top's
correlation tables and the grade's hand-off wait for GT1's report.

9 Against release 1.1
=====================

The grade costs power and SLVT share and keeps its outlines, as listed
below.

=====================  ================  =================
Figure                 Release 1.1       1.1 GHz grade
=====================  ================  =================
Partition cell area    5,738 um2         5,768 um2
Partition power        35.9 mW           38.3 mW
Partition SLVT share   7.0%              8.4%
Top SLVT share         4.5%              19.1%
Partition utilization  54.4%             54.6%
Top utilization        51.4%             51.4%
=====================  ================  =================

The SLVT shares of release 1.1 are those measured on release 1.0, since
ECO 1 added 105 cells to the partition and left the top as it was.
