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

The routed top (559.1 x 279.5 um): the four partitions along the north edge
with the host port buffers in the band above them, the crossbar buses running
south, the filter and its SRAMs in the south band.

## Status

Both levels are **signed off**. The partition's whole sign-off run on the
layout of commit `20306f8` and the top's on the layouts of commit `539c070`
with the testbench of commit `9f8672d` gave SIGNOFF PASS, and both runs'
figures are recorded in `runs/signoff.csv`. The top's first whole run on those
layouts had failed only the mutant check (25 of 30), which the testbench of
`9f8672d` answers (26 of 30). The RTL changed after the freeze for the
throughput goal and a review finding
([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). The figures below come from
those whole runs and from the project's own checks on the same layouts
([runs/top_signoff.rst](runs/top_signoff.rst)).

| Target | Limit | atu_port | atu_slice |
|---|---|---|---|
| Setup slack, SS, func | >= 0 | +48.3 ps | +43.7 ps |
| Hold slack, FF | >= 0 | +12.8 ps | +8.8 ps |
| Setup slack, SS, shift | >= 0 | +736 ps | +748 ps |
| Clock insertion, flat, SS | <= 595 ps | 177 ps (partition alone) | 470 ps (own check) |
| Clock skew, flat | <= 100 ps | 19 ps | 53 ps (own check) |
| Flat timing, both levels | met | | setup +45.5 ps, hold +8.8 ps (own check) |
| Utilization | 54% / 52% | 54.6% | 51.4% (own check) |
| Logic cells | planned 25,000 / 16,000 | 26,190 | 43,471 (synthesized; filter lanes) |
| Power, sustained workload | | 36.0 mW | 290.6 mW |
| Static IR drop | 1.0% / 2.0% | 0.21% | passed (under 2.0%) |
| DRC, router violations | 0 | 0, 0 | 0, 0 |
| Translations per cycle | >= 3.96 | | 3.992 (run T7) |
| Bench, coverage | all pass, 90% | pass, 99.7% lines, 98.6% branches | pass |
| Mutants caught | 85% of 30, 70% of 20 | 30, 17 | 26, 19 |

Open items:

- Four mutants of the top survive (26 of 30 caught, above the 85%): each is
  listed in `runs/top_signoff.rst` with the test that it needs.
- Stage margins: the partition's synthesis and floorplan stages read -225
  and -229 ps against a signed-off +48 ps (margins 150 and 120 ps), because
  they are timed before the buffering of high-fanout nets such as the ring
  write data into the 16 decoders (fanout 119). Placement, clock tree and
  route are within theirs.
- Per-layer RC: the partition's estimates are within 1.6% of OpenRCX except
  M6 capacitance (-5.7%, limit 5%). The top's were calibrated on an earlier
  top layout, where they were 5 to 9% off in capacitance on M3 to M7, and
  have not been measured on the final top layout.
- The signed-off slack of both levels comes from abstract and typical-only
  SRAM views (fakeram and fakeregfile), so it is an estimate there.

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
| `make LEVEL=<level> signoff-full` | the whole sign-off run of a level (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`) |
| `make signoff` | both levels to GDS, both whole runs and the project's own checks |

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
