# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![routed dill_det, base revision](runs/route_base.png)

## Release 1.0

Release 1.0 is commit 7ecba23, and both revisions are signed off. One
`make signoff` from a clean checkout (record `runs/20_clean_signoff`)
ended SIGNOFF PASS for the base and for the ECO revision, and every own
check, ECO budget check and hand-off check in it passed, each with its
failing run. `signoff run --release` ended SIGNOFF PASS on both
configurations on the same databases (record `runs/19_release_pass`).
`signoff/pending` is empty.

## Release 1.1, in progress

Release 1.1 adds the compact derivative `dill_det_compact`: the same
design in a die of 4,959,764 um2, 84.8% of release 1.0's, built in its own
flow to 0.06 ns of hold uncertainty and 0.9 ns of transition at the slow
corner (specification, section 8). It is not signed off and release 1.1 is
not declared. Its sign-off run (record `runs/24_compact_closure`, database
of commit 0caec65) passed 28 checks, timing, transition, clocks, IR drop,
LVS, gate simulation, equiv and rtl among them, and failed on the kit's
DRC deck with 58 markers of NW.b1 along two 80 um notches beside engines 0
and 2's SRAMs, where a mirrored row meets an SRAM's back edge. The item
stands in `signoff/pending` with its cause. The fix, a row cut of 2.40 um
at macro tops and bottoms, is in the derivative's settings and removes
that row at placement (record 24), but the derivative has not been routed
or signed off with it. Every own check
of the derivative passed on the same database, each with its failing run.
No clean `make signoff` of release 1.1 has run yet.

![routed dill_det_compact](runs/route_compact.png)

## Targets and results

Two revisions are delivered. The base revision serves the engineering
samples. The ECO revision, for production, raises the hold uncertainty from
0.04 to 0.06 ns and tightens the transition limit on core nets from 1.2 to
0.9 ns, by a scripted ECO on the base's routed database. The table gives
the specification's targets against the measured figures of each revision
and the run that produced them. Timing is from `signoff run` in both modes
at the slow, typical and fast corners, on sign-off's extraction.

| Target                                   | Limit (base / ECO)        | Base                     | ECO                      | Derivative (record 24)   |
|------------------------------------------|---------------------------|--------------------------|--------------------------|--------------------------|
| longest pass (`bench_pass_cycles`)       | at most 640 cycles        | 624                      | 624 (same RTL)           | 624                      |
| throughput at P = 8                      | at least 40 Mb/s          | 40.52                    | 40.52 (same RTL)         | 40.52                    |
| line and branch coverage                 | 90% each                  | 99.8%, 99.3%             | same RTL                 | 99.8%, 99.3%             |
| mutants, all and control logic           | 26 of 30, 14 of 20        | 28 of 30, 18 of 20       | same RTL                 | 28 of 30, 18 of 20       |
| setup slack, slow                        | at least 0                | +0.051 ns                | +0.058 ns                | +0.336 ns                |
| hold slack, worst corner                 | at least 0 with 0.04 / 0.06 ns | +0.040 ns (fast)    | +0.021 ns (fast)         | +0.045 ns (fast, 0.06 ns) |
| transition on core nets, slow            | 1.2 / 0.9 ns              | 1.110 ns, 1 pin over 0.9 | 0.841 ns, no pin over 0.9 | 0.860 ns, no pin over 0.9 (0.9 ns limit) |
| load on core nets and SRAM pins          | Liberty limits            | no miss                  | no miss                  | no miss                  |
| clock pin transition, typical            | at most 150 ps            | 59 ps (no miss)          | 59 ps, tree frozen       | 87 ps (no miss)          |
| SRAM clock advance (own check)           | 0.75 to 1.25 ns slow      | 0.993 to 1.188 ns        | tree frozen              | 1.102 to 1.336 ns slow, 0.497 to 0.583 ns fast (window 0.95 to 1.40, 0.42 to 0.65) |
| LVS, routing, antennas, IR drop, gate simulation | pass              | pass                     | pass                 | pass (IR drop 0.115%)    |
| DRC (kit deck)                           | no marker                 | 0 markers                | 0 markers                  | 58 markers (NW.b1), pending |
| instances touched by the ECO             | at most 4%                | n/a                      | 82 of 96,385 (0.09%)     | n/a                      |
| hold buffers                             | at most 10% of cell area  | n/a                      | 1.85% (1 added by the ECO) | 2.10%                  |
| outline, die                             | 1.6:1, 5,848,000 to 5,848,400 um2 (derivative: at most 4,970,000 um2) | 3,057.60 x 1,912.68 um | frozen | 2,815.68 x 1,761.48 um, 4,959,764 um2 |
| standard cells                           | about 32,000              | 77,027 synthesized       | 57 added, 25 resized     | 77,027 synthesized (the base's netlist), 97,520 placed |
| sign-off, `make signoff` and `--release` | SIGNOFF PASS              | SIGNOFF PASS             | SIGNOFF PASS             | SIGNOFF FAIL on drc alone; `--release` not run |

The figures are from one `make signoff` on a clean checkout that ended at
release commit 7ecba23 (record `runs/20_clean_signoff`): sign-off's
figures and verdicts (the clock pin slew among them, 58.9 and 59.0 ps),
the own checks (SRAM advance, ECO budget checks) and the hand-off views.
That run rebuilt the base and ECO databases of records 11 and 15 bit for
bit, as did the clean run of record 16 at commit 2a5d123, and two figures
come from those records on the same databases: the base's worst core
transition (1.110 ns, record `runs/11_base_closure`, commit 9187902) and
the ECO's worst core transition and cells added and resized (0.841 ns, 57
and 25, record `runs/15_eco_signoff`, commit 2a5d123, `make eco-reports`
and `make eco-checks`). The testbench figures come from the base's
sign-off run on the same RTL. The derivative's figures are from its
sign-off run, own checks and slew count on the database that commit
0caec65 built (record `runs/24_compact_closure`); its slew figure is the
slew count on sign-off's extraction after the final loop.

