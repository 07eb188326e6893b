# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![routed dill_det](runs/route_frozen.png)

## Targets and results

The table gives the targets of the specification against the latest
measured figure and the run that produced it. Records of the runs are in
`runs/`, and the testbench figures come from
`signoff run signoff/dill_det.toml --only lock,design,bench,coverage,mutants`.

| Target                                   | Limit                  | Measured               | Run, commit                           |
|------------------------------------------|------------------------|------------------------|---------------------------------------|
| longest pass (`bench_pass_cycles`)       | at most 640 cycles     | 624                    | `runs/10_frozen_netlist`, d0fbcb6     |
| throughput at P = 8 (`bench_throughput_mbps`) | at least 40 Mb/s  | 40.52                  | `runs/10_frozen_netlist`, d0fbcb6     |
| line and branch coverage                 | 90% each               | 99.8%, 99.3%           | `runs/10_frozen_netlist`, d0fbcb6     |
| mutants, all and control logic           | 26 of 30, 14 of 20     | 29 of 30, 18 of 20     | `runs/10_frozen_netlist`, d0fbcb6     |
| placed setup slack, slow corner          | at least -0.43 ns      | +0.94 ns               | `runs/02_shared_ties`, 93d4cf0        |
| routed setup slack, slow, sign-off RC    | at least 0             | +0.243 ns              | `runs/10_frozen_netlist`, d0fbcb6     |
| routed hold slack, worst corner          | at least 0             | +0.032 ns (fast)       | `runs/10_frozen_netlist`, d0fbcb6     |
| transition on core nets, slow            | at most 1.2 ns         | 1.344 ns, 26 pins over | `runs/10_frozen_netlist`, d0fbcb6     |
| load on core nets and SRAM outputs       | Liberty limits         | no miss                | `runs/10_frozen_netlist`, d0fbcb6     |
| clock transition, typical                | at most 150 ps         | 518 ps, 7 pins over    | `runs/10_frozen_netlist`, d0fbcb6     |
| SRAM clock advance, slow (own check)     | 0.75 to 1.25 ns        | 1.034 to 1.388 ns      | `runs/10_frozen_netlist`, d0fbcb6     |
| SRAM input hold, slow and fast           | at least 0             | +0.197 ns, +0.073 ns   | `runs/10_frozen_netlist`, d0fbcb6     |
| LVS, routing, antennas, IR drop, gate simulation | pass           | pass                   | `runs/10_frozen_netlist`, d0fbcb6     |
| DRC (kit deck)                           | no marker              | 1 marker (pSD.k)       | `runs/10_frozen_netlist`, d0fbcb6     |
| starting utilization                     | 52%                    | 51.9%                  | `runs/10_frozen_netlist`, d0fbcb6     |
| outline, die                             | 1.6:1, long side north | 3,057.60 x 1,912.68 um | `runs/10_frozen_netlist`, d0fbcb6     |
| standard cells                           | about 32,000           | 72,741 logic, 76,976 in all | `runs/10_frozen_netlist`, d0fbcb6 |
| routed sign-off, both modes and corners  | SIGNOFF PASS           | FAIL, open items pending (see State) | `runs/10_frozen_netlist`, d0fbcb6     |
| ECO revision                             | its own sign-off       | not started            | open                                  |

## State

The RTL is frozen at commit 7f1381c (record `runs/10_frozen_netlist`).
Later RTL changes need a reason from a report, a review or a failing test.
At 52% starting utilization the frozen netlist gives a die of 3,057.60 x
1,912.68 um (5,848,210 um2) and a core of 3,037.44 x 1,890.00 um
(5,740,762 um2), derived in the specification's outline section.

The frozen netlist went through the flow to a routed GDS and through the
whole sign-off run in both modes at the slow, typical and fast corners.
That run ended in SIGNOFF FAIL, partly on pending rows of the first run
that no longer failed and on `runs/signoff.csv`, which still held the first
run's figures. Both were brought up to date, and the checks they touch
(record, slack, electrical, clocks) were run again on the same database
with every miss on the pending list; the whole run was not repeated.
Setup, hold and load limits are met. What fails stands in
`signoff/pending` with its figure: 26 pins a little over the 1.2 ns
transition limit, one clock leaf at 518 ps at the typical corner, the rtl
check's register comparison (697 registers, cause not traced for the
extrinsic block buffer) and one pSD.k DRC marker under a fill cell at the east core edge (the NW.b1 markers are gone with the wider keep-out). The project's clock check finds
six SRAM clock pins advanced by more than its 1.25 ns bound, with SRAM
input hold met. The design is not signed off. The block is about 2.4
times the planned cell count (the specification's size section gives the
units and the reason).

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `verilator`, `python3` and GNU make, with the IHP
SG13G2 kit under `$PDK_ROOT`.

| Command               | What it does                                                          |
|-----------------------|-----------------------------------------------------------------------|
| `make test`           | the test command: sign-off's lock, design, bench, coverage, mutant and goal checks and the model's self-test |
| `make place`          | synthesis, floorplan, global placement, scan stitching, detailed placement |
| `make final`          | clock tree, global and detailed routing, two repair rounds on sign-off's extraction, fill and GDS |
| `make signoff-early`  | sign-off's early checks on the placed database                        |
| `make check-floorplan`| the floorplan targets on the placed database                          |
| `make own-checks`     | the project's own checks: scan shift, four-state reset, clocks and SRAM advance, floorplan, each with a run that must fail |
| `make signoff`        | every stage to GDS, the whole sign-off run and the own checks (hours) |

The block has one level and no hierarchy, so its flat timing is the
sign-off timing itself. The repair stage of `make final` reads the routed
wires through `signoff run --only parasitics`, so that it repairs against
sign-off's own extraction.

`.ci/run` runs the test command (coverage included), the flow through
detailed placement with its checks, sign-off's early checks, the floorplan
and clock checks' fault runs and the four-state reset check.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/`. The reference model and the case generator are
in `model/`, the generated cases in `tests/cases/`.
