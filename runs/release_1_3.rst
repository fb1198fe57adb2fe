.. ==========================================================================
.. release_1_3.rst : release 1.3, reset synchronizers and latency check
.. ==========================================================================

==================================
Release 1.3 (reset synchronizers)
==================================

1 Content
=========

Release 1.3 is release 1.1's function (release 1.0 with ECO 1's decoder
lock) with reset synchronizers that sample each reset pin with two plain
flops of their domain's clock, at both levels and in both domains. Every
register of a domain therefore enters and leaves reset at one clock edge
(*salekhard-atu specification*, section 5.2). Both levels were laid out
afresh from RTL at 1.0 GHz with the released stage scripts and release
1.0's pins, outlines and top die, and signed off by whole runs.

The change is two patches on release 1.1's sources, in ``eco/r13``, built
in a source tree of its own by ``make TREE=r13`` (*salekhard-atu
constraints*, section 5):

=====================  ===================================================================
Patch                  Change
=====================  ===================================================================
``1_rtl.patch``        ``atu_reset_sync``: two plain flops sample the pin, no asynchronous
                       clear. ``atu_port``: the pin and the synchronized reset together
                       hold the eight handshake outputs low. The RTL's assertions hold
                       off while their reset is not 1, since it is unknown for two edges
                       after power-up in four-state simulation
``2_bench.patch``      Ring check: ``ring_out_valid`` low from the fourth edge that sees
                       ``ring_rst_n`` low. Port check: handshake outputs low on every edge
                       of a core reset. Latency check: only headers behind a WRITEBACK
                       that waits for a buffer entry, and only until it is parked, are
                       exempt. New partition run ``parked_writeback``. The lock runs read
                       ``lock.hex`` from the tree
=====================  ===================================================================

2 Why
=====

In release 1.1 the synchronizer cleared its output asynchronously, and the
registers behind it take that output as a synchronous reset, each after its
own delay on the reset net. A reset pin that fell late in a cycle could
reach some registers before the next edge and others after it, so for one
cycle the SRAMs and the ring handshake were driven from a mix of reset and
unreset registers. A core reset during a table write could then write the
codeword of one entry into entry 0, and a ring reset could raise a request
with a cleared address and data that wrote a core register that software
never wrote. Every simulation applied the reset to all registers at one
instant, so none showed it.

The latency check of the testbench switched off for every private header
while a WRITEBACK that found the shared buffer full was outstanding, and
until 12 cycles after it had left. The interface specification (section
5.4) exempts only the headers that such a WRITEBACK holds, and only while it
waits for an entry.

3 Tests and planted faults
==========================

``tests/reset_edge_tb.sv`` runs the slice with ``clk`` at 1 ns and
``ring_clk`` at 10 ns at a random phase, drives 36 reset pulses of 40 to
120 ns (core alone, ring alone and both) with every pin edge at least 40 ps
away from any clock edge, and binds a checker into each of the ten reset
synchronizers. A change of a synchronizer's output off a rising edge of its
clock fails. The results:

