.. ==========================================================================
.. release.rst : release notes and the hand-off record
.. ==========================================================================

=======================
salekhard-atu release
=======================

1 Status
========

Release 1.0 is commit ``173a1cc``. Its release run, R1, was
made from a clean clone of that commit with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10 SIGNOFF_CPUS=0-14

The flow ran at its default of four threads on cores 0 to 3; the sign-off
runs took ten jobs on cores 0 to 14. The run rebuilt both levels to GDS and
the partition's views, made the whole sign-off run of ``atu_port`` and then
of ``atu_slice`` with the release bars and the lock check applied, ran the
project's own checks and tables, and built the hand-off views. Every step
passed, and the run ended with exit status 0 after 13,689 s (3 h 48 min),
on 2026-12-25 from 00:59 to 04:47 UTC. Its step lines:

.. code-block:: text

   PASS  LEVEL=atu_port,views
   PASS  LEVEL=atu_port,signoff-full
   PASS  LEVEL=atu_slice,signoff-full
   PASS  clock-check
   PASS  flat-timing
   PASS  scan-shift
   PASS  four-state
   PASS  correlation
   PASS  LEVEL=atu_port,check-floorplan
   PASS  LEVEL=atu_slice,check-floorplan
   PASS  handoff

=================================  ==========  ===============  ======================
Step of R1                         Started     Ended            Duration
=================================  ==========  ===============  ======================
Partition synthesis to views       00:59:25    01:01:46         2 min
Partition whole sign-off run       01:02:42    01:25:35         1,373 s (23 min)
Top synthesis to GDS               01:25:35    01:34:59         9 min
Top whole sign-off run             01:35:00    04:26:45         10,305 s (172 min)
Own checks, tables, hand-off       04:26:45    04:47:34         21 min
=================================  ==========  ===============  ======================

Times are UTC, from the files that each step wrote. The last lines of the two
whole runs (``build/signoff_port_full`` and ``build/signoff_slice_full``):

.. code-block:: text

   figures: bench_cycles=11306 bench_port_translations_per_cycle=0.999 synth_cells=26244 die_area_um2=16367 core_area_um2=15819 cell_area_um2=5727 wire_length_um=2.5857e+05 power_mw=35.934 period_ns=1 setup_slack_ns=0.057643 hold_slack_ns=0.012538 timed_endpoints=36060 exceptions=16 excepted_endpoints=3108 max_delays_ns=6
   SIGNOFF PASS atu_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   figures: bench_cycles=9787 bench_translations_per_cycle=3.992 bench_translations_per_cycle_overflow=2.698 synth_cells=43653 die_area_um2=1.5624e+05 core_area_um2=1.5444e+05 cell_area_um2=8934.6 wire_length_um=6.6995e+05 power_mw=289.88 period_ns=1 setup_slack_ns=0.056744 hold_slack_ns=0.009761 timed_endpoints=40286 exceptions=16 excepted_endpoints=3704 max_delays_ns=6
   SIGNOFF PASS atu_slice: 31 passed; not applicable: frozen, antenna, rebuilt

Both reports carry ``"release": true``. The record check compared each
level's figures with the record in ``runs/signoff.csv`` (runs P11 and T9 of
commit ``f01f504``) and passed, 17 of 17 items in the partition and 18 of 18
at the top; every figure of the table in section 2 equals its recorded
value. The top's check of the levels read the partition's report of the same
run and passed. The partition's check of the levels is not applicable, since
it holds no hardened block.

The own checks' result lines:

.. code-block:: text

   clock_tree: clk insertion 459.2 ps (limit 595), skew 48.1 ps (limit 100)
   clock_tree: ring_clk insertion 288.2 ps (limit 595), skew 11.8 ps (limit 100)
   clock_tree: PASS atu_slice func ss
   flat_timing: PASS, setup and hold met flat in every mode and corner
   scan_shift: PASS, every chain returns its pattern          (atu_port, atu_slice)
   four_state: PASS, 9 control outputs known for 1000 cycles after reset
   four_state: PASS, 21 control outputs known for 1000 cycles after reset
   floorplan: 0 failed                                        (atu_port, atu_slice)

