# dill_det

`dill_det` is an iterative soft-output detector for SOQPSK-TG telemetry,
hardened flat in IHP SG13G2 at 115 MHz. It correlates 80 MHz complex samples
against the four branch waveforms of a 4-state phase trellis, runs a windowed
max-log forward-backward recursion in four engines, and exchanges extrinsic
and a-priori LLRs with an LDPC decoder for up to 15 passes per 2,048-bit
codeword. Two codewords are in flight while a third arrives. The block holds
16 SRAM macros of the kit.

![routed dill_det, base revision](runs/route_base.png)

## Sample reset fix (base, ECO, derivative and speed grade signed off)

Releases 1.0 and 1.1 carry a defect of the sample FIFO (design review,
row S1): a sample reset that fell near a `sample_clk` edge writing a word
cleared the FIFO's input registers asynchronously, so the write pointer
and entries, which have no reset, could take the write in part, and the
core then replayed and lost words after the release. Since commit ca8162a
the sample reset reaches those registers and the lost mark as a
synchronous clear through a two-stage synchronizer in the sample domain
(interface, section 6.1), in the production RTL and in the speed grade's.
Ports, pins and the release latency are unchanged. `make sample-reset`
(part of `make test`) failed on the RTL before the change and passes on
it, and the testbench passes all twelve runs at 8.695 and 7.692 ns.

The base and ECO revisions, the compact derivative and the speed grade
with the fix are signed off, each on its own layout; `signoff/pending`
lists what stays open:

- Base revision (record 34): rebuilt at commit 8382fbe, with the moved
  clock gates and root buffers held in place, a leaf of its own for each
  clk register on a port path that stands more than 0.30 ns from the
  port registers' mean at global route, and tighter SRAM pin bounds in
  the repair rounds after detailed routing (specification, sections 6
  and 7.1). Its sign-off run ended SIGNOFF PASS: setup +0.191 ns, hold
  +0.032 ns at 0.04 ns, port skew 0.397 ns against 0.5 ns (record 32:
  0.656 ns), worst SRAM output 51.1 fF against 64 fF (record 32:
  64.68 fF), no marker of the kit's DRC deck. Its own checks (SRAM
  advance 0.929 to 1.238 ns at slow and 0.413 to 0.558 ns at fast, scan
  shift, four-state reset, floorplan, unit equivalence, clock-gate rules)
  passed, each with its failing run. Its `--release` run on the same
  database also ended SIGNOFF PASS (record 35).
- ECO revision (record 34): its three rounds ran on that base (75 cells
  added, 40 resized, 115 instances touched, 0.12%; no hold cell added),
  and its sign-off run ended SIGNOFF PASS: setup +0.230 ns, hold
  +0.012 ns at 0.06 ns, no core pin over 0.9 ns (worst 0.887 ns), port
  skew 0.397 ns, no marker of the kit's DRC deck. Engine 2's forward
  clock net, which kept record 32's ECO over its limit, is no longer
  over it. Its budget checks and the hand-off views of both revisions
  passed, each with its failing run, and its `--release` run ended
  SIGNOFF PASS (record 35).
- Compact derivative (record 33): rebuilt at commit 386c7c5 from the new
  netlist, with its gated clock branches delayed to its ungated registers
  (specification, section 8.6). Its second sign-off run, at commit
  236f485 on that database, ended SIGNOFF PASS: setup +0.706 ns, hold
  +0.043 ns at 0.06 ns, no core pin over 0.9 ns, port skew 0.257 ns
  against 0.5 ns, no marker of the kit's DRC deck (the first run failed
  only on the pending row that this layout made stale). Its own checks
  (SRAM advance 1.125 to 1.354 ns at slow and 0.498 to 0.615 ns at fast,
  scan shift, four-state reset, floorplan, hold share) and its hand-off
  views passed, each with its failing run. Commit 8382fbe changed the
  content of the tree, global route and repair scripts that it shares
  with the base; their new steps run only where a block's settings
  folder has `global_route.tcl` or `sram_pins.tcl`, which the
  derivative's has not. Built again from an empty folder with the
  current flow, every stage came out with record 33's database, bit for
  bit, and its `--release` run on it ended SIGNOFF PASS (record 37).