## State

The RTL is frozen at commit 7f1381c. One change followed, with the rtl
report as its reason: the extrinsic block buffer, written by four
processes, got one register per half (record 11).

`make signoff` ran from a clean checkout with an empty build folder
(record 20). The clone was made at commit 0377294 and fast-forwarded to
7ecba23 while the base's first repair stage ran; the commits between
change the sign-off configurations, the pending list, a comment of the
Makefile and the records, not the flow. The base's flow rebuilt the database of record 11 bit for bit.

Base revision. The whole `signoff run signoff/dill_det.toml` ended
SIGNOFF PASS: 30 checks passed, the lock, DRC (862 rules of the kit's
deck, no marker), LVS, gate simulation, IR drop, slack, transition, clock
slew and rtl among them. The rtl check passes with the `[[retimed]]` table
of the configuration, which names the registers of which synthesis
merged a bit with an equal register (record 18); without it the check left them unpaired and
reported 697 registers, the item that `signoff/pending` held until then.

ECO revision. `make eco` took the base database through three ECO rounds,
fill and GDS, touching 82 instances (0.09%), with one hold cell (record
15), and rebuilt the ECO database of record 15 bit for bit. Its whole
`signoff run signoff/dill_det_eco.toml` ended SIGNOFF PASS: 31 checks
passed, the lock, frozen (51 cells added, 25 resized, 14 moved, 260 nets
routed again), equiv, rtl, DRC (862 rules, no marker), LVS, gate
simulation, IR drop, slack at 0.06 ns of hold uncertainty and transition
at 0.9 ns among them, and its figures equal those recorded in
`runs/signoff.csv`. The own check counts 57 cells added and 0 moved
against the frozen check's 51 and 14, because it includes six antenna
diodes that the frozen check leaves out and counts the 14 resized cells
that legalization also moved as resized only, as an instance-by-instance
comparison of the two databases shows (record 13).

The project's own checks and the ECO's budget checks pass in the same
run, each with its failing run: SRAM advance 0.993 to 1.188 ns, scan
shift, four-state reset, floorplan, unit equivalence, clock-gate rules;
82 instances touched of at most 3,855, hold buffers 1.85% of the cell
area, macros and the Metal1 and Metal5 grid unchanged.

