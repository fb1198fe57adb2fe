# salekhard-atu

salekhard-atu is the host address translation slice of a CXL memory-pooling
switch, in ASAP7 at 1.0 GHz. It translates the CXL.mem request headers of four
host ports through per-port HDM decoders (1 to 16-way and 3, 6 and 12-way
interleave) and a SEC-DED-protected segment table, and keeps a back-invalidate
snoop filter for the segments that the hosts share. Release 1.1, made as an
ECO on release 1.0, adds a lock that holds a decoder against further writes
until the next core reset. Release 1.2 is a faster grade of release 1.1, the
same function, outline and slice pins with `clk` at 1.1 GHz (909 ps), laid
out afresh from RTL. Release 1.3 is release 1.1 with reset synchronizers
that assert and release every register's reset at one clock edge, laid out
afresh from RTL at 1.0 GHz in release 1.0's outlines and pins. The top level
`atu_slice` holds four hardened copies of the port partition `atu_port`
(four `fakeram_256x64` each) in a row along the north edge, and the snoop
filter (four lanes on sixteen `fakeregfile_128x64`) in the south band.

![Routed top level](doc/figures/atu_slice_r13_final.png)

The routed top (559.1 x 279.5 um) of release 1.3, drawn from the layout of
commit `bd19f91`: the four partitions along the north edge with the host
port buffers in the band above them, the crossbar buses running south, the
filter and its SRAMs in the south band.

## Status

### Release 1.3 (reset synchronizers)

Release 1.3 is release 1.1's function with reset synchronizers that sample
each reset pin with two plain flops of their domain's clock, at both levels.
Every register of a domain enters and leaves reset at the same clock edge,
so a reset in mid-traffic can no longer write a table entry or a register
that software never wrote (*salekhard-atu specification*, section 5.2). The
partition's handshake outputs are still held low from the moment `rst_n`
falls. The testbench's latency check exempts only the headers that a
WRITEBACK holds while it waits for a buffer entry. The change is two patches
on release 1.1's sources (`eco/r13`), built by `make TREE=r13` in a source
tree of its own with its own constraints (`constraints/r13`), and both
levels were laid out afresh with the released stage scripts, release 1.0's
pins and outlines and release 1.0's top die. The run record is
[runs/release_1_3.rst](runs/release_1_3.rst).

Both levels are **signed off** by whole runs in the working checkout, on the
layouts that make builds at commit `bd19f91` and unchanged since: the
partition's run (at `bd19f91`) gave **SIGNOFF PASS**,
30 checks passed (`make TREE=r13 LEVEL=atu_port signoff-full
SIGNOFF_FLAGS=--record`, 661 s), and the top's (at `9b44efc`, whose top
bench switches the design's assertions off until the power-up reset has
acted) gave **SIGNOFF PASS**, 31 checks passed (`make TREE=r13 LEVEL=atu_slice signoff-full
SIGNOFF_FLAGS=--record`, 6,676 s).
The figures below come from those two runs and from the own checks on the
same layouts.