===========================================  ==============================================
Run                                          Result
===========================================  ==============================================
``make reset-edge`` (release 1.0's RTL)      FAIL, 10 of 10 instances, 240 off-edge changes
Release 1.1's RTL (release 1.0 and ECO 1)    FAIL, 240 off-edge changes
``make TREE=r13 reset-edge``                 PASS, 10 instances, 240 falls, 250 rises,
                                             0 errors
===========================================  ==============================================

Every failure is a fall: the release was already synchronous. Seeds 2 to 9
of the test on release 1.3 passed the same way (the counts do not depend on
the seed, only the times do). The top's
configuration plants the fault ``reset_between_edges`` (release 1.3 without
its RTL patch), which the whole run must see fail this test.

The partition run ``parked_writeback`` fills the shared buffer with 13 reads
and 2 writebacks whose answers are held, sends a third WRITEBACK, which
waits for an entry, with private headers behind it, grants one read, which
parks the WRITEBACK, and then keeps every other answer held while private
headers flow for 60 cycles with no shared departure. 51 private headers
were checked there, worst latency 8 cycles, and the run fails if fewer than
30 are checked. The planted fault ``tests/faults/private_delay.patch``
holds private headers 5 cycles longer while a parked WRITEBACK leaves the
buffer full:

=================================  ========================================================
Bench                              Result with the fault
=================================  ========================================================
Narrowed latency check             ``parked_writeback`` fails: 13 errors, the first
                                   ``latency assertion, private header ... waits 28 cycles``
Release 1.1's latency check        no latency failure in any run; ``parked_writeback``
                                   fails only because it counts 0 checked headers
=================================  ========================================================

Every other run passed with the fault. It is the partition configuration's
planted fault, and the whole run saw it caught.

The benches of both levels with the narrowed check gave no latency miss:

==========  ============================  =======================  ============
Level       Runs                          Private headers checked  Worst
==========  ============================  =======================  ============
atu_port    10, all pass                  9,296                    8 cycles
atu_slice   12, all pass                  31,603                   8 cycles
==========  ============================  =======================  ============

The sign-off command runs the benches in two states. In the team's
simulator, in four states from unknown, the partition's runs ``reset`` and
``parked_writeback`` and the top's runs ``reset_ring`` and ``reset_core``
passed too (``BENCH PASS``, seed 1); the other runs were not made there.

4 Layout
========

The release's first layout of each level closed. The flow's own timing after
the finish stage, against release 1.0's layouts from the same scripts:

=========  ==================  ==================  ==================
Level      Setup SS, clk       Hold FF, clk        Release 1.0
=========  ==================  ==================  ==================
atu_port   +34.0 ps            +12.3 ps            +52.7 ps setup
atu_slice  +47.3 ps            +9.6 ps             +45.4 ps setup
=========  ==================  ==================  ==================

The partition's worst setup path is the same as in the 1.1 GHz grade:
``xbar_ready`` (700 ps of input delay) into ``u_merge.u_queue.out_data``,
with two hold buffers on it. The reset synchronizers' second flops now
launch the partition's recovery paths (+735 ps at SS) and the reset nets,
which were timed from the same place before.

Synthesis turns each synchronizer's scan bypass into part of the gates that
apply the reset, so the case value of ``scan_mode`` in ``func`` does not
block the pins' arcs there. The crossings are listed as the netlist has them:
the pins into the first stages (synchronizer), the synchronized reset
clearing the ring nodes' crossing synchronizers (reset), and the merged
bypass (other, with its reason, not verified by the check).

5 Whole runs
============

The partition's whole run (``make TREE=r13 LEVEL=atu_port signoff-full
SIGNOFF_FLAGS=--record``, 14 jobs, 661 s) ended:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 149 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=11306 bench_port_translations_per_cycle=0.999 synth_cells=26322 die_area_um2=16367 core_area_um2=15819 cell_area_um2=5751.6 wire_length_um=2.621e+05 power_mw=35.977 period_ns=1 setup_slack_ns=0.033905 hold_slack_ns=0.012115 timed_endpoints=36129 exceptions=16 excepted_endpoints=3166 max_delays_ns=6
   SIGNOFF PASS atu_port_r13: 30 passed; not applicable: antenna, rebuilt, levels, record

Its mutants caught 30 of 30 and 19 of 20 in control logic; the survivor is
mutant 103 in ``u_regs.pending``, as in release 1.1. Coverage was 99.7% of
lines and 99.0% of branches. The one new unreached branch is the scan-mode
arm of the synchronizer's bypass.

The top's first whole run, T1 (``make TREE=r13 LEVEL=atu_slice signoff-full
SIGNOFF_FLAGS=--record``, 12 jobs), failed gatesim on all 24 of its runs:

.. code-block:: text

   FAIL  gatesim      0 of 24 items passed, 653 s
           fail synth/test=interleave: fails from seed1, seed2, seed3, ones: %Error: atu_output_queue.sv:82: Assertion failed in atu_slice_tb.dut.u_u_port2.u_merge.u_queue: 'assert' failed.

At the top the partitions are simulated as their RTL. From a random or
all-ones start the synchronizers' flops can read 1 for the first two edges
while the pins are already low, and the registers behind them hold their
power-up values, so the output queue's assertion fired at 1 ns. Release
1.1's synchronizer was cleared by the pin before the first edge, which hid
this window. The design is not at fault, since the pins stay low for 60 ns
at power-up and the registers are reset at the third edge. The top's bench
now switches the design's assertions off at time 0 and on again after six
``ring_clk`` edges of the power-up reset, before the pins rise; every run
begins with that power-up. With it the top's bench (16 of 16) and gatesim
(24 of 24) passed. T1 was stopped after 4,087 s. Every other check that had
ended by then had passed: lock, size, structure, equiv, design, bench,
frozen, placement, rtl, grid, crossings, coverage, mutants, drc, macros, lvs,
power, parasitics, electrical, slack, corners and ir. The partition's
bench is unchanged, so its run stands.

The second whole run, T2, on the same layouts with that bench (12 jobs,
6,676 s), ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 6009 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 5 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles=9787 bench_translations_per_cycle=3.992 bench_translations_per_cycle_overflow=2.698 synth_cells=43610 die_area_um2=1.5624e+05 core_area_um2=1.5444e+05 cell_area_um2=8858 wire_length_um=6.7042e+05 power_mw=290.18 period_ns=1 setup_slack_ns=0.045872 hold_slack_ns=0.01008 timed_endpoints=40290 exceptions=16 excepted_endpoints=3696 max_delays_ns=6
   SIGNOFF PASS atu_slice_r13: 31 passed; not applicable: antenna, rebuilt, record

