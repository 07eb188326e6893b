# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![placed dill_det](runs/place_first/layout.png)

## Targets and results

The table gives every target of the specification against the latest
measured figure and the run that produced it. Runs are recorded under
`runs/`.

| Target                               | Limit              | Measured          | Run and commit                  |
|--------------------------------------|--------------------|-------------------|---------------------------------|
| longest pass (`bench_pass_cycles`)   | at most 640 cycles | 624               | bench `test=workload`, TBD      |
| throughput at P = 8                  | at least 40 Mb/s   | TBD               | bench `test=workload`, TBD      |
| setup slack, slow corner, placed     | WNS at least -0.43 ns (trial) | TBD    | `runs/place_first`              |
| standard cells                       | about 32,000       | TBD               | first synthesis                 |
| starting utilization                 | 52%                | TBD               | `runs/place_first`              |
| routed sign-off, both modes          | SIGNOFF PASS       | not run           | open                            |

## State

Closed at this commit: specification, reference model, full RTL, testbench
and the flow through detailed placement with the CI checks. Open: clock
tree, routing, GDS and the full sign-off run; the ECO revision. The design
is not signed off.

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `verilator`, `python3` and GNU make, with the IHP
SG13G2 kit under `$PDK_ROOT`.

| Command               | What it does                                                          |
|-----------------------|-----------------------------------------------------------------------|
| `make test`           | the test command: sign-off's lock, design, bench and mutant checks and the model's self-test |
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
