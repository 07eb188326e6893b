# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![routed dill_det](runs/route_first.png)

## Targets and results

The table gives the targets of the specification against the latest
measured figure and the run that produced it. Records of the runs are in
`runs/`, and the testbench figures come from
`signoff run signoff/dill_det.toml --only lock,design,bench,coverage,mutants`.

| Target                                   | Limit                  | Measured               | Run, commit                           |
|------------------------------------------|------------------------|------------------------|---------------------------------------|
| longest pass (`bench_pass_cycles`)       | at most 640 cycles     | 624                    | bench `test=workload`, 0985e47        |
| throughput at P = 8 (`bench_throughput_mbps`) | at least 40 Mb/s  | 40.52                  | bench `test=workload`, 0985e47        |
| line and branch coverage                 | 90% each               | 99.8%, 99.3%           | coverage, 0985e47                     |
| mutants, all and control logic           | 26 of 30, 14 of 20     | 28 of 30, 18 of 20     | mutants, 0985e47                      |
| placed setup slack, slow corner          | at least -0.43 ns      | +0.94 ns               | `runs/02_shared_ties`, 93d4cf0        |
| routed setup slack, slow, sign-off RC    | at least 0             | -0.069 ns (8 endpoints) | `runs/08_first_signoff`, a5688c6     |
| routed hold slack, slow and fast         | at least 0             | -0.220 ns, -0.124 ns   | `runs/08_first_signoff`, a5688c6      |
| transition on core nets                  | at most 1.2 ns         | 2.99 ns, 426 pins over | `runs/08_first_signoff`, a5688c6      |
| detailed-route violations, antennas      | none                   | 0, 0                   | `runs/06_detail_route`, a5688c6       |
| LVS, routing, IR drop, gate simulation   | pass                   | pass                   | `runs/08_first_signoff`, a5688c6      |
| DRC (kit deck)                           | no marker              | 164 markers: 163 NW.b1 at the east field, 1 pSD.k | `runs/08_first_signoff`, a5688c6 |
| starting utilization                     | 52%                    | 51.99%                 | `runs/02_shared_ties`, 93d4cf0        |
| outline                                  | 1.6:1, long side north | 3,057.6 x 1,912.7 um   | `runs/02_shared_ties`, 93d4cf0        |
| standard cells                           | about 32,000           | 72,936 logic, 77,178 in all | synthesis, 0985e47               |
| routed sign-off, both modes and corners  | SIGNOFF PASS           | FAIL: slack, electrical, clocks, rtl, drc | `runs/08_first_signoff` |
| ECO revision                             | its own sign-off       | not started            | open                                  |

## State

At this commit the specification, reference model, RTL, testbench and the
flow to a routed GDS are in place, and CI runs the tests with coverage,
mutants and the locked goals, the flow through detailed placement,
sign-off's early checks, the floorplan check and the four-state reset
check. The first routed database went through the whole sign-off run:
every check that finished passes except slack, electrical, clocks and
rtl, and the project's clock check finds six SRAM clock pins advanced by
more than 1.25 ns. DRC finds 163 NW.b1 markers where the mirrored east-field SRAMs bring
their NWell to the keep-out edge, and one pSD.k marker. These stand in `signoff/pending` with
their figures, and the repair of the routed wires stopped in
detailed routing (`runs/07_route_repair`). The design is not signed off. RTL freeze is not declared yet.
The block is about 2.3 times the planned cell count (the specification's
size section gives the units and the reason).

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `verilator`, `python3` and GNU make, with the IHP
SG13G2 kit under `$PDK_ROOT`.

| Command               | What it does                                                          |
|-----------------------|-----------------------------------------------------------------------|
| `make test`           | the test command: sign-off's lock, design, bench, coverage, mutant and goal checks and the model's self-test |
| `make place`          | synthesis, floorplan, global placement, scan stitching, detailed placement |
| `make final`          | clock tree, repair, global and detailed routing, fill and GDS         |
| `make signoff-early`  | sign-off's early checks on the placed database                        |
| `make check-floorplan`| the floorplan targets on the placed database                          |
| `make own-checks`     | the project's own checks: scan shift, four-state reset, clocks and SRAM advance, floorplan, each with a run that must fail |
| `make signoff`        | every stage to GDS, the whole sign-off run and the own checks (hours) |

The block has one level and no hierarchy, so its flat timing is the
sign-off timing itself.

`.ci/run` runs the test command, the flow through global placement and its
checks.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/`. The reference model and the case generator are
in `model/`, the generated cases in `tests/cases/`.
