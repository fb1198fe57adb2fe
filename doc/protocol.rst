.. ==========================================================================
.. protocol.rst : model checking of the snoop filter protocol
.. ==========================================================================

=============================
salekhard-atu protocol models
=============================

1 Models
========

The coherence protocol of the snoop filter is checked by two Murphi models in
``model/murphi``. ``filter_messages.m`` holds the messages between hosts,
ports, filter and memory, with each lookup taken as one atomic step.
``filter_lane.m`` holds one filter lane cycle by cycle, with its way SRAM,
bypasses, tracker and check-bit stall, and compares each lookup with an atomic
filter. Rumur 2025.02.02 (Debian package ``rumur``) generates each verifier,
which is compiled with ``cc -O2 -mcx16`` and runs on 4 threads.

2 Message model
===============

2.1 Contents
------------

The message model contains the parts below, at the smallest size at which
requests collide.

================  ===========================================================
Part              Modelled as
================  ===========================================================
Hosts             2 hosts, each with a cache state (I, S, E, M) and a data
                  value per line, and at most one request per line
Lines             2 lines that fall in one set of one way, so that each
                  allocation evicts the other line
Shared buffer     2 entries per port, 1 of them kept for writebacks
                  (interface specification, section 6.2)
Filter            1 way and a tracker of 2 entries, with the request table,
                  parking, replay, retry and victim snoops of sections 7.3
                  and 7.4. A new entry takes the lowest free number.
BISnp channel     A snoop waits in its tracker entry until the host takes it,
                  which the host may put off for any time
BIRsp channel     One message per host and tracker entry, carrying the state
                  and the line
Memory            One value per line, written by writebacks and read by RdS
                  and RdX, in either order of arrival
Core reset        One reset, at any point where no host has a request
                  outstanding or a modified line
================  ===========================================================

A store gives the line a new value, which is kept as the last written value
of the line. A read that reaches memory must return that value. A data value
has two states, which is enough to show a stale read.

2.2 Host rules
--------------

The hosts follow the rules of section 8 of the interface specification in the
form below.

================================  ============================================
Rule                              As modelled
================================  ============================================
One request per line              A host sends RdS or RdX for a line in I,
                                  EVICT for a line in S or E, and WRITEBACK
                                  for a line in M, one at a time per line
No silent drop                    The host drops the line when it sends
                                  EVICT, and a WRITEBACK leaves it in E
Evict before RD_OWN               RD_OWN is sent only from I
Modified line snooped             The host sends WRITEBACK and answers after
                                  its completion
Other snoops                      Answered on arrival from the cache state,
                                  except during a read for a line not yet
                                  held or a writeback of the line, when the
                                  answer follows the data or the completion
Core reset                        The hosts drop their lines, abandon
                                  snoops not yet answered and withdraw BIRsp
                                  not yet transferred
================================  ============================================

2.3 Left out
------------

The message model leaves out the pipeline, the ways beyond one, port
arbitration, private headers and the crossbar output order. A RETRY completion
leaves the host as it was, so it is modelled as the header not being accepted.
A granted header frees its buffer entry at once, and an EVICT completes at its
grant. Snoops to one host may be taken in any order, which includes the order
of section 6.3. The replays of an entry are taken in one step with its last
BIRsp. A host writes a line once between writebacks. The tracker does not
fill, because each of the 2 lines has at most one entry, so the retry for a full
tracker is checked in the lane model.

3 Lane model
============

3.1 Pipeline
------------

The lane model runs one lane of the filter, one rule firing per clock cycle.
The way SRAM is read at the edge that ends F0 and written at the edge that ends
F2. A read and a write of one row at one edge return the old word. The work of
each stage is listed below.

=====  =======================================================================
Stage  Work in the model
=====  =======================================================================
F0     Arbitration (a replay if one is ready, else a request of any host or
       none), tracker compare against the live entries and the entry that
       F2 allocates in the same cycle
F1     Read data of both ways, bypass from the update in F2 and from the
       last-write register, check bits, busy ways, victim from the pointer,
       tracker compare completed with the entry that F2 allocates in the
       cycle
F2     Snoop results of a replay, action from the table of section 7.3,
       SRAM write, tracker allocation, park, grant or retry
=====  =======================================================================

An atomic filter (the reference) keeps a separate copy of the ways and takes
each lookup whole when it reaches F2. Its decision is compared with the
lane's.

3.2 Tracker and replay
----------------------