| Target | Limit | atu_port | atu_slice |
|---|---|---|---|
| Reset of every register at one clock edge | both levels, both domains | pass (reset edge test: 240 falls, 250 rises, 0 off-edge) | pass (same test, 10 synchronizers) |
| Private latency, narrowed check | <= 10 cycles | 9,296 headers, worst 8 cycles | 31,603 headers, worst 8 cycles |
| Setup slack, SS, func | >= 0 | +33.9 ps | +45.9 ps |
| Hold slack, FF | >= 0 | +12.1 ps | +10.1 ps |
| Setup slack, SS, shift | >= 0 | +719 ps | +383 ps |
| Flat timing, both levels | met | | setup +40.4 ps at SS, hold +9.6 ps at FF; shift +371.7 / +12.3 ps (own check) |
| Clock insertion, skew, flat | <= 595 ps, <= 100 ps | 179 ps, 13.6 ps (partition alone) | 462.7 ps, 50.1 ps (own check) |
| Static IR drop | 1.0% / 2.0% | 0.197% | 1.88% (VSS), 1.85% (VDD) |
| Power, sustained workload | | 36.0 mW | 290.2 mW |
| Utilization | 54% / 52% | 54.5% | 51.3% |
| SLVT share of cell instances | <= 32% | 5.0% | 5.7% |
| Channels between partitions | <= 12 um | | 10.014 um |
| Outline, ports, pins, pin order | those of release 1.0 | unchanged (`[frozen]`, 4 of 4) | unchanged (`[frozen]`, 4 of 4) |
| Scan shift, four-state, floorplan check | pass | pass (chains 1,206 to 1,207 and 177) | pass (chains 5,981 to 5,986 and 885) |
| Bench, coverage, mutants | all pass, 90%, 85% / 70% | pass, 99.7% lines, 30 of 30 and 19 of 20 | pass, 99.0% lines, 29 of 30 and 19 of 20 (survivors 2 and 91, as in release 1.0) |
| Planted faults | caught | a delay of private headers after a parked WRITEBACK, caught by the run `parked_writeback` | release 1.3 without its synchronizers, caught by the reset edge test |
| Translations per cycle | >= 3.96 | | 3.992 |

The requirements' three flow results pass on the final layouts of both
levels (`make TREE=r13 correlation`):

| Flow result | Bar | atu_port | atu_slice |
|---|---|---|---|
| Stage WNS against signed-off WNS | within each stage's margin | pass, all five stages within | pass, all five stages within |
| Per-layer R and C against OpenRCX | within 5% | pass, within 3.0% | pass, within 2.1% |
| Global-route slack against extracted slack | 90% within 30 ps | pass, 99.4% of 1,251 endpoints | pass, 100.0% of 2,563 endpoints |

Open for release 1.3:

- The release run, `make signoff` from a clean clone with an empty build
  folder, has not been made, so release 1.3 has no release commit yet. CI
  (`.ci/run`, which runs `make ci`) passed 8 of 8 steps in a clean clone of
  commit `932faac` with an empty HOME, in 949 s.
- The partition's setup slack is +33.9 ps, against +57.6 ps in release 1.1:
  the new layout's worst path is `xbar_ready` (700 ps input delay) into the
  output queue, with two hold buffers on it, as in the 1.1 GHz grade.
- The reset crossings through the scan bypass that synthesis merges into the
  registers' reset gates are listed under the scheme `other`, which the
  sign-off command does not verify (*salekhard-atu constraints*, section 5).
- The synchronizers' flops start at their power-up values, so the reset of
  the registers is unknown until the second clock edge after power-up. The
  RTL's assertions hold off while their reset is not 1, and the top's bench
  and the reset edge test switch the design's assertions off until the
  power-up reset has acted, because gatesim starts the partitions' RTL at
  random values. The design's state in those two edges is not checked.
- Partition mutant 103 survives, as in release 1.1; its proof
  (`make ECO=eco1 proofs PROOFS=eco1_survivor_103`) passed again, on the
  register block's sources, which release 1.3 does not change. The top's
  survivors 2 and 91 are those of release 1.0.
- The latency checks ran with one seed a run; the reset edge test passed
  with seeds 1 to 9.
- The signed-off figures rest on abstract, typical-only SRAM views and, at
  the top, on the partition's timing views, so they are estimates there.

### Release 1.2 (1.1 GHz grade), not yet declared

The grade is built by `make GRADE=1100` in a source tree of its own
(`build/1100`): release 1.0's sources with ECO 1's patches and the grade's
constraints and settings under the released names, run by the released stage
scripts, with release 1.0's pins at both levels (*salekhard-atu
constraints*, section 7). No RTL change was needed. Both levels passed the
go or no-go after their first synthesis and placement at 0.909 ns, and four
layout runs closed them; the run record is
[runs/grade_1100.rst](runs/grade_1100.rst).

