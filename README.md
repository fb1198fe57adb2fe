# salekhard-atu

salekhard-atu is the host address translation slice of a CXL memory-pooling
switch, in ASAP7 at 1.0 GHz. It translates the CXL.mem request headers of four
host ports through per-port HDM decoders (1 to 16-way and 3, 6 and 12-way
interleave) and a SEC-DED-protected segment table, and keeps a back-invalidate
snoop filter for the segments that the hosts share. The top level `atu_slice`
holds four hardened copies of the port partition `atu_port` (four
`fakeram_256x64` each) in a row along the north edge, and the snoop filter (four
lanes on sixteen `fakeregfile_128x64`) in the south band.

![Routed top level](doc/figures/atu_slice_final.png)

The routed top (551.5 x 275.7 um): the four partitions along the north edge,
the crossbar buses running south, the filter and its SRAMs in the centre.

## Status

The design is **not signed off**. No level has a SIGNOFF PASS yet; every miss is
listed with its figure in `signoff/pending` and below. The figures in this
file come from the runs made on the layouts of commit `691eec7` and the sign-off
command's reports of those runs (partition: whole run; top: slack, electrical
and clocks), and from the benches of the latest commit. The RTL is frozen at
commit `c6119a3` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The top's whole
sign-off run (106 min) gives FAIL: timing, DRC (0), LVS, routing, clocks and
structure pass; gate simulation, power and IR drop fail, and electrical,
levels, goals and record are open (`signoff/pending`).

| Target | Limit | atu_port | atu_slice |
|---|---|---|---|
| Setup slack, SS, func | >= 0 | +59.9 ps | +65.5 ps |
| Hold slack, FF | >= 0 | +12.2 ps | +9.5 ps |
| Setup slack, SS, shift | >= 0 | +758 ps | +741 ps |
| Clock insertion, flat, SS | <= 595 ps | 185 ps (partition alone) | 455 ps (own check, see below) |
| Clock skew, flat | <= 100 ps | 21 ps | 50 ps (own check) |
| Utilization | 54% / 52% | 54.3% | 51% (placed) |
| Logic cells | planned 25,000 / 16,000 | 25,004 | 43,014 (filter lanes; limit 48,000) |
| Static IR drop | 1.0% / 2.0% | 0.17% | not yet measured |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| Translations per cycle | >= 3.96 | | 3.750 (open) |
| Bench, coverage | all pass, 90% | pass, 99.7% lines | pass, 99.0% lines |
| Mutants caught | 26 of 30, 14 of 20 | 30, 17 | 27, 18 |

Open items:

- Throughput on the sustained workload is 3.750 translations per cycle against
  3.96. The loss is RETRY completions: shared reads wait about 32 cycles for
  snoops, so the ports' shared buffers fill. The filter lanes run at about 0.32
  lookups per cycle with no retries. Lowering the output aging limit made it
  worse (3.356 at 2 cycles, 3.550 at 4), so the fix lies in the buffer's size or
  the snoop round trip.
- The top's scan-enable tree breaks the slew limit at 29 pins.
- The estimated per-layer R and C are still the platform's values: M2
  resistance is 42% and M4 capacitance 33% above OpenRCX extraction, against a
  5% requirement. Global-route slack correlates within 30 ps for 96.9% of the
  near-critical endpoints (partition) and 98.8% (top), which meets its 90%.
- The synthesis and floorplan stages read about 300 ps worse than the signed-off
  slack, outside their written margins (150 and 120 ps), because they are timed
  before high-fanout buffering.
- The top's netlist renames eight scan-out nets that its SPEF keeps, so the flat
  checks stop on the real files; the flat figures above were taken on a copy of
  the SPEF with the names restored.
- The figures recorded for the sign-off command's record check
  (`runs/signoff.csv`) are not yet written.

## Building

The flow needs the machine's tools: the sign-off command `signoff`, the
synthesis, place-and-route, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, Yosys, Verilator and KLayout,
the ASAP7 platform in `$FLOW_HOME`, and Debian's `rumur` for the protocol
models. `build/` may be a link to a cache folder.

| Command | Result |
|---|---|
| `make` | both levels through placement |
| `make LEVEL=atu_port gds views` | the partition to GDS, LEF and Liberty |
| `make LEVEL=atu_slice gds` | the top to GDS |
| `make ci` | what CI runs (the test command) |
| `make model` | the Murphi protocol models (outside CI) |
| `make clock-check flat-timing scan-shift four-state correlation` | the project's own checks |
| `make LEVEL=<level> signoff-full` | the whole sign-off run of a level |

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks on both levels, the partition's flow through placement
with its checks of constraints, macros and supplies, equivalence of that
netlist with the RTL, the early sign-off of both levels, and the floorplan
check.

## Documents

| Document | Content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: function, pipeline, clocks, resets, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and ordering rules |
| [doc/protocol.rst](doc/protocol.rst) | the filter's protocol models and their findings |
| [doc/design_review.rst](doc/design_review.rst) | review findings and the runs that cover them |
| [doc/constraints.rst](doc/constraints.rst) | constraints and derived port budgets |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, grid and scan derivation |
| [doc/integration.rst](doc/integration.rst) | integration notes |
| [runs/runs.rst](runs/runs.rst) | table and records of the layout runs |