- Speed grade (record 36): built from synthesis with the fix and the
  base's port register leaf and SRAM pin bounds. Its sign-off run ended
  SIGNOFF PASS at 7.692 ns: setup +0.213 ns, hold +0.041 ns at 0.06 ns,
  no core pin over 0.9 ns, port skew 0.256 ns against 0.5 ns, worst SRAM
  output 51.3 fF against 64 fF, no marker of the kit's DRC deck. Its
  configuration's read pointer crossing now names the grade's own source
  register, `rd_gray_late`; with the production entry the first run
  failed the crossing check. Its own checks (SRAM advance 1.059 to
  1.272 ns at slow and 0.427 to 0.571 ns at fast, scan shift, four-state
  reset, floorplan, hold share) and its hand-off views passed, each with
  its failing run. Its `--release` run on the same database ended
  SIGNOFF PASS; a build from a clean checkout has not run.

![routed dill_det base with the synchronous sample clear, record 34](runs/route_base_ports.png)

![routed dill_det_compact with the synchronous sample clear, record 33](runs/route_compact_gated_lag.png)

![routed dill_det_fast with the synchronous sample clear, record 36](runs/route_fast.png)

The ECO revision needs no script or patch of release 1.0's ECO that the
new base no longer takes: its rounds (`flow/dill_det/eco.tcl`) are repair
steps on whatever database they are given, and ran again on the new base.

The signed-off layouts with the fix are those of records 34 (base and
ECO), 33 (derivative) and 36 (speed grade). Release 1.0's and 1.1's layouts below carry the
defect. Under "Targets and results" the columns headed "sample clear"
are the layouts with the fix, and the others those of releases 1.0 and
1.1; the figures under "State", "Worst paths" and "Floorplan" are of
releases 1.0 and 1.1.

## Release 1.0

Release 1.0 is commit 7ecba23, and both revisions are signed off. One
`make signoff` from a clean checkout (record `runs/20_clean_signoff`)
ended SIGNOFF PASS for the base and for the ECO revision, and every own
check, ECO budget check and hand-off check in it passed, each with its
failing run. `signoff run --release` ended SIGNOFF PASS on both
configurations on the same databases (record `runs/19_release_pass`).
`signoff/pending` was empty at this release.

## Release 1.1

Release 1.1 is commit 7e37366. It adds the compact derivative
`dill_det_compact`: the same design (RTL, testbench, ports and pin order,
clocks, modes, scan, 16 SRAMs, layers) in a die of 4,959,764 um2, 84.8% of
release 1.0's, built in its own flow to 0.06 ns of hold uncertainty and
0.9 ns of transition at the slow corner, with no separate ECO revision
(specification, section 8).

`make signoff` runs in two parts, each from a clean checkout with one
command (record `runs/26_clean_split`):