A BIRsp clears its host's awaited bit in the entry and records whether the
host dropped the line. When no host is awaited, the entry's parked requests are
replayed one per cycle, ahead of new requests, the allocating request first
and then in ascending host order. The allocating request carries the entry's
snoop results and writes them into its way before its lookup. An entry is
freed at the edge at which its last replay leaves F1. A lookup that needs an
entry when none is free, or a miss whose ways are all busy, is answered with a
retry and changes nothing.

3.3 Check bits
--------------

A single-bit error is injected into a stored word as F1 holds it from the
SRAM, which is where a stored error is first seen. When F1 takes a word with
an error from the SRAM, the lane stalls for one cycle. The lookup stays in F1
and reads again, the corrected word takes the F2 write slot, and F0 takes
nothing. One error is in the lane at a time.

3.4 Sizes and left out
----------------------

The lane model has 2 hosts, 3 lines in one set of 2 ways, a tracker of 2
entries and at most 2 requests outstanding. ``make model`` also runs it with 3
requests outstanding, which fills the pipeline and the tracker together (the
case of design review finding DR-4), without the liveness property. At 3
requests the liveness property was run once and passed in 603 s.

The hosts are reduced to one bit per line (the line is held), which decides
whether a host may read or evict and write back. The lane model leaves out data
values and memory, the BISnp sender and channels (a host answers an awaited
entry at any time), port arbitration (any host may be chosen), double-bit
errors, the initialization sweep and the other lanes.

4 Properties
============

The properties checked are listed below. Each model also asserts that no
message arrives that its receiver's state does not expect, for example a
second snoop for one line, BISnpData to a host in S, read data for a line
already held, a second BIRsp for one entry, or a request parked twice by one
host.

===============================  ========  ====================================
Property                         Model     Checked as
===============================  ========  ====================================
Single writer                    Messages  Invariant that a host in E or M
                                           leaves the other host in I
Data                             Messages  Invariant that each copy equals
                                           the last written value, and an
                                           assertion that each read returns
                                           it from memory
Presence covers holders          Messages  Invariant that a host holding the
                                           line or with read data on the way
                                           is present in the way or awaited
                                           by the line's entry
One entry per line               Both      Invariant on the tracker
Lane equals atomic filter        Lane      Assertion in F2 of the same action,
                                           write, allocation, park entry and
                                           pointer as the reference
Corrected data                   Lane      Assertions that F2 acts on no word
                                           with an error and that a
                                           correction writes the word of the
                                           reference
One way per line                 Lane      Invariant on the reference ways
Parked requests live             Lane      Invariant that a request is parked
                                           exactly when a live entry holds it
Deadlock                         Both      Rumur deadlock detection (no
                                           enabled rule changes the state)
Every request completes          Both      Liveness property that a state with
                                           no request outstanding and no live
                                           entry is reachable from each state
===============================  ========  ====================================

Cover points confirm that each model reaches victim snoops, parked evicts, two
requests on one entry, replays that park again, the reserved buffer entry,
snoops that wait for a writeback or for read data, a core reset with snoops
outstanding, both bypasses, an error hidden by a bypass, the check-bit stall,
the retry for a full tracker and the tracker compare with the F2 allocation in
F0 and in F1.

5 Results
=========

The runs of ``make model`` gave the results below. filter_lane (3) is the
lane model with 3 requests outstanding.

=================  =========  ===========  ========  ========
Model              States     Rules fired  Time (s)  Result
=================  =========  ===========  ========  ========
filter_messages    137,780    568,735      4         No error
filter_lane        951,880    3,695,928    58        No error
filter_lane (3)    5,879,480  34,311,392   147       No error
=================  =========  ===========  ========  ========

6 Decisions
===========

The interface specification does not settle the rules below, which the models
follow and which are to be added to it.

====  ========================================================================
No.   Rule
====  ========================================================================
1     A BIRsp updates only its tracker entry. The way is updated when the
      entry completes, by the replay of the allocating request, which writes
      the answers of the snooped hosts before its lookup. A victim entry's
      answers update no way, because its line has left the set.
2     A lookup writes one way. When the snoop results leave a line with no
      holder and its replay then misses, the line is allocated again in the
      way that it had.
3     F0 compares the live entries and the entry that F2 allocates in the
      same cycle. F1 adds the entry that F2 allocates in its cycle, and F2
      masks the result with the live bits. A replay ignores the entry that it
      comes from.
