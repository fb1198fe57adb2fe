.. ==========================================================================
.. release_1_1.rst : release notes of release 1.1
.. ==========================================================================

=======================
Release 1.1 (ECO 1)
=======================

1 Content
=========

Release 1.1 is release 1.0 (commit ``173a1cc``) with ECO 1, the decoder lock.
A write of 3 to the control register of decoder n (offset 4) commits the
decoder and locks it, and until the next core reset every write to its five
registers is refused with status 3 (*salekhard-atu interface*, section 9.2).
Decoding, windows, segment table, counters, throughput and latency are those
of release 1.0. The partition changed by a scripted ECO on its routed
database (``runs/eco1.rst``), and the top's layout database did not change.

2 Compatibility
===============

Two cases change for software written for release 1.0.

=====================================  ============================================================
Case                                   Behaviour from release 1.1
=====================================  ============================================================
A driver writes 1 in bit 1 of the      Bit 1 was ignored in release 1.0. A write of 3 (or all ones)
control register                       now also locks the decoder until a core reset, and a write
                                       of 2 (uncommit with bit 1 set) is refused. Bits 63:2 are
                                       reserved and must be written 0.
A ring reset cuts a lock write         The core can still complete the write, so a retry answers 3.
                                       Software reads offset 4 after a lost or refused lock write
                                       and retries only if bit 1 reads 0.
=====================================  ============================================================

3 Release run R2
================

Release 1.1 is commit ``083e75e``. Its release run, R2, was made from a
clean clone of that commit with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12 SIGNOFF_CPUS=0-13 CPUS=0-13 THREADS=4

The flow ran at four threads; the sign-off runs took twelve jobs on cores 0
to 13. The run rebuilt release 1.0's partition and top to GDS and the
partition's views, applied ECO 1 (patched sources, synthesis, the ECO stage
on the released routed partition, finish, GDS and views), merged the top's
GDS with the patched partition, made the whole sign-off runs of
``atu_port_eco1`` and then of ``atu_slice_eco1`` with the release bars and
the lock check applied, ran the project's own checks on the ECO layouts and
built the hand-off views. Every step passed, and the run ended with exit
status 0 after 11,839 s (3 h 17 min), on 2026-12-25 from 13:49 to 17:07 UTC.
Its step lines:

.. code-block:: text

   PASS  LEVEL=atu_port,views (139 s)
   PASS  LEVEL=atu_slice,gds (564 s)
   PASS  ECO=eco1,LEVEL=atu_port,views (88 s)
   PASS  ECO=eco1,LEVEL=atu_slice,gds (324 s)
   PASS  ECO=eco1,LEVEL=atu_port,signoff-full (782 s)
   PASS  ECO=eco1,LEVEL=atu_slice,signoff-full (8720 s)
   PASS  ECO=eco1,clock-check (398 s)
   PASS  ECO=eco1,flat-timing (711 s)
   PASS  ECO=eco1,scan-shift (7 s)
   PASS  ECO=eco1,four-state (5 s)
   PASS  ECO=eco1,LEVEL=atu_port,check-floorplan (10 s)
   PASS  LEVEL=atu_slice,check-floorplan (67 s)
   PASS  ECO=eco1,handoff (21 s)
   EXIT 0 SECONDS 11839

The rebuilt final DEFs have the checksums of the release run R1 (partition
and top of release 1.0) and of run E1 (patched partition). The last lines of
the two whole runs (``build/signoff_port_eco1_full`` and
``build/signoff_slice_eco1_full``):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 220 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       1 of 1 items passed, 39 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_cycles=11306 bench_port_translations_per_cycle=0.999 synth_cells=26344 die_area_um2=16367 core_area_um2=15819 cell_area_um2=5738.1 wire_length_um=2.6081e+05 power_mw=35.96 period_ns=1 setup_slack_ns=0.057369 hold_slack_ns=0.012526 timed_endpoints=36124 exceptions=16 excepted_endpoints=3172 max_delays_ns=6
   SIGNOFF PASS atu_port_eco1: 31 passed; not applicable: antenna, rebuilt, levels

   PASS  frozen       25 of 25 items passed, 461 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_cycles=9787 bench_translations_per_cycle=3.992 bench_translations_per_cycle_overflow=2.698 synth_cells=43653 die_area_um2=1.5624e+05 core_area_um2=1.5444e+05 cell_area_um2=8934.6 wire_length_um=6.6995e+05 power_mw=289.98 period_ns=1 setup_slack_ns=0.056744 hold_slack_ns=0.009761 timed_endpoints=40286 exceptions=16 excepted_endpoints=3704 max_delays_ns=6
   SIGNOFF PASS atu_slice_eco1: 31 passed; not applicable: antenna, rebuilt, faults

Both reports carry ``"release": true``. Each frozen item of the partition
(ports, pins, pin order, outline, placement, clock tree) read 0 changes
beyond the cells listed under ``except``, and no listed name went unmatched;
its figures were 105 cells added, 30 removed, 0 resized, 0 moved and 414
nets routed again. At the top every figure was 0. The
record check compared each level's figures with the ECO rows of
``runs/signoff.csv`` (runs E1 and E3) and passed; every figure equals its
recorded value to the record's rounding. The top's check of the levels read the partition's report of
the same run. The partition's fault check saw the proof of mutant 103 fail
on its planted fault.