`make handoff` in the same run built the GDS, LEF, Liberty (one session
a corner), SPEF, netlists and SDC of both revisions, and the port check
passed on both, its corrupted copies failing. The whole `make signoff`
took 256 minutes, a stop of 7 minutes and 20 minutes of repeated base
stages included (record 20).

`signoff run --release` on both configurations (`make release`'s two
commands, on databases whose sign-off inputs equal this run's but for the
GDS header dates) ended SIGNOFF PASS (record 19). At a release of over
10,000 cells sign-off leaves the kit's extra DRC rules out; the normal
runs above ran them. Neither kind of run checks density, which the
configurations do not ask for.

Known gaps, each written down in its record or in the verification notes:
four mutants survive on sign-off's draw, with the reason that no port
shows them; clock-gate activity is checked on the RTL only; the rtl
check's table covers whole registers, so the unmerged bits of the listed
registers are compared through what they feed, not paired; and 102
of the rtl check's 37,130 compare points rest on its random runs.

Compact derivative. Its flow (`flow/compact.mk`, settings in
`flow/dill_det_compact/`) takes the base's synthesized netlist, places it
in 460 rows, and runs the base's stages with per-block settings, so that
the base's scripts keep their results: slew repair aims at 0.80 ns, hold
repair works at 0.06 ns and moves its cells out of the recursion loops'
boxes, and the flow ends with the ECO revision's rounds as its loop stage.
Global routing overflowed on the first two trials in engine 1's `cm_ram`
channel (records 21 and 22), where 46 metric port registers of engine 0
had been pulled by the broadcast write word; a placement step now mirrors
such cells into their own channel, and the third trial routed with no
overflow (record 23). The loop found two pins over 0.9 ns and mended them
with one buffer. The derivative's first clock check failed on its fanout
rule, which counted antenna diodes; the check now leaves them out, as
sign-off's electrical check does (record 24).

The base's flow with the changed scripts was run again from synthesis to
the final stage in a separate folder, and then the ECO revision from it.
Both `8_final` databases, DEFs, netlists and GDS files came out bit for bit
equal to record 20's (record 24). No clean `make signoff` has run on these
scripts yet, so release 1.0's sign-off and hand-off were not repeated on
them.

The block holds about 2.4 times the planned 32,000 cells; the
specification's size section gives the units and an estimate for the
two-recursion fallback.

## Worst paths

The worst setup path of the base at the slow corner (sign-off's report,
functional mode), trimmed to its ends:

```
Startpoint: u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_
Endpoint: u_engine0.u_forward_metric_buffer.entry[0][31]$_DFFE_PP_
   2.7682 ^ u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   3.1468 ^ u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  10.1101 ^ u_engine0.u_forward_metric_buffer.entry[0][31]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  10.1101   data arrival time
  10.7336 ^ u_engine0.u_forward_metric_buffer.entry[0][31]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.2600   clock uncertainty
  10.1612   data required time
   0.0511   slack (MET)
```

The worst hold path of the base at the fast corner is a scan shift path:

```
Startpoint: u_engine1.u_forward_metric_buffer.entry[0][17]$_DFFE_PP_
Endpoint: u_engine1.u_metric_port.u_even.dout[14]$_DFF_P_
   1.2595 v u_engine1.u_forward_metric_buffer.entry[0][17]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1.2616 v u_engine1.u_metric_port.u_even.dout[14]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   1.2616   data arrival time
   1.2220   data required time
   0.0396   slack (MET)
```

The derivative's worst setup path at the slow corner and worst hold path
at the fast corner, with 0.06 ns of hold uncertainty (sign-off's reports,
functional mode, record 24), trimmed to their ends:

