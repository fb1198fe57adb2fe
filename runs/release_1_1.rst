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

3 Status
========

Release 1.1 is not declared yet. The partition's ECO configuration gave SIGNOFF PASS in
whole runs on the layouts that commit ``672eed5`` builds (``eco1.rst``,
runs E1 and E2), the second with the release bars. The top's whole run E3
passed every check but ``frozen``, which could not run on its configuration
and passed alone (E4) once the configuration was corrected, so the top is
not signed off in release 1.1 yet. The
release run, a clean clone with an empty build folder running ``make
signoff SIGNOFF_FLAGS=--release``, which rebuilds release 1.0, applies the
ECO, runs both ECO configurations whole with the release bars, the own
checks and the hand-off views, has not been made. It takes about four
hours, most of them in the top's whole run. Release 1.0 stays buildable and
signable by ``make signoff-1.0``.

The hand-off views of release 1.1 (``make ECO=eco1 handoff``) were built on
the same layouts. Their manifest lists 26 files. The partition's LEF equals
that of release 1.0, and the top's netlists, SPEF and constraints are those of
release 1.0.