The own checks' result lines:

.. code-block:: text

   clock_tree: clk insertion 459.2 ps (limit 595), skew 48.2 ps (limit 100)
   clock_tree: ring_clk insertion 288.3 ps (limit 595), skew 11.8 ps (limit 100)
   flat_timing: func ss setup WNS 46.2 ps TNS 0.0 ps, hold WNS 24.3 ps TNS 0.0 ps
   flat_timing: func ff setup WNS 219.2 ps TNS 0.0 ps, hold WNS 9.7 ps TNS 0.0 ps
   flat_timing: PASS, setup and hold met flat in every mode and corner
   scan_shift: atu_port chain 4, 1220 flops, same polarity at the output
   scan_shift: atu_slice chain 4, 6038 flops, same polarity at the output
   scan_shift: PASS, every chain returns its pattern          (atu_port, atu_slice)
   four_state: PASS, 9 control outputs known for 1000 cycles after reset
   four_state: PASS, 21 control outputs known for 1000 cycles after reset
   floorplan: 0 failed                                        (atu_port ECO, atu_slice)

=================================  ==========  ==========  ======================
Step of R2                         Started     Ended       Duration
=================================  ==========  ==========  ======================
Release 1.0, both levels to GDS    13:49:31    14:01:14    12 min
ECO 1, partition and top GDS       14:01:14    14:08:06    7 min
Partition whole sign-off run       14:08:06    14:21:08    782 s (13 min)
Top whole sign-off run             14:21:08    16:46:28    8,720 s (145 min)
Own checks and hand-off            16:46:28    17:06:50    20 min
=================================  ==========  ==========  ======================

Times are UTC, from the run's start and the durations of its step lines.

Release 1.0 stays buildable and signable by ``make signoff-1.0``.

4 What release 1.1 closes
=========================

=================================================  ==============================================
Item                                               Figure in release run R2 (section 3)
=================================================  ==============================================
Sign-off of the partition's ECO configuration      SIGNOFF PASS (31 checks), as in E1 and E2
Sign-off of the top's ECO configuration            SIGNOFF PASS (31 checks)
Partition: ports, pins, pin order, outline         unchanged (frozen)
Partition: start cells moved, cells added          0 moved; 105 added, at most 200
Partition: cells removed                           30, the dead gates, each listed under ``except``
Partition: clock tree                              only the 16 lock registers added
Top: netlist, placement, tree, pins, every layer   unchanged (frozen, 25 items, 0 changes)
Setup slack at SS, func                            +57.4 ps partition, +56.7 ps top (goals met)
Hold slack at FF                                   +12.5 ps partition, +9.8 ps top (goals met)
Flat timing over both levels (own check)           setup +46.2 ps at SS, hold +9.7 ps at FF
Flat clock insertion and skew (own check)          459.2 ps and 48.2 ps, limits 595 and 100 ps
Scan shift (own check)                             chain 4 at 1,220 and 6,038 flops, all chains
Translations per cycle                             3.992 against 3.96
Static IR drop                                     0.198% partition, 1.88% top
Power, sustained workload                          35.96 mW partition, 290.0 mW slice
Release 1.0 rebuilds                               the same final DEFs as R1
=================================================  ==============================================

5 What stays open
=================

- Two further lock checks, a write to offset 5 beside a locked decoder
  (status 2) and a block of ``lock.hex`` that writes beside a locked decoder,
  were written after the patch was fixed and are not in it, so R2 ran
  without them (``eco1.rst``, section 5).
- Partition mutant 103 survives the benches and has a proof that it changes
  no output, under an assumption on the lock's stability; the top's survivors
  2 and 91 are those of release 1.0, with their proofs.
- CI is above its 20-minute aim. ``.ci/run`` in a clean clone of commit
  ``16ae499`` with an empty HOME passed 9 of 9 steps in 1,643 s, of which
  the benches of the ECO configurations (lock, design and bench groups) took
  208 s:

  .. code-block:: text

     PASS  bench-atu_port (166 s)
     PASS  bench-atu_slice (946 s)
     PASS  bench-eco1-atu_port (56 s)
     PASS  bench-eco1-atu_slice (152 s)
     PASS  LEVEL=atu_port,place-check (28 s)
     PASS  LEVEL=atu_port,equiv-place (11 s)
     PASS  early-atu_port (98 s)
     PASS  early-atu_slice (176 s)
     PASS  LEVEL=atu_port,check-floorplan (7 s)
     9 passed, 0 failed
- As in release 1.0, the signed-off slack, power and IR drop rest on abstract
  and typical-only SRAM views and, at the top, on the partition's timing
  views.

6 Hand-off views
================

``make ECO=eco1 handoff`` of release run R2 gathered the views of release
1.1 from its build of commit ``083e75e``. Its manifest, as
``flow/manifest.py`` wrote it, is ``handoff_manifest_1_1.txt`` in this
folder; the GDS, SPEF, netlists and Liberty files themselves are not
committed. The partition's LEF equals that of release 1.0, and the top's
netlists, SPEF and constraints are those of release 1.0.

Against the manifest of the earlier build of the same layouts (runs E1 to
E4), 22 of the 26 files have the same checksum. The two GDS files have the
same size and differ in the date fields of their records, and the two copies
of ``tech.tcl`` name the build folder's absolute path, which differs between
the two builds.