The worst setup path at SS is ``birsp0_valid`` into partition 0
(+45.9 ps), the worst hold at FF a scan path in a filter lane's tracker
(+10.1 ps). IR drop was 1.85% on VDD and 1.88% on VSS (limit 2%), power
290.2 mW on the workload, with each partition counted at its own run's
35.98 mW. The frozen check read 0 changes of the slice's ports, pins, pin
order and outline against release 1.0's floorplan, the levels check read
the partition's run as PASS, and the planted fault ``reset_between_edges``
made the reset edge test print ``reset_edge: FAIL``. Mutants caught 29 of 30
and 19 of 20 in control logic, each with one more proved equivalent; the
survivors are mutants 2 and 91, as in release 1.0. Coverage was 99.0% of
lines and 98.3% of branches.

6 Own checks
============

The project's own checks on release 1.3's layouts (``make TREE=r13 ...``)
gave these result lines:

.. code-block:: text

   clock_tree: clk insertion 462.7 ps (limit 595), skew 50.1 ps (limit 100)
   clock_tree: ring_clk insertion 290.7 ps (limit 595), skew 9.1 ps (limit 100)
   flat_timing: func ss setup WNS 40.4 ps TNS 0.0 ps, hold WNS 27.4 ps TNS 0.0 ps
   flat_timing: func ff setup WNS 228.4 ps TNS 0.0 ps, hold WNS 9.6 ps TNS 0.0 ps
   flat_timing: shift ss setup WNS 371.7 ps TNS 0.0 ps, hold WNS 33.8 ps TNS 0.0 ps
   flat_timing: shift ff setup WNS 677.8 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps
   flat_timing: PASS, setup and hold met flat in every mode and corner
   scan_shift: PASS, every chain returns its pattern          (atu_port, atu_slice)
   four_state: PASS, 9 control outputs known for 1000 cycles after reset
   four_state: PASS, 21 control outputs known for 1000 cycles after reset
   floorplan: 0 failed                                        (atu_port, atu_slice)
   correlation: PASS atu_port
   reset_edge: PASS, 10 instances, 240 falls, 250 rises, 0 errors

The floorplan check read 54.5% utilization and 5.0% SLVT instances in the
partition, and 51.3%, 5.7% and three channels of 10.014 um at the top. The
partition's flow results: per-layer R and C within 3.0% of extraction, 1,244
of 1,251 endpoints (99.4%) within 30 ps at global route, and every stage
within its margin of the signed-off +33.9 ps (synthesis +37.9, floorplan
+25.9, placement +106.9, tree +27.3, routing +32.9 ps).

Run again after the top's whole run, the flat timing check printed the
sign-off figures beside its own:

.. code-block:: text

   Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Sign-off setup  Sign-off hold
   func   ss           40.4        0.0      27.4       0.0            45.9           27.9
   func   ff          228.4        0.0       9.6       0.0           233.9           10.1
   shift  ss          371.7        0.0      33.8       0.0           383.3           27.9
   shift  ff          677.8        0.0      12.3       0.0           682.6           10.1

``make TREE=r13 handoff`` gathered the 26 hand-off files of both levels in
``build/r13/build/handoff``. Their manifest, written by ``flow/manifest.py``
at commit ``bf5202c``, is kept as ``runs/handoff_manifest_1_3.txt``. The
partition's LEF is byte for byte that of release 1.0.

At the top the flow results passed too (``correlation: PASS atu_slice``):
per-layer R and C within 2.1% of extraction, 2,562 of 2,563 endpoints
within 30 ps at global route, and every stage within its margin of the
signed-off +45.9 ps (synthesis +119.9, floorplan +119.9, placement +83.8,
tree +7.1, routing +48.7 ps).

7 Open
======

- No release run (``make signoff`` from a clean clone with an empty build
  folder) was made, so release 1.3 has no release commit yet. CI passed 8 of
  8 steps in a clean clone of commit ``932faac`` with an empty HOME, in
  949 s.
- The partition's setup slack fell from +57.6 ps (release 1.1) to +33.9 ps
  on the new layout, whose worst path, ``xbar_ready`` into the output queue,
  carries two hold buffers; why repair kept them was not traced.
- The reset crossings through the merged scan bypass stand under the scheme
  ``other`` and are not verified by the crossing check.
- The design's state in the two edges after power-up, before the reset has
  acted, is not checked: the benches switch the design's assertions off
  until then.
- The latency checks ran with one seed a run, and the reset edge test with
  seeds 1 to 9. The
  directed run ``parked_writeback`` never lets the parked WRITEBACK age at
  the output, so the 32-cycle aging limit is not exercised there.
- The figures rest on abstract, typical-only SRAM views and, at the top, on
  the partition's timing views.
