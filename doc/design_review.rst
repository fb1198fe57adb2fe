.. ==========================================================================
.. design_review.rst : review findings, fixes and covering tests
.. ==========================================================================

===========================
salekhard-atu design review
===========================

1 Findings
==========

The specification was reviewed before the RTL was written, by working concrete
cases through it: area against the floorplan, timing budgets across the
boundaries and corners, the clock and power grids, and the hazards of the
design. Its findings are DR-1 to DR-13. A second review worked through the
interface specification and found R2-1 to R2-6. A third review worked through
the change of the shared buffer to 15 entries with an aging limit of 32
cycles, and the shorter snoop relay, and found R3-1 to R3-5. A fourth review
worked through ECO 1, the decoder lock of release 1.1, and counted cones in
the synthesized netlist of release 1.0. It found ECO1-1 to ECO1-4. A fifth
review worked through the 1.1 GHz speed grade of release 1.2 against the
released constraints, sign-off configurations, limits, Makefile, and flow and
check scripts, and found SG-1 to SG-5. Release 1.3 answers RS-1 to RS-4,
found in release 1.1 by tracing the reset path, the latency check of the
testbench and the documents. Each finding is listed below with its failing
case, its severity, the fix and the test or run that covers it.

Runs named without a prefix belong to the top-level testbench, and partition
runs to the partition testbench. ``filter_messages`` and ``filter_lane`` are
the Murphi models run by ``make model``, and the remaining checks are scripts
of the project. A run that does not exist yet is planned. Each row stays open
until its run passes, and the status column records the result.