4     F1 finds the busy ways from the bypassed words, the live entries and
      the entry that F2 allocates in the cycle. It takes the victim from the
      pointer as F2 leaves it, among valid ways that are not busy. F2 uses an
      invalid way if one exists after the snoop results, else that victim.
      The pointer moves past each victim.
5     An entry is freed at the edge at which its last replay leaves F1,
      unless a lookup in F2 parks on it at that edge. A request parked on an
      entry whose replays have begun is replayed with them.
6     A replay that needs snoops allocates a new entry. The remaining
      replays of the old entry then park on the new one.
7     Replays are taken from the lowest-numbered entry that has completed and
      has parked requests. A new entry takes the lowest free number.
8     A single-bit error stalls the lane only when F1 takes the word from
      the SRAM. An error in a word that a bypass replaces is overwritten by
      that update and is not counted.
9     During the check-bit stall the lookup in F1 reads its set again and F0
      accepts nothing, so the stall costs one cycle.
10    A host drops a line when it sends EVICT. It answers a BISnp for a line
      with an EVICT outstanding at once with I.
11    An RdS that hits with no other holder leaves the line in S.
12    A host that answers BISnpData may keep S or drop the line.
13    Before a core reset alone the hosts also complete their shared
      requests, which the reset would otherwise lose with the shared buffer.
====  ========================================================================

7 Counterexamples
=================

7.1 Writeback outstanding when snooped
--------------------------------------

Host 0 owns line X and has written it. It sends WRITEBACK X unprompted.
Host 1's RD_SHARED X finds host 0 in E and sends it BISnpData. Host 0's line is
no longer modified, so under section 8 as written it answers at once. The
filter grants host 1's read, which reaches memory before host 0's writeback and
returns the old data (design review finding DR-3). The corrected host rule
makes a host with a WRITEBACK outstanding for a line answer a BISnp for that
line only after the writeback's completion. The message model passes with it.

7.2 BIRsp held across a core reset
----------------------------------

Host 0 holds X in S. Host 1's read of another line evicts X, and the filter
sends BISnpInv X to host 0 with tracker entry 0. Host 0 answers I, but its
BIRsp is still waiting on ``birsp0`` when the core reset begins, and section 1
keeps it valid. After the reset host 0's RD_OWN X is granted E, and host 1's
RD_SHARED X sends BISnpData to host 0, again with entry 0. The old BIRsp now
matches the entry, the host and the line check, so the filter clears host 0
and grants host 1 S while host 0 receives E (design review finding DR-10). The
entry number and line check do not separate two uses of one entry for one
line. The corrected host rule makes a host withdraw, at a core reset alone,
any BIRsp that has not been transferred. The message model passes with it,
and the drop of section 7.4 remains for answers to other lines.

7.3 Snoop results that empty a line
-----------------------------------

This case was found in the first lane model, which wrote the snoop results and
the allocation of a replay to different ways. Host 0 holds X alone in way 1,
and way 0 is invalid. Host 1's RD_OWN X sends BISnpInv to host 0 and parks.
Host 0 answers I. The replay clears host 0, finds X without holders and
misses, and allocating X in the first invalid way (way 0) would leave the old
word in way 1, so X would be held in two ways. Decision 2 of section 6 fixes
the rule.

8 Review cases
==============

The cases below were checked against the rules of the interface
specification. For each case excluded by a rule, the model was also run with
that rule removed, and the result is given.

========================  ====================================================
Case                      Outcome
========================  ====================================================
S to E upgrade leaves     Excluded by the host rule that evicts before
two owners                RD_OWN. Without it the message model finds host 0
                          answering a victim snoop from S while its RD_OWN is
                          granted, and its presence is lost (invariant).
Parked reads fill the     Excluded by the buffer reservation (section 6.2).
buffer and block the      With a buffer of 1 entry and none kept, the message
writebacks                model deadlocks.
Evict overtakes a         Excluded by parking evicts (section 7.4) and, in
pending BISnp             the lane, by the compare with the F2 allocation.
                          Without parking, host 0's next RD_SHARED parks on
                          the entry that waits for host 0 (deadlock). Without
                          the compare, an evict one or two cycles behind the
                          lookup that opens the entry is not parked
                          (assertion).
Snooped line chosen as    Excluded by busy ways. Without it the message model
victim                    opens a second entry for the line (invariant) and
                          the lane chooses another victim than the reference
                          (assertion).