The flat timing check gave setup +46.1 ps at SS and hold +9.7 ps at FF in
the functional mode. The correlation tables of the release build
(``build/checks/<level>/correlation.txt``) equal the committed tables
``correlation_atu_port.txt`` and ``correlation_atu_slice.txt`` line for line,
apart from the commit named in their third line.

The rebuilt layouts are those of commit ``f01f504``, from which the closure
runs P11, P12 and T9 signed off: the final DEF of each level has the same
checksum as in that build, and so do the netlists, SPEF, LEF, Liberty and
SDC files of the hand-off (section 5). The commits after ``f01f504`` up to
``173a1cc`` changed the Makefile's thread and core settings of the sign-off
runs, documents and pictures, run records and a proof, and none of the
design, constraints or flow settings.

2 What release 1.0 closes
=========================

===============================================  ==============================================
Item                                             Figure in release run R1 (section 1)
===============================================  ==============================================
Sign-off of the partition                        SIGNOFF PASS in R1 (30 checks), as in P11 and P12
Sign-off of the top                              SIGNOFF PASS in R1 (31 checks), as in T9
Setup slack at SS, func                          +57.6 ps partition, +56.7 ps top
Hold slack at FF                                 +12.5 ps partition, +9.8 ps top
Flat timing over both levels (own check)         setup +46.1 ps at SS, hold +9.7 ps at FF
Flat clock insertion and skew (own check)        459.2 ps and 48.1 ps, limits 595 and 100 ps
Translations per cycle                           3.992 against 3.96
Static IR drop                                   0.198% partition, 1.88% top
Power, sustained workload                        35.9 mW partition, 289.9 mW slice
Die area goals of the locked limits              16,367 and 156,245 um2, goals 16,400 and 156,300
Stage margins, per-layer RC, global-route slack  pass on both levels (tables of R1, ``closure.rst``)
Own checks on bad input                          each fails on its fault (``closure.rst``, 6; not R1)
CI (``make ci``), clean clone, empty HOME        7 of 7 steps passed on commit ``6b9ad47`` (1,746 s)
===============================================  ==============================================

3 What stays open
=================

- Three control mutants count as survivors in the sign-off runs: 102 in the
  partition and 91 at the top, each with a proof that it changes no output,
  and 2 at the top, with a proof under an environment assumption that holds
  at the specification's clocks (``closure.rst``, section 5).
- The signed-off slack, power and IR drop rest on abstract and typical-only
  SRAM views, and at the top on the partition's timing views; they are
  estimates there (integration notes, section 12).
- The flat timing check does not bound the difference between its figures
  and sign-off's.

4 Placed instances against the requirements
===========================================

============  ===========  ================  ======  ================
Level         Logic cells  Placed instances  Copies  In the slice
============  ===========  ================  ======  ================
atu_port      26,234       32,486            4       129,944
atu_slice     43,651       65,778            1       65,778
Slice         148,587                                195,722
Requirements                                         116,000 and 32 SRAMs
============  ===========  ================  ======  ================

The slice holds 195,722 placed instances and 32 SRAM macros (16 in
the partitions, 16 in the filter), against the 116,000 placed instances and
32 macros of the requirements. The difference comes from the top's own
logic, 43,651 cells against an estimate of 16,000, because each of the
four filter lanes carries its own lookup, ways and SEC-DED logic
(specification, section 1.3), and from the taps, clock and repair buffers
that layout adds (specification, section 6.2).

5 Hand-off views
================

``make handoff`` of release run R1 gathered the views of both levels from the
release build of commit ``173a1cc``. Its manifest, as ``flow/manifest.py``
wrote it, is ``handoff_manifest.txt`` in this folder; a rebuild can be
compared with it file by file. The GDS, SPEF, netlists and Liberty files
themselves are not committed.

Against the manifest of the closure build of commit ``f01f504``, 20 of the
26 files have the same checksum: every netlist, SPEF, LEF, Liberty and SDC
file. The six others differ for known reasons: the two GDS files (same
size; they differ only in the date fields of their library and structure
records, since the layouts come from DEF files with equal checksums), the two
correlation tables (the commit named in their third line) and the two copies
of ``tech/tech.tcl`` (the path of the build folder).
