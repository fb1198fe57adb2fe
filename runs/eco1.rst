.. ==========================================================================
.. eco1.rst : ECO 1, the decoder lock on the routed partition
.. ==========================================================================

==================================
ECO 1: decoder lock (release 1.1)
==================================

1 Change and method
===================

ECO 1 adds the lock bit of the decoder control register (*salekhard-atu
interface*, section 9.2) to the released partition. The patch
``eco/eco1/1_rtl.patch`` adds one lock flop to each of the 16 decoders, a
select of the addressed decoder's lock into the read data and two terms of the
refusal. ``eco/eco1/2_bench.patch`` adds the tests, the reference model's lock
and the generated case file ``lock.hex``. Neither touches a released file:
``make ECO=eco1`` applies both to a copy in ``build/eco1/src``.

The run below is ``make LEVEL=atu_port ECO=eco1 views`` on commit
``672eed5``, at four threads. It started from the released routed database
``build/atu_port/6_route.odb``, which make rebuilt with the same DEF as the
release run R1 of release 1.0.

2 Logic patch
=============

``flow/eco/eco_logic.py`` read the netlist of the released layout (32,490
cells) and the patched synthesis (26,348 cells), and swept both together by
SAT in ABC. Of 9,590 endpoints (register data pins, clock-gate enables,
SRAM inputs and outputs), 9,475 were proved equal, 99 differ and 16 are new.
The differing ones are the 80 clock-gate enables of the staging fields and
active copies, the 16 committed registers, the two status bits and read data
bit 1, as the review foresaw (ECO1-1).

From each changed endpoint back, 101 released gates were kept with only their
differing inputs moved, because all their loads want the new function and
the patched synthesis has a gate of the same function there. Eight pins moved
to new nets, the new logic was copied down to 140 nets proved equal in both
netlists, and the gates left without loads were removed.

=====================================  ======
Figure                                 Count
=====================================  ======
Cells added                            105
of which lock registers (SDFHx1)       16
of which logic gates                   89
Cells removed (dead gates)             30
Cells resized or moved                 0
Pins moved to new nets                 8
Nets routed again (sign-off figure)    414
=====================================  ======

The removed gates are listed under ``except`` in the partition's ECO
configuration, and in ``build/eco1/atu_port/eco_patch.json`` with the added
cells and the joined nets. A first version that copied every changed cone
from the patched synthesis added 269 cells, and one that copied only the
cones but joined at the unbuffered driver of each equal net lost 18.5 ps of
setup: a decode net of the ring address took five more loads. The kept gates
and joins at the nearest equal net, with the fewest loads, fixed both.

3 Layout
========

``flow/eco/eco_layout.tcl`` placed each new cell at the middle of the cells
that it connects to and legalized only the new cells, with every start cell
locked. Each lock register takes the clock leaf net and scan enable of its
decoder's committed register and goes into chain 4 just ahead of it, so
chain 4 holds 1,220 flops (6,038 at the slice). The 328 nets that the patch
touched lost their wires and were routed again incrementally. The router
then found no violation, and the released finish stage filled the rows.

The picture below, drawn by ``flow/eco/eco_picture.tcl`` (``make ECO=eco1
LEVEL=atu_port eco-picture``) from the patched layout, shows the lock
registers in yellow and the new gates in green, beside the decoder registers
and the ring access logic in the west half of the core.

.. image:: ../doc/figures/atu_port_eco1_cells.png

The stage took about 50 s, with the patch computation (10 s), synthesis of
the patched copy (15 s) and the finish stage. Figures from the flow's own
reports of the stage are listed below, with the released layout's.

=======================  ===========  ============  ==========
Figure                   Release 1.0  Global route  ECO, final
=======================  ===========  ============  ==========
Setup WNS, SS (ps)       +52.7        +47.4         +52.7
Hold WNS, FF (ps)        +12.8        +11.9         +12.8
Router violations        0            --            0
=======================  ===========  ============  ==========

Paths through the new cells keep margin. The worst setup path through them
runs from ``u_ring_node.u_access.reg_addr[7]`` into the enable of decoder 6's
field gate 1 at +105.1 ps, and the worst hold path from a lock register into
its committed register at +32.9 ps
(``build/eco1/atu_port/eco_paths.rpt``).

4 Sign-off
==========

Run E1 is the partition's whole ECO run (``make ECO=eco1 LEVEL=atu_port
signoff-full SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS with 29
checks passed and recorded its figures. The frozen check found only the 30
listed removals and the 16 new sinks, and the goals held, as listed below.

======================  ===================================  ===========
Item                    Bar                                  E1
======================  ===================================  ===========
cells_added             at most 200                          105
cells_moved             0                                    0
cells_removed           only the listed dead gates           30
nets_rerouted           none set                             414
setup_slack_ns          0.0476 to 0.0676 (57.6 +/- 10 ps)    0.057369
hold_slack_ns           0.0025 to 0.0225 (12.5 +/- 10 ps)    0.012526
power                   recorded                             35.96 mW
static IR drop          at most 1.0%                         0.198%
coverage, lines         at least 90%                         99.7%
mutants (all, control)  85% of 30, 70% of 20                 30, 19
======================  ===================================  ===========