.. list-table::
   :header-rows: 1
   :widths: 12 30 7 27 18 6

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1 Filter throughput
     - Two banks with one lookup each serve no more than the two shared lookups
       offered per cycle. Random lines put all four head requests into one
       bank about one cycle in eight, that slot is lost, and the slice reaches
       about 3.5 translations per cycle.
     - high
     - Four lanes (bank and half), and private priority with aging at the
       merge (specification, section 3.1). The first RTL, with 12 buffer
       entries and an aging limit of 8 cycles, reached 3.750: the buffers
       filled while snooped reads waited, and aged grants stalled the input.
       The buffer now has 15 entries and the aging limit is 32 cycles
       (specification, section 2.3).
     - ``workload``, ``translations_per_cycle`` at least 3.96
     - passed: 3.982 to 3.989 per cycle over seeds 1 to 6
   * - DR-2 Bypass misses
     - A lookup whose read is captured on the edge that writes the previous
       update to its set gets the old word, with nothing left in F2 to
       bypass. It allocates a second entry for the line and grants E while
       another host holds S. A victim entered into the tracker in F2 is
       missed by the next tracker compare in the same way.
     - high
     - Last-write register bypass in F1, and a tracker compare that includes
       the F1 and F2 allocations (specification, section 3.3).
     - ``filter_lane``, ``collide``
     - passed
   * - DR-3 Dirty data order
     - Host 1 holds X modified and host 0 reads X. If host 1 answers the
       BISnpData at once, the read is granted before the writeback reaches
       memory and returns stale data. If host 1 waits and its writeback is
       parked on the tracker entry of X, the line deadlocks.
     - high
     - Evicts and writebacks are not parked, a writeback leaves presence
       unchanged, and a host with a writeback outstanding answers after its
       completion (interface specification, sections 7.4 and 8).
     - ``filter_messages``, ``collide``
     - passed (rule corrected)
   * - DR-4 Full tracker
     - Eight parked RdX fill a tracker, and a ninth lookup that needs an entry
       stalls in F1. The replay released by the first BIRsp must pass the
       stalled stages, and the lane hangs.
     - high
     - A lookup without a free entry changes nothing and is retried. An entry
       stays live until its replays have passed F1 (interface specification,
       section 7.4).
     - ``filter_lane``, ``evict_set``
     - passed
   * - DR-5 Snoop round trip
     - A tracker entry lives about 4 + H cycles for a host answer time H. With
       8 entries per bank, any H above 4 cycles stalls a bank once most
       lookups evict a holder, as they do after warm-up.
     - medium
     - 8 entries per lane (32 in all), 15 shared-buffer entries per port,
       retry instead of stall, sizing for H = 16 (specification, section 3.4).
     - ``overflow``, figure recorded
     - passed: 2.650 per cycle recorded
   * - DR-6 BISnp queueing
     - In one cycle one bank snoops host 1 for an RdX and the other evicts a
       victim held by hosts 1 and 2. The one snoop channel of host 1 cannot
       take both, and one cycle of ``bisnp1_ready`` low does the same, while
       F2 cannot stall.
     - medium
     - One sender per host sends the snoops of the tracker entries as its
       channel allows (specification, section 3.4).
     - ``backpressure``
     - passed
   * - DR-7 Filter SRAM contents
     - After power-up a random word is a double-bit error about half the
       time, and correcting and looking up again repeats for ever on it.
       Other ways decode to false entries.
     - high
     - Initialization of all rows for 128 cycles after each core reset, no
       ``sf_req`` accepted until it ends. A double-bit error invalidates the
       way and sets the fatal-error flag (interface specification, section
       7.5).
     - ``reset_core`` and ``reset_both`` from a random start state,
       ``filter_ecc``
     - passed
   * - DR-8 Table write in flight
     - A header held in stage 6 behind a stalled crossbar has read its entry.
       A ring write to the same SRAM changes the single-port read data to a
       valid descriptor of another row, and the header leaves for the wrong
       device without an error.
     - high
     - Stage 6 captures the read data in the cycle after the read, and a table
       write takes the stage-5 slot while stages 1 to 5 hold one cycle
       (specification, section 2.2).
     - ``ring``
     - passed
   * - DR-9 Decoder update
     - A decoder rewritten field by field from 2 ways at 1 KB to 3 ways at
       256 B decodes a header at base + 0x400 as 3 ways at 1 KB in between.
       Fields read live in stages 2 to 5 mix two settings in one header.
     - medium
     - Staging copy with a one-cycle commit, no hit on an uncommitted
       decoder, fields carried with the header from stage 2 (interface
       specification, section 5.1).
     - ``interleave``
     - passed
   * - DR-10 Stale BIRsp
     - A host answers a BISnp from before a core reset in the first cycle
       after it. The tracker entry has been reused for another line, the
       stale answer completes it, and a host is granted E while another still
       holds the line.
     - high
     - Hosts abandon their BISnp before a core reset alone (interface
       specification, section 8). BIRsp carries its entry and a line check,
       and one that matches no live entry is dropped and counted.
     - ``reset_core``
     - passed (rule corrected)
   * - DR-11 F1 timing
     - The SRAM clock-to-output with OCV, half select, bypass, tag compare,
       way select, presence merge, holder OR, action decision and fan-out to
       F2 add up to about 1,115 ps at SS with RVT cells.
     - medium
     - Tracker compare and decode in F0, victim choice beside the compare,
       action in F2, lanes per half without a half select, LVT and SLVT
       allowed in F1 (specification, section 3.2).
     - Placed timing at SS, worst F1 paths in the run record (``runs/``)
     - passed: top setup +56.7 ps at SS in the recorded run T9;
       worst paths in ``runs/closure.rst``, section 7
   * - DR-12 Clock budget
     - 360 + 200 ps derated by 5% is 588 ps, 7 ps under the cap, and a 228 ps
       partition tree breaks it. A trunk along the band leaves about 480 ps
       unshared between partitions 0 and 3, and the derate takes 48 ps of the
       100 ps skew.
     - medium
     - 565 ps before derating (350 ps top, 200 ps partition), one trunk to a
       central root with matched branches, skew budgeted with 10% of the
       unshared latency (specification, section 7).
     - Flat insertion and skew check on the routed design
     - passed: 459.2 ps insertion and 48.1 ps skew, flat, on the
       layouts of run T9 (own check)
   * - DR-13 Die utilization
     - Four 105 x 115 um partitions and the 16 filter SRAMs take 49.9% of a
       460 x 230 um die. The cells of the top bring it to 52.8 to 53.7% before
       taps and clock buffers, with no room for the partitions to widen.
     - medium
     - Die of about 470 x 235 um, set again after the first synthesis with
       room in the row (specification, section 6.2).
     - Utilization check (``checks/floorplan.py``) on the first placed design
       of each level
     - passed: 54.3% partition (run P11) and 51.4% top (run T9),
       routed
   * - R2-1 Snoop address
     - The filter names a line by device and device line address. A BISnp
       with that address reaches a host whose cache is indexed by host
       address and cannot match it.
     - high
     - Reverse-map windows in each partition translate every snoop to the
       address of the snooped host (interface specification, section 6.3).
     - ``collide`` with hosts that map shared segments at different addresses
       and a host model keyed by host address, partition run ``shared``
     - passed
   * - R2-2 Upgrade from S
     - A host holding a line in S sends RD_OWN and is granted. A BISnpInv for
       another host's request reaches it before the data, it answers from S
       at once, and it then installs the line in E while the other host is
       granted E as well.
     - high
     - Host rule: a host holding S evicts the line and waits for the
       completion before RD_OWN (interface specification, section 8).
     - ``filter_messages``, ``collide``
     - passed
   * - R2-3 Buffer full of reads
     - Parked reads fill the 12 shared-buffer entries of a port while they
       wait for a snoop whose answer waits for a writeback of the same host.
       The writeback finds no free entry, and the port deadlocks.
     - high
     - Two entries kept for writebacks, and a RETRY completion for a read or
       evict that finds no unreserved entry (interface specification, section
       6.2).
     - ``filter_messages``, ``evict_set``
     - passed
   * - R2-4 Evict before snoop
     - A clean evict overtakes a BISnp to the same host and clears its
       presence. The next read of the host parks on the tracker entry and
       waits for the host's answer, which the host holds back until that read
       has its data, so the read hangs.
     - high
     - A clean evict parks on a live tracker entry of its line (interface
       specification, section 7.4).
     - ``filter_messages``, ``collide``
     - passed
   * - R2-5 Busy victim
     - A miss chooses as victim a way whose line is already being snooped.
       Its holders are snooped twice, and the line takes a second tracker
       entry.
     - medium
     - Ways whose line is in the tracker are not chosen, and a miss whose four
       ways are busy is retried (interface specification, section 7.4).
     - ``filter_lane``, ``evict_set``
     - passed
   * - R2-6 Early answer
     - A host snooped on a modified line answers at once and writes the data
       back afterwards. The read that the answer releases can reach memory
       before the data.
     - high
     - Host rule: write back first and answer after the writeback's
       completion (interface specification, section 8).
     - ``filter_messages``, ``collide``
     - passed
   * - R3-1 Writeback behind retried reads
     - Every tracker entry of a lane waits for host 1 to write back a
       modified line. Host 1's buffer holds 13 reads to that lane, which the
       filter retries, and each retried read keeps its age, so ``sf_req``
       always presents an older read than host 1's parked WRITEBACK. The
       writeback is never sent and the lane hangs. The 12-entry buffer had the
       same fault.
     - high
     - A waiting WRITEBACK goes to ``sf_req`` ahead of every read (interface
       specification, sections 6.1 and 6.2).
     - partition ``shared``: a WRITEBACK behind 13 reads that are retried
       every cycle reaches the filter within 40 cycles
     - passed
   * - R3-2 Latency condition
     - The private latency bound of 10 cycles held only "without contention",
       which did not name aged grants while the header is in the partition or
       ``cpl_ready``. Two grants that age in one cycle take a private header
       to 11 cycles, four to 13.
     - low
     - Interface specification, section 5.4, names every condition, and each
       aged grant costs one cycle.
     - document
     - fixed
   * - R3-3 Latency check
     - The testbench judged a private header only while it was pending, so a
       header sent 11 cycles after its acceptance passed. It also took the
       buffer as 12 entries when exempting headers behind a waiting
       WRITEBACK.
     - low
     - A header still pending 10 cycles after its acceptance fails, and the
       buffer size comes from the testbench package.
     - every partition run and the top's runs (worst 9 cycles)
     - passed
   * - R3-4 Tag range
     - The shared request's tag was still given as 0 to 11, and tags 12 to 14
       now occur.
     - low
     - Interface specification, section 4.4: 0 to 14.
     - document
     - fixed
   * - R3-5 Direct request
     - The rule for a header that goes to ``sf_req`` in the cycle after it
       parks left out a retry that arrives in the same cycle, when the retried
       entry goes first.
     - low
     - Interface specification, section 6.1, names the retry.
     - document
     - fixed
   * - ECO1-1 Clock-gate enables
     - The staging fields and active copies load through 80 clock gates whose
       enables come from the access's perform term, which holds the refusal
       but is in no register's data cone. An ECO of register cones alone
       leaves them on the old term: decoder 3 committed and locked, a write
       of 0x20 to its base answers 3 but loads the base, and a refused
       recommit loads the active copy.
     - high
     - The ECO's endpoints are every register data pin and every clock-gate
       enable whose function differs between the released layout's netlist
       and the patched synthesis (99 moved pins: 80 enables, 16 committed
       registers, two status bits and read data bit 1).
     - equivalence of the ECO netlist with the patched synthesis (sign-off
       ``equiv``) and with the patched RTL (``make ECO=eco1 equiv-final``);
       partition run ``lock`` and the top's ``ring`` run write every offset
       of a locked decoder and then check its decode against the model
     - passed
   * - ECO1-2 Patch size
     - Net names differ between the two netlists, so a copied cone runs back
       to registers: 350 to 420 cells added against the target of 200.
     - high
     - The patch joins the released netlist at nets proved equal in both
       netlists by SAT sweeping, keeps released gates whose inputs alone
       change, and adds only the new terms.
     - ``[frozen]`` figures ``cells_added`` and ``cells_removed`` of the
       partition's ECO run, with a goal
     - passed
   * - ECO1-3 The top changes
     - The top's design file lists the released register RTL, so its bench
       never exercises the lock, and its check of the levels fails against
       the partition's ECO run. Chain 4 grows from 1,204 to 1,220 flops a
       partition and from 5,974 to 6,038 at the slice.
     - medium
     - The top's ECO configuration has its own design file with the patched
       RTL and bench, and its partition entry names the ECO views and run.
       The new chain lengths are in the integration notes, the hand-off and
       the scan check.
     - the top's whole ECO run (bench, levels), and the scan shift simulation
       through chain 4 at 6,038 flops
     - passed in runs E3 and R2 (bench, levels) and the scan check
   * - ECO1-4 Bit 1 in release 1.0
     - A driver of release 1.0 that commits with 0x3 or all ones now locks
       the decoder, and one that uncommits with 0x2 is refused. A lock write
       cut by a ring reset still completes in the core, so its retry answers
       3.
     - low
     - Bits 63:2 are reserved and written 0. Software reads offset 4 after a
       lost or refused lock write. The release notes state both cases.
     - partition run ``lock``: a lock write cut by a ring reset, then a read
       of offset 4 and a retry
     - passed
   * - SG-1 Grade files unread
     - Synthesis, every stage script and the flat checks read
       ``constraints/LEVEL.MODE.sdc`` and ``flow/settings/LEVEL.tcl`` by
       level name, and the checks name the released build folders. The
       grade's files under other names are never read: the grade is repaired
       against 1.0 GHz, and a flat path at -20 ps at 0.909 ns reads +71 ps and
       passes. A renamed level no longer binds the partition's cell to the
       slice's instances.
     - high
     - ``make GRADE=1100`` (``flow/grade.mk``) assembles the grade's own
       source tree in ``build/1100``: the released sources, ECO 1's patches,
       and the grade's constraints, settings and pin script under the
       released names. The released Makefile and stage scripts and the own
       checks run there, with the build folder ``build/1100/build``.
       ``make period-check`` and the flat timing check fail when a level's
       ``clk`` period differs from its sign-off configuration's
       (*salekhard-atu constraints*, section 7.1).
     - ``make period-check`` and the flat timing check given the released
       1.0 GHz constraints with the grade's configurations; the grade's whole
       runs of both levels reporting ``period_ns`` 0.909
     - passed: ``make period-check`` failed on the released 1.0 GHz
       constraints with the grade's top configuration, and the partition's
       whole run GP1 reported ``period_ns`` 0.909; the top's run of its
       planted fault was still to come
   * - SG-2 No frozen start
     - The top's ``[frozen]`` table compares with release 1.0's top, which a
       clean checkout that builds only the grade never makes, so the check
       cannot run and the top's whole run fails. ``make signoff`` is also
       release 1.1's documented command.
     - high
     - ``signoff/atu_slice_1100.toml`` keeps ports, pins, pin order and
       outline against ``build/atu_slice/2_floorplan.def``, release 1.0's top
       floorplan, which the release 1.2 run rebuilds as the frozen start.
       Release 1.1 moves to ``make signoff-1.1``, beside
       ``make signoff-1.0``.
     - release 1.2's ``make signoff`` from a clean checkout, with the top's
       frozen check passing
     - open: the frozen check passed in GT1 against the rebuilt release 1.0
       floorplan, and the release run of release 1.2 has not been made
   * - SG-3 Moved slice pins
     - Each host and crossbar port of the slice sits over or under its
       partition pin (1,184 north and 520 south pins). Moving ``xbar_ready``
       in the partition moves ``xbar0_ready`` to ``xbar3_ready``, and the
       top's frozen pins and pin order fail.
     - medium
     - The floorplans of both levels take every pin from release 1.0's
       floorplan of the same level, which make rebuilds first
       (``flow/1100/pins.tcl``, after the released floorplan script), so no
       partition pin and no slice pin moves.
     - the top's ``[frozen]`` ports, pins and pin order against release
       1.0's top floorplan, in the top's whole run
     - passed: the top's whole run GT1 kept ports, pins, pin order and
       outline against release 1.0 (frozen, 4 of 4)
   * - SG-4 Area in fixed outlines
     - The partition routes at 54.3% of a fixed outline, and the top's own
       logic, 43,651 cells at 1.0 GHz, already exceeds the ceiling set from
       its first estimate. Synthesis 91 ps tighter, sizing and a constraint
       on a cone can push the partition out of its utilization window and the
       top over its ceiling, and neither outline can grow.
     - medium
     - The top's ceiling is twice its measured own logic, 88,000 cells. After
       the first synthesis and placement at 0.909 ns, and before any routing,
       each level passes a go/no-go: logic cells under the ceiling,
       utilization inside the floorplan check's window, and placed setup
       slack at SS within 5% of the period (-45 ps). A level that fails goes
       to an RTL patch (SG-5), not to routing.
     - the first synthesis and placement record of each level of the grade,
       with those three figures
     - passed: 26,410 and 43,964 logic cells, 52.0% and 51.2%, +30.5 and
       +29.9 ps (``runs/grade_1100.rst``, section 2)
   * - SG-5 RTL timing patch
     - Sign-off's equivalence compares the grade's netlist with the grade's
       own RTL only. A patch that encodes both candidate words ahead of the
       lane-3 drop decision, with a wrong select when a drop meets a repair
       write, passes a bench that never hits that case and ships as a drop-in
       that behaves differently.
     - medium
     - Any RTL patch of the grade (``eco/1100/*.patch``, applied after ECO
       1's) is proved equal to release 1.1's patched RTL by the equivalence
       tool: register for register where it keeps the registers, and
       otherwise sequentially from reset over the ports.
     - that proof, run by make on every patch of the grade, seen to fail on a
       planted wrong select
     - not needed: both levels closed on release 1.1's RTL, and the grade
       has no RTL patch, so the proof was not built
   * - RS-1 Reset between edges
     - The reset synchronizer cleared its output asynchronously, and the
       registers take it as a synchronous reset, each after its own delay on
       the reset net. One edge could find some registers reset and others
       not: a core reset during a table write could write the codeword of
       entry 0x3FD into entry 0, and a ring reset could raise a one-cycle
       request with a cleared address and data, which writes a core register
       that software never wrote.
     - high
     - Two plain flops of the domain's clock sample each reset pin, at both
       levels, so every register enters and leaves reset at one edge. The
       pin still holds the partition's handshake outputs low at once. The
       reset-length table, the constraints of both modes and the crossing
       entries describe it (specification, section 5.2; constraints,
       section 5).
     - ``make TREE=r13 reset-edge``: the reset pins fall and rise between
       clock edges, and each of the ten synchronizer outputs must change
       only at a rising edge of its clock. It fails on release 1.1's RTL
       (240 off-edge changes) and is the top's planted fault
       ``reset_between_edges``
     - passed: 240 falls and 250 rises, 0 off-edge changes; the fault
       caught in the top's whole run T2 (``runs/release_1_3.rst``)
   * - RS-2 Latency exemption
     - While a WRITEBACK that found the shared buffer full was outstanding,
       the latency check of the testbench skipped every private header,
       those ahead of it and those after its parking included, until 12
       cycles after it had left. A design that delays them passed.
     - medium
     - Only private headers accepted behind such a WRITEBACK before it is
       parked are exempt (interface specification, section 5.4), and the
       partition run ``parked_writeback`` keeps private headers flowing after
       the parking with no shared departure.
     - ``parked_writeback`` (51 headers checked, worst 8 cycles), and the
       planted fault ``tests/faults/private_delay.patch``, which fails it
       with waits of up to 28 cycles and raised no latency failure under
       the wider exemption
     - passed; the fault caught in the partition's whole run
   * - RS-3 Specification gaps
     - Ten points had to be guessed: what a core reset clears of the
       decoders and windows, the ring edges around a ring reset, the
       workload mix, status 1, reads of 0x0800 + i, writes to counters,
       error counts for BAD_OPCODE headers, the hop of a response, two
       statements of the latency condition and the partition row's place.
     - low
     - Each is stated where a reader looks for it.
     - document
     - fixed
   * - RS-4 Lock data of the benches
     - The lock runs of the ECO configurations and of the grade read
       ``lock.hex`` from ECO 1's patched copy (``build/eco1/src``), which
       only an ECO build makes. In a clean checkout without it the lock run
       fails.
     - low
     - Release 1.3's benches read it from their own tree.
     - the lock runs of both levels in a clean clone (CI)
     - fixed in release 1.3 (CI passed in a clean clone); the grade's
       benches still read ECO 1's copy