```
Startpoint: u_engine2.u_metric_port.issue_valid[1]$_DFF_PN0_
Endpoint: u_engine2.u_backward_metric_buffer.entry[0][4]$_DFFE_PP_
   2.8331 ^ u_engine2.u_metric_port.issue_valid[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   3.2272 ^ u_engine2.u_metric_port.issue_valid[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  10.0982 v u_engine2.u_backward_metric_buffer.entry[0][4]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
  10.0982   data arrival time
  11.0407 ^ u_engine2.u_backward_metric_buffer.entry[0][4]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.2600   clock uncertainty
  10.4342   data required time
   0.3360   slack (MET)
```

```
Startpoint: u_engine1.forward_step[8]$_DFFE_PN0P_
Endpoint: u_engine1.u_backward.select_valid$_DFF_PN0_
   1.1298 v u_engine1.forward_step[8]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   1.1303 v u_engine1.u_backward.select_valid$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)
   1.1303   data arrival time
   1.0858   data required time
   0.0445   slack (MET)
```

## Floorplan

The placed cells of the base, coloured by unit, with the SRAMs outlined
(`make unit-picture`). Each engine sits beside its three SRAMs on the west
or east edge, the metric unit, sequencer and control lie on the spine
between them, the sample FIFO under the north data pins, and the LLR
exchange in strips between the corner LLR banks.

![placed cells by unit](runs/place_units.png)

The derivative's placed cells by unit, from its third trial (record 23),
with each engine's metric port registers in its own `cm_ram` channel:

![placed cells of the derivative by unit](runs/compact_place_units.png)

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `klayout`, `verilator`, `iverilog`, `python3`
and GNU make, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command                 | What it does                                                          |
|-------------------------|-----------------------------------------------------------------------|
| `make test`             | the test command: sign-off's lock, design, bench, coverage and mutant checks and the model's self-test |
| `make goals`            | sign-off's goals with the bench and the placed outline, on `4_place`    |
| `make place`            | synthesis, floorplan, global placement, scan stitching, detailed placement |
| `make final`            | base revision: clock tree, global and detailed routing, two repair rounds on sign-off's extraction, fill and GDS |
| `make eco`              | ECO revision: the ECO rounds on a copy of the base's final database, fill and GDS in `build/dill_det_eco` |
| `make handoff`          | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of each revision, with the port check |
| `make own-checks`       | the project's own checks (scan shift, four-state reset, clocks and SRAM advance, floorplan, unit equivalence, clock-gate idle rules), each with a run that must fail |
| `make eco-checks`       | the ECO's own budget checks (instances touched, hold-buffer area, macros and grid unchanged), with `eco-checks-fault` |
| `make signoff-release1` | release 1.0: both revisions to GDS, both sign-off runs, the own checks and the hand-off views (about 4 hours on 15 cores) |
| `make signoff-compact`  | the derivative to GDS, its sign-off run, its own checks and its hand-off views (about 3.5 hours, estimated from record 24's stage times) |
| `make signoff`          | both parts, one after the other; each part also runs alone from a clean checkout |
| `make release`          | release 1.0's sign-off runs again with the release bars (`--release`), on the databases that `make signoff` built |
| `make release-compact`  | the derivative's sign-off run with the release bars |
| `make compact-final`    | the derivative: placement, tree, routing, two repair rounds, the final loop, fill and GDS in `build/dill_det_compact` |
| `make compact-own-checks` | the derivative's own checks (floorplan, clocks and SRAM advance at both corners, scan shift, four-state netlist, hold-buffer share), each with a run that must fail |
| `make compact-congestion` | congestion picture and table of the derivative's global route |
| `make unit-picture`     | the placement picture by unit                                          |

`.ci/run` installs missing packages, then runs the test command, the flow
through detailed placement with the goals and sign-off's early checks, the floorplan and
clock checks' fault runs, the same for the derivative (placement, early
sign-off, floorplan check and the two fault runs), the four-state reset check, the unit equivalence
check and the clock-gate check, each with its fault run.

Sign-off's rtl check pairs the registers that synthesis merged in four
units only with the `[[retimed]]` table of the configurations (record 18).
`make rtl-equiv` (Yosys, per unit, in CI) proves the same four synthesized
units against their RTL without such a table.

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/`. The reference model and the case generator are
in `model/`, the generated cases in `tests/cases/`. Run records are in
`runs/`, listed in `runs/index.rst`.