Lines of E1's report, from ``build/signoff_port_eco1_full``::

    PASS  frozen       7 of 7 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 543 s
    PASS  bench        13 of 13 items passed, 663 s
    PASS  mutants      2 of 2 items passed, 1222 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS atu_port_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run E2 is the partition's whole ECO run with the release bars
(``signoff run signoff/atu_port_eco1.toml --release``, on commit
``37d5a4e``, whose configuration adds the planted fault of the proof of
mutant 103). It gave SIGNOFF PASS with 31 checks passed: its 17 recorded
figures lie within the bar of E1's record, and the fault check saw the
proof fail on the planted fault::

    PASS  faults       1 of 1 items passed, 42 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS atu_port_eco1: 31 passed; not applicable: antenna, rebuilt, levels


Run E3 is the top's whole ECO run (``make ECO=eco1 LEVEL=atu_slice
signoff-full SIGNOFF_FLAGS=--record``, 10 jobs, 10,330 s), on the released
top's layout merged with E1's partition. It passed 29 checks, among them the
bench on the patched RTL in place, the check of the levels against E1's
report, DRC, LVS and routing of the new GDS, and every goal, and recorded its
figures. Its frozen check could not run, so the verdict is FAIL::

    PASS  mutants      2 of 2 items passed, 1623 s
    PASS  drc          3 of 3 items passed, 4292 s
    PASS  ir           2 of 2 items passed, 10329 s
    SIGNOFF FAIL atu_slice_eco1 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

    frozen error: run error frozen.start is the final layout itself
    levels pass: atu_port pass build/signoff_port_eco1_full/report.json says PASS

The frozen start was the released top's final DEF, the very layout that the
run signs off, and the sign-off command refuses such a start even from a copy
of the file in another folder. The start is now the released top's routed
database before fill (``build/atu_slice/6_route.def``), as for the
partition, without the base-layers item, since fill cells are all that the
finish stage adds. Run E4, the frozen check alone on the corrected
configuration, passed, and the release run R2 then passed the whole
configuration (``release_1_1.rst``). E4's lines::

    PASS  frozen       25 of 25 items passed, 279 s

    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 0
    items: ports, netlist, clock_tree, placement, pins, pin_order, outline, layer/M1 to layer/V9

The figures of E3 against release 1.0's run T9 are listed below.

========================  ==========  ==========
Figure                    T9 (1.0)    E3 (1.1)
========================  ==========  ==========
Setup slack, SS           +56.7 ps    +56.7 ps
Hold slack, FF            +9.8 ps     +9.8 ps
Power, workload           289.9 mW    290.0 mW
Static IR drop            1.88%       1.88%
Translations per cycle    3.992       3.992
Mutants (all, control)    29, 19      29, 19
========================  ==========  ==========

The project's own checks ran on the ECO layouts from make
(``make ECO=eco1 clock-check flat-timing scan-shift four-state`` and the
floorplan check), with the results below.

=========================  =======================================================
Check                      Result
=========================  =======================================================
Scan shift, partition      every chain returns its pattern, chain 4 of 1,220 flops
Scan shift, slice          every chain returns its pattern, chain 4 of 6,038 flops
Four-state                 9 and 21 control outputs known after reset (PASS)
Flat clock, SS             ``clk`` insertion 459.2 ps, skew 48.2 ps (PASS)
Flat timing                setup +46.2 ps at SS, hold +9.7 ps at FF (func)
Floorplan, partition       utilization 54.4%, SLVT 7.0%, chain lengths (PASS)
Equivalence (eqcheck)      final netlist against the patched RTL: EQUIVALENT
=========================  =======================================================

The ECO repeats exactly. From an empty folder, synthesis, patch, layout and
finish gave the same DEF in about a minute. A clean clone with an empty build
folder then rebuilt release 1.0's partition and top with the same DEFs as
the release run R1, the patched partition with the same DEF as E1, and the
top's GDS of release 1.1 with the same size as E3's, differing only in the
date of its header.


5 Not done
==========

- Partition mutant 103 (``pending`` inverted for ``reg_status``) survives the
  benches, as the same mutant (102) did in release 1.0. No test can reach it,
  because the ring node holds the access fields still and the lock changes
  only at the end of an access. ``tests/equivalent/eco1_survivor_103`` proves
  that it changes no output (``make ECO=eco1 proofs``), under the assumption
  that the selected decoder's lock changes only after a lock, a core reset or
  a new select. The release 1.0 proof of mutant 102 reads the released RTL
  and is unchanged.
- Two later checks of the lock tests, a write to offset 5 beside a locked
  decoder (status 2) and a block of ``lock.hex`` that writes beside a locked
  decoder, were not in the benches of these runs, nor of the release run
  R2, and are not in the patch. In run E5, a separate checkout of commit
  ``083e75e`` with both checks applied as a third patch, the benches of
  both ECO configurations passed with them (design and
  bench groups, 13 and 16 bench items, bench cycles 11,306 and 9,787 as recorded). Coverage,
  mutants and the whole runs were not made with them, so they wait for the
  next change of the patch.
- The top's bench takes about 30 to 34 s of the 40 s allowed for all its
  runs on a loaded machine. The lock tests added about 1.5 s.
- The comparison of the partition's timing views before and after the ECO
  reads each table entry by position, so arcs whose TT or FF tables moved to
  other index points were not compared entry by entry.