- `make signoff-release1` rebuilt the base and the ECO revision bit for
  bit (DEF, netlist, database and GDS digest equal to record 20's), and
  both passed sign-off, the own checks, the ECO checks and the hand-off
  checks, each with its failing run (214 minutes; the base's lock check
  ran in a run of its own, since its folder was not yet beside the clone
  when the base's sign-off started).
- `make signoff-compact` built the derivative with its rows cut 2.40 um
  from the macros, and the kit's DRC deck left no marker; the run's
  sign-off failed only on the pending row that the cut made stale and on
  one figure recorded from the earlier database. After the commit that
  emptied the list and recorded the new figures (7e37366), the same
  command in the same clone, with every flow stage up to date, ended
  SIGNOFF PASS with its own checks and hand-off views (record
  `runs/25_compact_clean`).

`signoff run signoff/dill_det_compact.toml --release` (`make
release-compact`) ended SIGNOFF PASS on the same database, 30 checks with
the lock; at a release of over 10,000 cells sign-off leaves the kit's
extra DRC rules out, which the normal run above ran (record 25). Release
1.0 stays as it was, and its figures below are unchanged.
`signoff/pending` was empty at this release.

![routed dill_det_compact, record 25](runs/route_compact.png)

## Release 1.2 (in progress: the grade is signed off, not yet built from a clean checkout)

Release 1.2 is to add the 130 MHz speed grade `dill_det_fast`: the same
detector with its core clock at 7.692 ns, so that nine passes carry the
full 40 Mb/s, in the production revision's die with the same pins, built
to the production targets in its own flow (specification, section 9).
Its layout with the synchronous sample clear is signed off, and its
release run passed (record 36); `signoff/pending` lists what is open.

- The grade's RTL is the production RTL except the sample FIFO, which
  crosses its read pointer one core cycle later, since the testbench's
  FIFO run failed at 7.692 ns on release 1.0's RTL (record 29). Both
  carry the synchronous sample clear (section "Sample reset fix" above).
  The testbench passes all twelve runs at 7.692 ns. The bench's throughput of
  40.52 Mb/s at 115 MHz and eight passes is 40.72 Mb/s at 130 MHz and
  nine passes.
- Release 1.0's netlist built by the grade's flow at 7.692 ns passed
  sign-off's slack, clock and electrical checks: setup +0.260 ns, hold
  +0.041 ns at 0.06 ns, no core pin over 0.8 ns (record 28, trial 1).
  An exact loop shortening and a faster metric port were built, proved
  and measured (+0.382 ns after routing against -0.202 ns), and are not
  used, since the flow closes without them (commit 4dd7537).
- Trial 5, the grade before the synchronous sample clear, ran to GDS
  and passed sign-off's slack, clock and electrical checks at 7.692 ns:
  setup +0.085 ns, hold +0.040 ns at 0.06 ns, no core pin over 0.9 ns
  (record 28).
- The grade with the clear, built from synthesis in the base's current
  tree stage with the base's port register leaf and SRAM pin bounds,
  ended SIGNOFF PASS with setup +0.213 ns and hold +0.041 ns, its own
  checks and hand-off views passed, and its `--release` run ended
  SIGNOFF PASS (record 36, section "Sample reset fix" above).
- The grade keeps release 1.0's tree settings, with 0.762 ns of register
  spread at slow on sign-off's extraction (record 36; 0.829 ns on trial
  1). A balanced tree was tried and not used (record 28).
- The grade's files leave the production netlist as it is (`make
  synth-digest`, in CI).

## Targets and results

Two revisions are delivered. The base revision serves the engineering
samples. The ECO revision, for production, raises the hold uncertainty from
0.04 to 0.06 ns and tightens the transition limit on core nets from 1.2 to
0.9 ns, by a scripted ECO on the base's routed database. The table gives
the specification's targets against the measured figures of each revision
and the run that produced them. Timing is from `signoff run` in both modes
at the slow, typical and fast corners, on sign-off's extraction.

| Target                                   | Limit (base / ECO)        | Base                     | ECO                      | Derivative (record 25, 7e37366) | Derivative, sample clear (record 33) | Base, sample clear (record 34) | ECO, sample clear (record 34) | Grade, sample clear (record 36) |
|------------------------------------------|---------------------------|--------------------------|--------------------------|--------------------------| --------------------------| --------------------------| --------------------------|--------------------------|
| longest pass (`bench_pass_cycles`)       | at most 640 cycles        | 624                      | 624 (same RTL)           | 624                      | 624 | 624 | 624 (same RTL) | 624 |
| throughput at P = 8                      | at least 40 Mb/s          | 40.52                    | 40.52 (same RTL)         | 40.52                    | 40.52 | 40.52 | 40.52 (same RTL) | 40.52 (bench at 115 MHz; 40.72 at 130 MHz and P = 9) |
| line and branch coverage                 | 90% each                  | 99.8%, 99.3%             | same RTL                 | 99.8%, 99.3%             | 99.8%, 99.1% | 99.8%, 99.1% | 99.8%, 99.1% | 99.8%, 99.1% |
| mutants, all and control logic           | 26 of 30, 14 of 20        | 28 of 30, 18 of 20       | same RTL                 | 28 of 30 (29 where mutant 5 is proved equivalent), 18 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 27 of 30, 17 of 20 | 28 of 30, 18 of 20 |
| setup slack, slow                        | at least 0                | +0.051 ns                | +0.058 ns                | +0.322 ns                | +0.706 ns | +0.191 ns | +0.230 ns | +0.213 ns (7.692 ns) |
| hold slack, worst corner                 | at least 0 with 0.04 / 0.06 ns | +0.040 ns (fast)    | +0.021 ns (fast)         | +0.038 ns (fast, 0.06 ns) | +0.043 ns (fast, 0.06 ns) | +0.032 ns (fast) | +0.012 ns (fast, 0.06 ns) | +0.041 ns (fast, 0.06 ns) |
| transition on core nets, slow            | 1.2 / 0.9 ns              | 1.110 ns, 1 pin over 0.9 | 0.841 ns, no pin over 0.9 | 0.893 ns, no pin over 0.9 (0.9 ns limit) | 0.837 ns, no pin over 0.9 (0.9 ns limit) | 1.000 ns, 4 pins over 0.9 | 0.887 ns, no pin over 0.9 | 0.810 ns, no pin over 0.9 (0.9 ns limit) |
| load on core nets and SRAM pins          | Liberty limits            | no miss                  | no miss                  | no miss                  | no miss | no miss | no miss | no miss |
| clock pin transition, typical            | at most 150 ps            | 59 ps (no miss)          | 59 ps, tree frozen       | 73 ps (no miss)          | 68 ps (no miss) | 66 ps (no miss) | 66 ps, tree frozen | 65 ps (no miss) |
| SRAM clock advance (own check)           | 0.75 to 1.25 ns slow      | 0.993 to 1.188 ns        | tree frozen              | 1.142 to 1.331 ns slow, 0.525 to 0.608 ns fast (window 0.95 to 1.40, 0.42 to 0.65) | 1.125 to 1.354 ns slow, 0.498 to 0.615 ns fast | 0.929 to 1.238 ns slow, 0.413 to 0.558 ns fast | tree frozen | 1.059 to 1.272 ns slow, 0.427 to 0.571 ns fast (per-macro windows) |
| LVS, routing, antennas, IR drop, gate simulation | pass              | pass                     | pass                 | pass (IR drop 0.122%)    | pass (IR drop 0.078%) | pass (IR drop 0.076%) | pass (IR drop 0.076%) | pass (IR drop 0.129%) |
| DRC (kit deck)                           | no marker                 | 0 markers                | 0 markers                  | 0 markers                | 0 markers | 0 markers | 0 markers | 0 markers |
| instances touched by the ECO             | at most 4%                | n/a                      | 82 of 96,385 (0.09%)     | n/a                      | n/a | n/a | 115 of 96,695 (0.12%) | n/a |
| hold buffers                             | at most 10% of cell area  | n/a                      | 1.85% (1 added by the ECO) | 2.60%                    | 2.21% | n/a | 1.88% (0 added by the ECO) | 2.42% |
| outline, die                             | 1.6:1, 5,848,000 to 5,848,400 um2 (derivative: at most 4,970,000 um2) | 3,057.60 x 1,912.68 um | frozen | 2,815.68 x 1,761.48 um, 4,959,764 um2 | same die as record 25 | same die as release 1.0 | frozen | same die as release 1.0 |
| standard cells                           | about 32,000              | 77,027 synthesized       | 57 added, 25 resized     | 77,027 synthesized (the base's netlist), 98,111 placed | 76,992 synthesized, 97,588 placed | 76,992 synthesized, 96,695 placed | 75 added, 40 resized | 77,002 synthesized, 98,070 placed |
| sign-off, `make signoff` and `--release` | SIGNOFF PASS              | SIGNOFF PASS             | SIGNOFF PASS             | SIGNOFF PASS (`make signoff-compact`, `make release-compact`) | SIGNOFF PASS (second run, record 33); `--release` SIGNOFF PASS (record 37) | SIGNOFF PASS (record 34); `--release` SIGNOFF PASS (record 35) | SIGNOFF PASS (record 34); `--release` SIGNOFF PASS (record 35) | SIGNOFF PASS (record 36); `--release` SIGNOFF PASS (record 36) |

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
sign-off run on the same RTL. The derivative's figures are from record
`runs/25_compact_clean`: the sign-off run, own checks and hand-off of
`make signoff-compact` on the database that a clean checkout of commit
26cc508 built, signed off at commit 7e37366, whose changes from 26cc508
(the pending list and the recorded figures) no flow stage reads. Its
transition figure is sign-off's electrical check (the flow's slew count
read 0.890 ns on its own extraction). Its mutant figure differs from the
base's column: in the derivative's runs and in the base's run of record
26, sign-off proved one surviving mutant (`rtl/metric_unit.sv`, line 203)
equivalent, which it did not in record 20 or in the ECO's run of record
26, on the same RTL and testbench; the cause was not traced.

The column "Derivative, sample clear" is the derivative with the
synchronous sample clear (record `runs/33_compact_gated_lag`): its
database was built at commit
386c7c5, and its second sign-off run, at commit 236f485, ended SIGNOFF
PASS; the tree stage ran again after commit d223edd and wrote the same
database, and every stage of the derivative is up to date at that commit.
Its own checks and hand-off views are from the same record. Its mutant
figure is one lower than release 1.1's in each draw: mutants 11 and 92,
in the sample clear, survive (record 30). A build from an empty folder
with the flow of commit 58e3c2c wrote the same database, bit for bit,
and `make release-compact`'s command ended SIGNOFF PASS on it (record
`runs/37_compact_rebuilt`).

The two columns of record 34 (`runs/34_port_leaf_sram_pins`) are the
base and the ECO revision with the synchronous sample clear, built at
commit 8382fbe from an empty build folder: sign-off's figures and
verdicts from one run on each database, the own checks, the ECO budget
checks and the hand-off views of the same record. The base's core
transition is the loop's slew count on sign-off's extraction (worst pin
1.000 ns, under the base's 1.2 ns). Their release runs (`make
release`'s two commands) ended SIGNOFF PASS on the same databases, with
the same sign-off inputs and figures (record `runs/35_release_runs`).

The column "Grade, sample clear" is the 130 MHz speed grade
(record `runs/36_fast_sample_clear`), built from an empty build folder
with the flow files of commit 58e3c2c: sign-off's figures and verdicts
from one run at its own targets (7.692 ns, 0.06 ns of hold uncertainty, 0.9 ns on core
nets), its own checks and its hand-off views. Its core transition is the
loop's slew count on sign-off's extraction. Sign-off's mutant draw on
the grade's RTL left four survivors (11, 13, 92 and 102), against six
on the production RTL; `tests/sample_reset/run.sh`, the script of `make
sample-reset`, fails on a copy of the grade's RTL with mutant 11's edit,
run by hand and not a make target (record 36).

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
overflow (record 23). In record 24 the loop found two pins over 0.9 ns
and mended them with one buffer; the derivative's first clock check
failed on its fanout rule, which counted antenna diodes, and the check now
leaves them out, as sign-off's electrical check does. That run's sign-off
failed on 58 NW.b1 markers of the kit's deck, where a mirrored row met
the back edge of an SRAM in a notch beside engines 0 and 2. The
derivative now cuts rows 2.40 um from the tops and bottoms of the macros
(1.92 um before), and record 25 rebuilt it from a clean checkout with
that cut: no DRC marker, setup +0.322 ns, hold +0.038 ns at 0.06 ns, no
core pin over 0.9 ns before or after the loop, SIGNOFF PASS.

The same clean `make signoff`'s release 1.0 part (record 26) rebuilt the
base and the ECO revision with the changed scripts bit for bit (DEF,
netlist, database and GDS digest equal to record 20's) and passed both
sign-off runs, the own checks, the ECO checks and the hand-off checks.

Known gaps of release 1.1: the derivative's clean part passed sign-off
only in its second run in the same clone, after the commit that emptied
the pending list and recorded its figures, with every flow stage up to
date, not in one uninterrupted run; the two parts ran side by side, and
`make signoff` as one command (both parts one after the other, about
seven hours) has not run at release 1.1; the base's sign-off run and the
derivative's first one found no lock folder beside the clone, so the
lock was compared afterwards in runs of its own, which passed; the mutant
figure differs between runs on the same RTL, since sign-off proved
mutant 5 equivalent in some runs and left it undecided in others, with
load not deciding it (verification notes, section 3), so 28 of 30 is
quoted; and the layout and congestion picture scripts share about 14
drawing lines that the duplicates tool lists. The derivative's excepted
endpoints differ from record 24's by two because record 24's database had
an antenna diode on the `sample_rst_n` net, whose pin both reset
exceptions cover (record 25).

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

The derivative's worst setup path at the slow corner (functional mode)
and worst hold path at the fast corner with 0.06 ns of hold uncertainty (a
scan shift path, shift mode; the functional mode's worst is the same path
at +0.0377 ns), from sign-off's reports of record 25, trimmed to their
ends:

```
Startpoint: u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_
Endpoint: u_engine0.u_forward_metric_buffer.entry[1][11]$_DFFE_PP_
   2.9109 ^ u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
   3.2664 ^ u_engine0.u_metric_port.issue_valid[1]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
   9.9365 v u_engine0.u_forward_metric_buffer.entry[1][11]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   9.9365   data arrival time
  10.8440 ^ u_engine0.u_forward_metric_buffer.entry[1][11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
  -0.2600   clock uncertainty
  10.2583   data required time
   0.3217   slack (MET)
```

```
Startpoint: u_engine0.u_forward_metric_buffer.entry[1][19]$_DFFE_PP_
Endpoint: u_engine0.u_metric_port.u_even.dout[13]$_DFF_P_
   0.9589 ^ u_engine0.u_forward_metric_buffer.entry[1][19]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
   1.1026 v u_engine0.u_forward_metric_buffer.entry[1][19]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
   1.3655 v u_engine0.u_metric_port.u_even.dout[13]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
   1.3655   data arrival time
   1.3726 ^ u_engine0.u_metric_port.u_even.dout[13]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   0.0600   clock uncertainty
   1.3278   data required time
   0.0377   slack (MET)
```

## Floorplan

The placed cells of the base, coloured by unit, with the SRAMs outlined
(`make unit-picture`). Each engine sits beside its three SRAMs on the west
or east edge, the metric unit, sequencer and control lie on the spine
between them, the sample FIFO under the north data pins, and the LLR
exchange in strips between the corner LLR banks.

![placed cells by unit](runs/place_units.png)

The derivative's placed cells by unit (`make unit-picture` on its
`4_place` of record 25), with each engine's metric port registers in its
own `cm_ram` channel:

![placed cells of the derivative by unit](runs/compact_place_units_clean.png)

## Use

The project needs these tools on the path: `signoff` (the sign-off
command; only its SIGNOFF PASS signs the design off), `yosys` with
`read_slang`, `openroad`, `klayout`, `verilator`, `iverilog`, `python3`
and GNU make, with the IHP SG13G2 kit under `$PDK_ROOT`.

| Command                 | What it does                                                          |
|-------------------------|-----------------------------------------------------------------------|
| `make test`             | the test command: the sample reset check and its fault run, sign-off's lock, design, bench, coverage and mutant checks and the model's self-test |
| `make sample-reset`     | sample resets in traffic on the RTL of both designs (Icarus): the FIFO's write side changes only at `sample_clk` edges and the words after each release are taken in order, with `sample-reset-fault` |
| `make goals`            | sign-off's goals with the bench and the placed outline, on `4_place`    |
| `make place`            | synthesis, floorplan, global placement, scan stitching, detailed placement |
| `make final`            | base revision: clock tree, global and detailed routing, two repair rounds on sign-off's extraction, the loop at the base's own targets, fill and GDS |
| `make port-skew`        | a report, not a check: clock arrival of the clk registers on port paths on the global route's estimate, to judge a tree against sign-off's port skew item before routing (record 32) |
| `make eco`              | ECO revision: the ECO rounds on a copy of the base's final database, fill and GDS in `build/dill_det_eco` |
| `make handoff`          | GDS, LEF, Liberty at three corners, netlists, SPEF and SDC of each revision, with the port check |
| `make own-checks`       | the project's own checks (scan shift, four-state reset, clocks and SRAM advance, floorplan, unit equivalence, clock-gate idle rules), each with a run that must fail |
| `make eco-checks`       | the ECO's own budget checks (instances touched, hold-buffer area, macros and grid unchanged), with `eco-checks-fault` |
| `make signoff-release1` | release 1.0: both revisions to GDS, both sign-off runs, the own checks and the hand-off views (214 minutes from a clean checkout, beside the derivative's part, record 26) |
| `make signoff-compact`  | the derivative to GDS, its sign-off run, its own checks and its hand-off views (178 minutes from a clean checkout, beside release 1.0's part, then 49 minutes for its second sign-off run after the data commit, record 25) |
| `make signoff-fast`     | the 130 MHz grade to GDS, its sign-off run, its own checks and its hand-off views |
| `make signoff`          | the three parts, one after the other (about ten hours, estimated from the parts' runs); each part also runs alone from a clean checkout, which is how release 1.1 was built |
| `make release`          | release 1.0's sign-off runs again with the release bars (`--release`), on the databases that `make signoff` built |
| `make release-compact`  | the derivative's sign-off run with the release bars |
| `make compact-final`    | the derivative: placement, tree, routing, two repair rounds, the final loop, fill and GDS in `build/dill_det_compact` |
| `make compact-own-checks` | the derivative's own checks (floorplan, clocks and SRAM advance at both corners, scan shift, four-state netlist, hold-buffer share), each with a run that must fail |
| `make compact-congestion` | congestion picture and table of the derivative's global route |
| `make fast-test`        | the grade's bench, coverage and mutants on its own RTL (`design_fast.json`) |
| `make fast-final`       | the grade: its own synthesis at 7.692 ns, placement, tree, routing, two repair rounds, the final loop, fill and GDS in `build/dill_det_fast` |
| `make fast-own-checks`  | the grade's own checks, as the derivative's, with the floorplan check against the production revision's die and pins |
| `make synth-digest`     | the production revisions' synthesized netlist MD5 unchanged by the grade's files, with `synth-digest-fault` |
| `make unit-picture`     | the placement picture by unit                                          |

`.ci/run` installs missing packages, then runs the test command, the flow
through detailed placement with the goals and sign-off's early checks, the floorplan and
clock checks' fault runs, the same for the derivative (placement, early
sign-off, floorplan check and the two fault runs), the production
netlist's digest, the grade through detailed
placement with its early sign-off, floorplan check and fault runs, the
four-state reset check, the unit equivalence check and the clock-gate
check, each with its fault run.

Sign-off's rtl check pairs the registers that synthesis merged in four
units only with the `[[retimed]]` table of the configurations (record 18).
`make rtl-equiv` (Yosys, per unit, in CI) proves the same four synthesized
units against their RTL without such a table.

Two measurements, not checks, give figures of the interface and the
specification: `tests/fifo_stop/run.sh` (FIFO overflow against the length
of a core clock stop) and `tests/pass_latency/run.sh` (port latencies of a
pass start, from a monitor bound into the testbench).

## Documents

The specification, the interface, the integration notes and the design
review table are in `doc/`. The reference model and the case generator are
in `model/`, the generated cases in `tests/cases/`. Run records are in
`runs/`, listed in `runs/index.rst`.
