.. ==========================================================================
.. release.rst : release notes and the hand-off record
.. ==========================================================================

=======================
salekhard-atu release
=======================

1 Status
========

Release 1.0 is **not declared**. Its candidate is the design of commit
``f01f504``: both levels gave SIGNOFF PASS in whole, recorded runs of that
commit (P11 and T9, ``closure.rst``, section 8), and the hand-off views of
section 4 were built from its layouts. The release run, a clean checkout with
an empty build folder running ``make signoff SIGNOFF_FLAGS=--release``, has not
been made. The whole run of the top alone took 200 minutes (T9), and
the release run rebuilds both levels and runs both whole runs and the own
checks one after another, about four hours in all; it is the
step that remains before 1.0 is declared. Until then no figure below is a
release figure.

Only the partition's part of it was run. In a clean clone of commit
``9de6c40`` with an empty build folder, ``make LEVEL=atu_port gds views``
rebuilt the partition (7.7 minutes, the same DEF and views as the sign-off
build), and ``make LEVEL=atu_port signoff-full SIGNOFF_FLAGS=--release``
gave SIGNOFF PASS with the release bars (1,213 s), its figures equal to the
record of P11:

.. code-block:: text

   figures: bench_cycles=11306 bench_port_translations_per_cycle=0.999 synth_cells=26244 die_area_um2=16367 core_area_um2=15819 cell_area_um2=5727 wire_length_um=2.5857e+05 power_mw=35.934 period_ns=1 setup_slack_ns=0.057643 hold_slack_ns=0.012538 timed_endpoints=36060 exceptions=16 excepted_endpoints=3108 max_delays_ns=6
   SIGNOFF PASS atu_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The top's run with the release bars, the own checks and ``make handoff`` of
a release build were not run.

2 What the candidate closes
===========================

===============================================  ==============================================
Item                                             Figure, and the run or check that gave it
===============================================  ==============================================
Sign-off of the partition                        SIGNOFF PASS, run P11 (recorded), again P12
Sign-off of the top                              SIGNOFF PASS, run T9 (recorded)
Setup slack at SS, func                          +57.6 ps partition, +56.7 ps top
Hold slack at FF                                 +12.5 ps partition, +9.8 ps top
Flat timing over both levels (own check)         setup +46.1 ps at SS, hold +9.7 ps at FF
Flat clock insertion and skew (own check)        459.2 ps and 48.1 ps, limits 595 and 100 ps
Translations per cycle                           3.992 against 3.96
Static IR drop                                   0.198% partition, 1.88% top
Power, sustained workload                        35.9 mW partition, 289.9 mW slice
Die area goals of the locked limits              16,367 and 156,245 um2, goals 16,400 and 156,300
Stage margins, per-layer RC, global-route slack  pass on both levels (``closure.rst``, 2 to 4)
Own checks on bad input                          each fails on its fault (``closure.rst``, 6)
CI (``make ci``), clean clone, empty HOME        7 of 7 steps passed on commit ``0442bf8`` (1,578 s)
===============================================  ==============================================

3 What stays open
=================

- The release run of section 1.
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

``make handoff`` gathered the views of both levels from the layouts of the
closure build of commit ``f01f504`` (the build of runs P12 and T9). Its
manifest, as ``flow/manifest.py`` wrote it, is ``handoff_manifest.txt`` in
this folder; a rebuild can be compared with it file by file. The GDS, SPEF,
netlists and Liberty files themselves are not committed.