![Routed top level of the 1.1 GHz grade](doc/figures/atu_slice_1100_final.png)

The partition's whole sign-off run GP1 (`make GRADE=1100 LEVEL=atu_port
signoff-full SIGNOFF_FLAGS=--record`) gave **SIGNOFF PASS**, 28 checks
passed. The figures below come from GP1, from the top's whole run GT1 and
from the own checks, all on the layouts of commit `b273f0f` (the partition
of run G3 and the top of run G4), in the working checkout.

The top's whole run GT1 (`make GRADE=1100 LEVEL=atu_slice signoff-full
SIGNOFF_FLAGS=--record`) did not end: after 11,025 s it had
passed 26 checks (lock, size, structure, design, equiv, bench, frozen, rtl,
crossings, gatesim, mutants, coverage, placement, grid, power, parasitics,
electrical, slack, corners, macros, drc, exceptions, clocks, constrained,
sdc, lvs) and failed none, with its IR drop, routing, levels, goals, faults
and record checks still to come. The top's column below takes the reports of
GT1's finished checks.

| Target | Limit | atu_port (GP1) | atu_slice (GT1) |
|---|---|---|---|
| Setup slack, SS, func | >= 0 | +9.7 ps | +23.1 ps |
| Hold slack, FF, func | >= 0 | +12.1 ps | +9.8 ps |
| Setup / hold slack, shift | >= 0 | +749.9 / +8.2 ps | +752.5 / +9.8 ps |
| Shortest clean period (period less setup slack) | | 0.899 ns | 0.886 ns |
| Flat timing, both levels | met | | setup +9.3 ps at SS, hold +9.6 ps at FF; shift +747.0 / +10.7 ps (own check) |
| Clock insertion, skew, flat | <= 595 ps, <= 100 ps | 186.7 ps, 20.5 ps (partition alone) | 461.3 ps, 52.8 ps (own check) |
| Static IR drop | 0.5% / 2.5% | 0.209% | VDD 1.96% (GT1's analysis; VSS not yet judged) |
| Power, workload at 0.909 ns | <= 43.5 / 351 mW | 38.3 mW | 309 mW (GT1's IR analysis; power check passed) |
| SLVT share of instances | <= 32% | 8.4% | 19.1% (own instances) |
| Utilization | 54% / 52% | 54.6% | 51.4% |
| Channels between partitions | <= 12 um | | 10.014 um |
| Logic cells (ceiling) | 50,000 / 88,000 | 26,486 | 43,964 (synthesis) |
| Slice outline, ports, pins, pin order | those of release 1.0 | | unchanged (`[frozen]`, 4 of 4) |
| Scan shift, four-state, floorplan check | pass | pass (chains 1,206 to 1,207 and 175) | pass (slice chains 5,981 to 5,986 and 875) |
| Bench, coverage, mutants | all pass, 90%, 85% / 70% | pass, 99.7% lines, 100% / 95% | pass; mutants 29 of 30 and 19 of 20 (survivors 2 and 91, as in release 1.0); coverage passed |
| Translations per cycle | >= 3.96 | | 3.988 |

The requirements' three flow results on the partition's final layout
(`make GRADE=1100 correlation-atu_port`): per-layer R and C within 2.6% of
extraction, 99.8% of 1,505 endpoints within 30 ps at global route, and every
stage within its margin of the signed-off WNS. At the top the stage timing
was measured (synthesis +94.3, floorplan +94.3, placement +56.3, tree +14.6
and routing +29.7 ps), each within its margin of GT1's setup slack of
+23.1 ps, but the correlation tables themselves wait for GT1's report.

Open for release 1.2:

- The grade's work is suspended. It is built on release 1.1's RTL, without
  release 1.3's reset synchronizers, and takes them when its work resumes.
- The release run, `make signoff-1.2` from a clean clone with an empty build
  folder (the grade from RTL, both whole runs with `--release`, release 1.0's
  top floorplan as the frozen start, the own checks and the hand-off), has
  not been made. Until it passes, release 1.2 is not signed off.
- The top's whole run GT1 did not finish: the session that ran it ended
  after the 26 checks above had passed, and it has not been run again. The
  top is not signed off at 1.1 GHz, and the top's correlation tables and the
  grade's hand-off views were not built.
- The grade's benches read `lock.hex` from ECO 1's patched copy
  (`build/eco1/src`), which make no longer builds, so their lock runs fail
  in a clean checkout (review finding RS-4). CI runs only the grade's lock
  and design checks.
- The partition's worst path (`xbar_ready` into the output queue, +9.7 ps)
  still carries a hold buffer of 29 ps; why repair kept it was not traced.
- The flat timing check takes the top's constraints as written, and linked
  flat their mean clock arrival counts the partitions' registers too. On the
  grade's layouts this moves the top's port reference by at most 2 ps, on
  release 1.0's by up to 12 ps at FF; the check does not correct it
  (*salekhard-atu constraints*, section 7.4).
- The two lock checks left out of release 1.1's patch are still not in the
  patch, so the grade's benches run without them too.
- The signed-off figures rest on abstract, typical-only SRAM views and, at
  the top, on the partition's timing views, so they are estimates there.

### Release 1.1 (ECO 1, decoder lock)

**Release 1.1 is commit `083e75e`**, and both levels are **signed off**
there. Release 1.1 adds the decoder lock to release 1.0 as a functional ECO,
made by script on the routed partition database of release 1.0 that make
rebuilds (specification, section 12; interface specification, section 9.2).
The released RTL, testbench, test cases and scripts are untouched: the change
is the patches in `eco/eco1`, applied to a copy, and the ECO stage in
`flow/eco`. Its release run R2, a clean clone with an empty build folder
running `make signoff SIGNOFF_FLAGS=--release`, rebuilt release 1.0 with the
same DEFs as R1, applied the ECO (the same partition DEF as run E1), gave
**SIGNOFF PASS** in the whole runs of both ECO configurations with the
release bars and the lock check applied (31 checks each, frozen, goals and
record included), passed every own check on the ECO layouts and built the
hand-off views, in 11,839 s. The figures below come from R2; its record is
[runs/release_1_1.rst](runs/release_1_1.rst). The later commits change only
documents and run records.

| ECO target | Bar | Result (release run R2) |
|---|---|---|
| Partition ports, pins, pin order, outline | unchanged | unchanged (`[frozen]` ports, pins, pin_order, outline) |
| Start cells moved | 0 | 0 |
| Cells added | <= 200 | 105 (16 lock registers, 89 gates) |
| Cells removed | the dead gates only, each listed | 30, listed under `except` |
| Partition clock tree | only the 16 new sinks | the 16 lock registers only |
| Partition setup / hold slack | within 10 ps of +57.6 / +12.5 ps | +57.4 / +12.5 ps |
| Top database (netlist, placement, tree, pins, every layer) | unchanged | unchanged (`[frozen]`, 25 items, 0 changes) |
| Top setup / hold slack | within 10 ps of +56.7 / +9.8 ps | +56.7 / +9.8 ps |
| Flat timing, both levels | met | setup +46.2 ps at SS, hold +9.7 ps at FF (own check) |
| Clock insertion, skew, flat | <= 595 ps, <= 100 ps | 459.2 ps, 48.2 ps (own check) |
| Scan shift, chain 4 | every chain | 1,220 flops per partition, 6,038 at the slice, all chains pass |
| Four-state, floorplan | pass | pass on both levels |
| Equivalence | ECO netlist = patched synthesis and RTL | sign-off `equiv` pass; eqcheck EQUIVALENT (`make ECO=eco1 equiv-final`, on the same netlist before R2) |
| Bench, coverage, mutants (partition / top) | all pass, 90%, 85% / 70% | pass, 99.7% / 99.0% lines, 30+19 / 29+19 caught |

The ECO stage adds 105 cells and removes 30 in about a minute. Its run
record is [runs/eco1.rst](runs/eco1.rst), and the release notes with the two
compatibility cases are [runs/release_1_1.rst](runs/release_1_1.rst). The
new cells are drawn in `doc/figures/atu_port_eco1_cells.png`.

Open for release 1.1:

- Two further lock checks, written after the runs (a write to offset 5
  beside a locked decoder, and a block of `lock.hex` that writes beside a
  locked decoder), are not in the patch, so R2 ran without them; with them
  applied in a separate checkout (run E5), the benches of both levels passed,
  while coverage, mutants and whole runs were not made with them
  ([runs/eco1.rst](runs/eco1.rst), section 5).
- CI is above its 20-minute aim. `.ci/run` in a clean clone of commit
  `16ae499` with an empty HOME passed 9 of 9 steps in 1,643 s (27 min), of
  which the benches of the ECO configurations took 208 s; the last landing's
  CI took 1,923 s.
- The top's bench takes about 30 to 34 s of its 40 s allowance on a loaded
  machine.
- Partition mutant 103 survives the benches, as mutant 102 did in release
  1.0, and has a proof that it changes no output under an assumption on the
  lock's stability (`make ECO=eco1 proofs`). The top's survivors 2 and 91 are
  those of release 1.0.
- The signed-off figures rest on abstract and typical-only SRAM views and,
  at the top, on the partitions' timing views, as in release 1.0.

### Release 1.0

**Release 1.0 is commit `173a1cc`**. Both levels are **signed off** there:
its release run R1, a clean clone with an empty build folder running
`make signoff SIGNOFF_FLAGS=--release` (now `make signoff-1.0`), rebuilt both levels to GDS, gave
SIGNOFF PASS in the whole sign-off run of the partition (30 checks passed)
and of the top (31 checks passed), with the release bars and the lock check
applied, passed every own check and built the hand-off views, in 13,689 s.
Its figures equal the record in `runs/signoff.csv` (runs P11 and T9 of commit
`f01f504`, whose layouts R1 rebuilt unchanged), and its record check passed
on both levels. Both outlines meet the die-area goals of the locked limits.
The later commits change only documents and run records; CI (`make ci`) passed
7 of 7 steps on commit `6b9ad47` in a clean clone with an empty HOME.
The release notes, with the run's report excerpts and the hand-off manifest,
are [runs/release.rst](runs/release.rst); the record of the closure is
[runs/closure.rst](runs/closure.rst). The figures below come from R1: the
sign-off command's reports of both levels and the project's own checks on the
same layouts.

| Target | Limit | atu_port (R1) | atu_slice (R1) |
|---|---|---|---|
| Setup slack, SS, func | >= 0 | +57.6 ps | +56.7 ps |
| Hold slack, FF | >= 0 | +12.5 ps | +9.8 ps |
| Setup slack, SS, shift | >= 0 | +691 ps | +740 ps |
| Clock insertion, flat, SS | <= 595 ps | 180 ps (partition alone) | 459.2 ps (own check) |
| Clock skew, flat | <= 100 ps | 23 ps | 48.1 ps (own check) |
| Flat timing, both levels | met | | setup +46.1 ps at SS, hold +9.7 ps at FF (own check) |
| Die area (goal) | <= 16,400 / 156,300 um2 | 16,367 um2 | 156,245 um2 |
| Utilization | 54% / 52% | 54.3% | 51.4% |
| SLVT share of cell instances | <= 32% | 7.0% | 4.5% |
| Channels between partitions | <= 12 um | | 10.014 um (three channels) |
| Routing layers, signal / top supply | | M2 to M6 / M6 | M2 to M7 / M9 |
| Pins by side (N, S, W, E) | | 296, 312, 27, 25 | 1,184, 520, 56, 0 |
| Logic cells | planned 25,000 / 16,000 | 26,234 | 43,651 (filter lanes, see below) |
| Placed instances | | 32,486 | 65,778 own |
| Power, sustained workload | | 35.9 mW | 289.9 mW |
| Static IR drop | 1.0% / 2.0% | 0.198% | 1.88% |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| Translations per cycle | >= 3.96 | | 3.992 |
| Bench, coverage | all pass, 90% | pass, 99.7% lines, 99.0% branches | pass, 99.0% lines, 98.3% branches |
| Mutants caught | 85% of 30, 70% of 20 | 30, 19 | 29, 19 |

The slice holds 195,722 placed instances (four partitions and the
top) and 32 SRAM macros, against the 116,000 placed instances and 32 macros of
the requirements. The top's own logic is 2.7 times its estimate of
16,000 cells, because each of the four filter lanes carries its own lookup,
ways and SEC-DED logic; the specification's section 1.3 breaks the count down
by module.

The requirements' three flow results pass on the final layouts of both
levels ([runs/closure.rst](runs/closure.rst), sections 2 to 4; the tables
`runs/correlation_atu_port.txt` and `runs/correlation_atu_slice.txt` are
generated by `checks/correlation.py`, and R1's tables equal them):

| Flow result | Bar | atu_port | atu_slice |
|---|---|---|---|
| Stage WNS against signed-off WNS | within each stage's margin | pass, all five stages within | pass, all five stages within |
| Per-layer R and C against OpenRCX | within 5% | pass, within 2.8% | pass, within 2.7% |
| Global-route slack against extracted slack | 90% within 30 ps | pass, 100.0% of 812 endpoints | pass, 99.4% of 2,621 endpoints |

Open items and known weaknesses:

- Three control-logic mutants count as survivors in the sign-off command's
  runs. Mutants 91 and 102 have proofs that they change no output
  (`make proofs`); mutant 2 has a proof under an environment assumption (a
  ring request that falls during a register access does not rise again
  before it ends), which holds at the specification's clocks but not for a
  core clock much slower than the ring clock (closure record, section 5).
- The check `slow_core` kills partition mutant 100 only with the core clock
  slower than the ring clock, a case that the handshake must serve but that the
  specification's clocks do not use.
- The flat timing check fails only on a negative flat slack; it prints the
  sign-off figures beside its own but does not bound their difference.
- The signed-off slack, power and IR drop of both levels rest on abstract and
  typical-only SRAM views (fakeram and fakeregfile) and, at the top, on the
  partitions' timing views, so they are estimates there.

## Building

The project needs the machine's sign-off command `signoff`, which judges every
result; only its SIGNOFF PASS counts as signed off. The synthesis,
place-and-route, simulation and equivalence tools and the step that each runs
are named in [tools/README.rst](tools/README.rst). The open tools used are
OpenROAD, OpenSTA, Yosys, SymbiYosys, Verilator and KLayout, with GNU patch
for the patched sources of later releases, the ASAP7 platform in
`$FLOW_HOME` and Debian's `rumur` for the protocol models. `build/` may be a
link to a cache folder.

| Command | Result |
|---|---|
| `make` | both levels of release 1.0 to GDS, the partition's LEF and Liberty and the top's picture, then both levels of release 1.3, then both levels of the 1.1 GHz grade (release 1.2) |
| `make LEVEL=atu_port gds views` | release 1.0's partition to GDS, LEF and Liberty |
| `make LEVEL=atu_slice gds` | release 1.0's top to GDS |
| `make TREE=r13 <target>` | any target of a level, the own checks, `reset-edge` and `handoff` on release 1.3, built in `build/r13` |
| `make TREE=r13 LEVEL=<level> signoff-full` | the whole sign-off run of a level of release 1.3 (`SIGNOFF_FLAGS=--record` renews its rows of `runs/signoff.csv`) |
| `make TREE=r13 bench` | the sign-off command's lock, design, bench, coverage and mutant checks of both levels of release 1.3 |
| `make TREE=r13 reset-edge` | the reset edge test on release 1.3 (`make reset-edge` runs it on release 1.0's RTL, where it fails) |
| `make GRADE=1100 <target>` | the same on the 1.1 GHz grade, built in `build/1100` |
| `make GRADE=1100 boundary-arrivals` | arrivals at the partition pins in the flat slice, from which the grade's partition budgets are split |
| `make period-check` | the clock periods of the constraints against the sign-off configurations |
| `make ci` | what CI runs (the test command) |
| `make model` | the Murphi protocol models (outside CI) |
| `make proofs` | the proofs of the equivalent mutants (`ECO=eco1 PROOFS=eco1_survivor_103`: mutant 103 of the register block, whose sources are the same in releases 1.1 and 1.3) |
| `make sizes` | logic cells by module, from a synthesis that keeps the hierarchy |
| `make clock-check flat-timing scan-shift four-state correlation` | the project's own checks on release 1.0 (with `TREE=r13`, on release 1.3) |
| `make LEVEL=<level> signoff-full` | the whole sign-off run of a level of release 1.0 |
| `make handoff` | the hand-off views of both levels in `build/handoff`, with a manifest (`TREE=r13`: release 1.3's, in `build/r13/build/handoff`) |
| `make signoff` | release 1.3: both levels from RTL to GDS beside release 1.0's floorplans, both whole runs, the own checks on its layouts, the reset edge test and its hand-off views |
| `make signoff-1.2` | the same for release 1.2, the 1.1 GHz grade |
| `make signoff-1.0` | release 1.0: both levels to GDS, both whole runs, the own checks and the hand-off views |

Release 1.1 is built and signed off at its own commit, `083e75e`, by
`make signoff` there. ECO 1's layout scripts (`flow/eco`) and configurations
(`signoff/*_eco1.toml`) stay in the tree for that commit, outside the build
and CI, since release 1.3 is laid out afresh from the same patched RTL.

The flow repeats a layout exactly at a fixed thread count, `THREADS=4` by
default. The sign-off runs take `SIGNOFF_JOBS` and `SIGNOFF_CPUS`, which
leave the layouts unchanged.

The test command is `make ci`. It assembles release 1.3's tree and runs two
lanes side by side. The first runs the sign-off command's lock, design,
bench, coverage and mutant checks on both levels of release 1.3, the reset
edge test, and the lock and design checks of both grade configurations. The
second runs release 1.3's partition through placement with its checks of
constraints, macros and supplies, equivalence of that netlist with the RTL,
the early sign-off of both levels, and the floorplan check.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, pipeline, clocks, resets, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and ordering rules |
| [doc/protocol.rst](doc/protocol.rst) | the filter's protocol models and their findings |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/constraints.rst](doc/constraints.rst) | constraints and derived port budgets |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, grid and scan derivation |
| [doc/integration.rst](doc/integration.rst) | integration notes and hand-off views |
| [runs/closure.rst](runs/closure.rst) | closure on one commit: flow results, mutants, own checks on bad input, worst paths |
| [runs/runs.rst](runs/runs.rst) | table and records of the layout runs |
| [runs/eco1.rst](runs/eco1.rst) | ECO 1: logic patch, layout change and sign-off of the decoder lock |
| [runs/release_1_1.rst](runs/release_1_1.rst) | release notes of release 1.1 |
| [runs/grade_1100.rst](runs/grade_1100.rst) | the 1.1 GHz grade: go or no-go, each run with its cause and fix, whole runs |
| [runs/release_1_3.rst](runs/release_1_3.rst) | release 1.3: the reset synchronizers and the latency check, tests and planted faults, layouts and whole runs |