Modified line answered    Excluded by the host rule for a snooped modified
before its writeback      line, but found with the rule as written when the
                          writeback was already outstanding (section 7.1).
DR-2, same-edge write     Excluded by the last-write register and the F2
                          bypass. Without the register the lane differs from
                          the reference (assertion).
DR-3, dirty data behind   Found with the host rule as written (section 7.1).
a read                    Writebacks are never parked, which the message model
                          relies on.
DR-4, full tracker        Excluded by the retry. With F2 held until an entry
                          is free, the lane with 3 requests deadlocks.
DR-10, stale BIRsp        Found with the rules as written (section 7.2).
========================  ====================================================

The lane model was also run without the F1 bypass of the update in F2, without
the F0 or F1 part of the tracker compare, with replays that compare their own
entry, with entries freed when their last replay enters F0, without the
check-bit stall, and with a correction of a word that a bypass replaced. Each
of these fails an assertion.

9 Running
=========

``make model`` runs the message model, the lane model and the lane model with
3 requests outstanding, in about 4 minutes. It writes the generated C, the
verifiers and their logs under ``build/murphi``. The three-request model is
generated from ``filter_lane.m`` by setting ``REQUEST_LIMIT`` to 3 and
removing the liveness property. The target fails when a verifier reports an
error, a deadlock, a liveness failure or a cover point that was not reached,
and then prints the end of the verifier's log, which holds the trace. The
target is not part of CI.

10 Testbench cases
==================

Each counterexample and each case of section 8 becomes the testbench case
below. X is a shared line, and the lines named with it fall in its set.

======================  ======================================================
Name                    Sequence and check
======================  ======================================================
wb_outstanding_snoop    Host 1 owns X modified and sends WRITEBACK X. Host 0
                        sends RD_SHARED X while ``xbar1_ready`` holds the
                        writeback. Host 1 answers the BISnpData after the
                        writeback completes, and host 0 reads the new data.
stale_birsp_reset       Host 0 is snooped on X with entry e and presents its
                        BIRsp during a core reset. The bench host withdraws
                        it. After the sweep a BIRsp for entry e with the
                        check of another line is dropped and counted.
replay_empties_line     Host 0 holds X alone, another way of the set is
                        invalid. Host 1 sends RD_OWN X, host 0 answers I.
                        Later lookups of X find one entry (host 0's RD_SHARED
                        X snoops host 1 once).
same_edge_write         A miss that allocates X, followed 1, 2 and 3 cycles
                        later by a lookup of X or of another line of the set.
                        Each sees the allocation.
adjacent_misses         Two misses to one set on consecutive cycles take
                        different ways.
evict_behind_snoop      Host 1 owns X. Host 0's RD_SHARED X is followed 1 and
                        2 cycles later by host 1's EVICT X. The evict is
                        parked and replayed after the BIRsp.
evict_overtakes_snoop   Host 0 holds X in S. Host 1 sends RD_OWN X while
                        ``bisnp0_ready`` is low. Host 0 sends EVICT X, then
                        ``bisnp0_ready`` rises. Both complete, and host 0's
                        next RD_SHARED X completes.
busy_victim             A miss into a full set in which one way's line is
                        being snooped evicts another way. When all ways are
                        busy, it is retried.
replay_keeps_entry      A miss into a full set reaches F2 while the replay of
                        a line of that set is in F1. The victim is not the
                        replayed line.
full_tracker            Every entry of a lane holds a parked RD_SHARED and one
                        more lookup needs an entry. It is retried, the lane
                        keeps accepting, and the parked requests complete
                        after their BIRsp.
upgrade                 Host 0 holds X in S and wants it exclusive. It sends
                        EVICT X, waits for the completion, then RD_OWN X,
                        while host 1 reads X.
buffer_reservation      Port 1 holds 10 parked reads when host 1 is snooped
                        on a modified line. Its WRITEBACK enters the buffer
                        and completes, and a further read gets RETRY.
snoop_modified          Host 1 owns X modified. Host 0's RD_SHARED X makes
                        host 1 write back before its BIRsp, and host 0 reads
                        the new data.
check_bit_stall         A single-bit error injected into a way word is
                        corrected with one cycle of stall, with lookups of the
                        set 1 and 2 cycles behind.
error_under_bypass      A single-bit error is injected into a word that the
                        lookup ahead rewrites. No correction overwrites the
                        update.
======================  ======================================================
