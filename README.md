# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![placed dill_det](runs/ties_place.png)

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
| starting utilization                     | 52%                    | 51.99%                 | `runs/02_shared_ties`, 93d4cf0        |
| outline                                  | 1.6:1, long side north | 3,057.6 x 1,912.7 um   | `runs/02_shared_ties`, 93d4cf0        |
| standard cells                           | about 32,000           | 72,936 logic, 77,178 in all | synthesis, 0985e47               |
| routed sign-off, both modes and corners  | SIGNOFF PASS           | not reached            | open                                  |
| ECO revision                             | its own sign-off       | not started            | open                                  |

## State

At this commit the specification, reference model, RTL, testbench and the
flow through detailed placement are in place, and CI runs the tests with
mutants, the flow through global placement, sign-off's early checks and
the floorplan check. The block is about 2.3 times the planned cell count
(the specification's size section gives the units and the reason). Clock
tree, routing, GDS and the full sign-off run are open, so the design is
not signed off.

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `verilator`, `python3` and GNU make, with the IHP
SG13G2 kit under `$PDK_ROOT`.

| Command               | What it does                                                          |
|-----------------------|-----------------------------------------------------------------------|
| `make test`           | the test command: sign-off's lock, design, bench, coverage, mutant and goal checks and the model's self-test |
| `make place`          | synthesis, floorplan, global placement, scan stitching, detailed placement |
| `make signoff-early`  | sign-off's early checks on the placed database                        |
| `make check-floorplan`| the floorplan targets on the placed database                          |
| `make signoff`        | the whole sign-off run (needs the routed database)                    |

`.ci/run` runs the test command, the flow through global placement and its
checks.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/`. The reference model and the case generator are
in `model/`, the generated cases in `tests/cases/`.
