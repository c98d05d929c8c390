# Elazig-NR

Elazig-NR is one of the two net relays of an FPGA-prototyping interconnect chip, on ASAP7 at a
1.0625 GHz core clock. It serves eight FPGA links. Nets cut between FPGAs arrive as 64-bit slot
words (48 net bits and a 16-bit timestamp) with a 3-bit domain and a 3-bit output port. Each word is
written oldest first into the SRAM buffer of its domain, where the domain's 128 entries are shared
by linked-list queues, one for each output port, and sent on its output link in the slot that the
port's route table gives the domain. Eight link partitions (`nr_port`, hardened once and placed
eight times) surround a spine (`elazig_nr`) holding the ingress arbiters, eight 128x64 domain
buffers with their queue managers, the egress arbiter, eight 256x32 route tables and the register
port.

![Routed top: eight partitions around the spine](doc/images/elazig_nr_routed.png)

## Status

**Release 1.2** (commit ddef4d6, run W9, layouts B10 and T19) is the last release: one whole
`make signoff` from a clean checkout with an empty `build/`, started with
`SIGNOFF_FLAGS=--record`, in which every check of both levels gave its verdict and `make
signoff` ended with exit status 0 (`runs/release.rst`, section 9; summary lines in
`runs/signoff_w9_nr_port.txt` and `runs/signoff_w9_elazig_nr.txt`; hand-off manifest in
`runs/handoff_manifest.txt`). Release 1.1 (commit 50cc790, run W6, layouts B9 and T17) came
before it.

- The partition `nr_port` is **signed off**: SIGNOFF PASS, 27 checks passed in both modes and
  `record` not applicable since the run recorded, on layout B10.
- The top `elazig_nr` is **not signed off**: SIGNOFF OPEN on layout T19, with 28 checks passed
  and none failed. `slack` is open under its two 'tool:' rows (the lane budgets counted from the
  ideal edge), with the project's flat timing passing in their place. The command's timing audit
  ended in 4 hours 15 minutes within the top's patience of 6 (360 minutes), so `clocks`, `sdc`,
  `constrained` and `exceptions` passed on T19.
- The project's own checks: all 14 passed in W9 (clock reports, flat timing across the
  hierarchy, hold tables, SLVT share, channels, legality, scan shift and the four-state
  simulation).

No release was cut with `signoff run --release`, since items are open at the top.

RTL freeze: the RTL is frozen at commit b015dcd (shared per-domain queues). No RTL change was
made after it: the gating of the queues' next-entry table was weighed against the static drop
and not done, since the per-instance power shows none of its flops near the worst drop
(`runs/top_backend.rst`, third pass). Later RTL changes need a reason from a report, a review or
a failing test.

The figures below come from run W9 on commit ddef4d6 (layouts B10 and T19) and the own checks of
that run, unless the row names another run; W8 on commit 1328935 built the same layouts byte for
byte and gave the same figures. Release 1.1's figures (W6, T17) are in `runs/release.rst`,
section 5.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks; record written) | OPEN: 28 passed; slack open as 'tool:' rows | W9 |
| Setup slack, SS, 5% OCV | >= 0 | +88.0 ps | -5.8 ps at 4 tx lane outputs from the ideal edge ('tool:' row), register paths +15.1 ps; flat +411.8 ps on the lanes, +14.8 ps inside the top | W9 |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.3 ps | register paths +22.5 ps (FF_shift); rx lane inputs -39.2 ps from the ideal edge ('tool:' row), flat +58.5 ps (shift, FF) | W9 |
| Scan links between partitions, func, SS | >= 0 | | +175.4 ps flat (u_port3 to u_port4; -23.8 ps on T18) | W9 own checks |
| Flat hold inside the partitions, shift, FF | >= 0 | | +19.3 ps | W9 own checks |
| Egress throughput, workload run | >= 400 Gb/s | | 400.000 Gb/s | W9 |
| Egress throughput, burst run | >= 400 Gb/s | | 400.000 Gb/s, lowest of four phase sets, with one start-up slot per queue left out | W9 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 592.0 ps (shift, SS), partition and SRAM sinks included | W9 flat clock report |
| Link clock insertion from the partition pin | <= 350 ps | 329.7 ps (rx, shift, SS) | 333.7 ps in the flat report | W9 clock reports |
| Skew within a partition | <= 80 ps | 23.4 ps | | W9 clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 84.8 ps | W9 flat clock report |
| Hold buffers, share of cell area | < 8% / < 10% | 2.71% | 4.20% | W9 hold tables |
| SLVT share of cells | <= 32% | 0.3% | 9.0% | W9 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 58.1% | 52.9% of the spine | B10, T19 |
| Die area | <= 6,400 / 95,000 um2 | 5,884.1 um2 | 92,257 um2 | W9 |
| Channels between partitions | <= 12 um | | 6.0 um | W9 channels check |
| Static IR drop per rail | 0.5% / 2.5% | 0.32% | 2.16% VDD, 2.24% VSS (est.) | W9 |
| Power, typical corner | | 6.89 mW | 220.6 mW, the partitions included | W9 |
| Cells | 27,000 / 164,000 ceilings | 13,303 synthesized, 16,021 final | 81,941 synthesized (81,821 as the sign-off command counts them), 107,289 final | W9 |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.4% | W9 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 17/20 | W9 |

## Open items

What is closed:

- The partition `nr_port`: SIGNOFF PASS in both modes (runs W3 and W6 on layout B9, W8 and W9 on B10),
  with its shift-mode hold between its trees repaired against the top's spread of clock
  arrivals, so that the flat shift-mode hold inside the partitions meets (+19.3 ps at FF in W8 and W9,
  from -3.0 ps on T13).
- The scan links between partitions in the functional mode: up to release 1.1 the partition's
  functional views carried no check on `scan_in`, so the top's timing and repair did not see
  those links (+177.6 ps on T17, -23.8 ps on T18 in flat timing for the link from `u_port3` to
  `u_port4`, across the die). From commit 1328935 the partition times `scan_in` and `scan_out`
  with the core side's budgets (B10), its views carry the checks, and the top's flow repairs the
  links: +175.4 ps flat on that link in W8 and W9.
- The command's placement check on the top: it stopped with a range error on T17, whose core had
  no row at the partition rows' heights; with short rows and taps in the channels between
  partitions it passes on T19 (runs F16, W8 and W9), and its pending row is gone.
- The top's static IR drop: 2.16% on VDD and 2.24% on VSS against its 2.5% share in W8 and W9 (2.26%
  and 1.98% on T17 in W6; 3.36% and 3.00% on T13 at 219.4 mW; 220.6 mW now). The split of the worst drop showed most of it in the
  spread from each bump's feed point over M9 and in the SRAMs' own grids; slotted M9 landing pads
  under the bumps and wider, denser SRAM straps took it down (`runs/top_backend.rst`).
- The top's scan outputs: an AND with scan_mode ahead of each holds it at 0 in the functional
  mode, as the RTL does; the functional-mode output delays on them are gone, and in the
  functional mode every output is constrained (`constrained` in W3, W6 and W9).
- Partition mutant 27 (transmit FIFO ready compare) is killed by the unit test
  `tb_tx_fifo_restart` under the four-state synchronizer model; the sign-off bench, whose
  synchronizers are exact, cannot reach it, so the command's mutant check still lists it among
  its survivors while the bar is met.
- The burst run measures four link-phase sets (one fixed, three seeded) and reports the lowest.
- Flat timing and the top's hold table compare layouts (instances, masters, places, orientations,
  nets), and fail on a copy with one cell moved.
- The top's shift mode with every scan output timed: the partition's timing views are written in
  shift mode too, and the top's sign-off times that mode at corners of its own that read them, so
  the receive chains' ends `scan_out[3]` to `scan_out[10]` are clocked from the partitions'
  `scan_clk` pins (`constrained` passes; the worst scan output has +4,376.0 ps of setup at SS_shift, and the shift mode's worst output hold is +87.6 ps at FF_shift).
- The top's timing audit on T19: at patience 6 it ended in 4 hours 15 minutes in W9 (it ran
  past 240 minutes in W8), and `clocks`, `sdc`, `constrained` and `exceptions` passed; their
  'tool:' rows are gone. Its time follows the 688 input ports, each searched twice at about 7 s
  a search (probe D2, `runs/top_audit.rst`, section 4).
- The top's figures are recorded in `runs/signoff.csv`, with the partition's, by run W9.
- The top's port buffers, SRAM power grids, clock trunks, hold, SLVT, utilization, die-area and
  channel targets, and every own check of both levels.

What is open (each stands in `signoff/pending`):

- Lane budgets at the top counted from the ideal edge ('tool:'): -5.8 ps setup at 4 of 640
  transmit lane outputs, and -19.3 ps (SS) to -39.2 ps (FF) hold on the receive lane inputs
  (W8 and W9, T19). The top has no register on those clocks, so the command takes the port's
  ideal edge where the specification takes the mean arrival at the lane registers inside the
  partitions. Tried again with version 1.6d in W8 and W9, with the same result. Flat timing, which
  counts from that mean, passes: +411.8 ps setup on the transmit lanes, at least +101.6 ps
  (functional) and +58.5 ps (shift) hold on the receive lanes at FF.
- The top is therefore not signed off on T19 (release 1.2), nor on T17 (release 1.1), and
  `signoff run --release` was not used.

Weaknesses found and not fixed:

- The top's functional-mode timing audit grew from 2 hours 20 minutes on T17 (W6) to more than
  4 hours on T18 (W7, beside other runs) and T19 (W8; 4 hours 15 minutes in W9). Probe D2 puts
  the time in its 1,376 searches from input ports (about 7 s each, a whole arrival update of the
  graph); why a search took less on T17 was not found. A larger top, or more input ports, would
  need a higher patience again.
- The burst run leaves each queue's one start-up slot out of its measured slots: a queue that
  drains to empty between bursts can miss one slot when the first word of a burst loses its
  domain's write grant, with no word waiting for that slot. The raw rate of the sets is about
  399.85 Gb/s and up.
- The router's grid model, which the IR split uses, reads 19.1 and 16.6 mV where the sign-off run
  reads 15.9 and 13.9 mV, so the split's shares are the model's, not the sign-off run's.
- The first clean build of the top (commit 6dd729c) differed from run T16 built on the same flow
  files (100,073 against 101,218 cells); T16's database was lost, so the cause is not known.
- Four max-slew misses at delay cells towards SRAM write pins (up to 386.7 ps against 320 ps)
  reached the final layout before the ECO stage mended slew; the route stage itself still leaves
  them to the ECO stage.
- The project's scan shift check missed scan_mode through an inverter pair until run W1 showed
  it (fixed, with a self-test case).
- The command's `bench` figures of the partition rest on exact synchronizers; the four-state
  synchronizer model runs only in the unit tests.
- `make bench-cases` (the bench's failing cases) does not run in continuous integration.
- A timing-view session relates every arc of a clock to the first pin in that clock's source list.
  The shift-mode view constraints therefore give each of the partition's three clock pins a clock
  of its own, and the view target fails if that split is not made; a view of another block whose
  clock enters on several pins needs the same split.
- The top's own hand-off timing views are of the functional mode only; a chip that times its
  shift mode with the top as one block needs shift-mode views of the top, which are not written.
- The shared queues cost 41,416 cells at synthesis against about 25,000 planned.

## Use

The project needs the sign-off command `signoff`, the tools named in `tools/README.rst` (synthesis,
place and route, the simulator and the equivalence checker, with their versions, the step each runs
and the hooks), Verilator, Yosys with SymbiYosys, OpenROAD, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The test command: models, unit tests, the queue and mutant cases, the project's bench with its ownership check, formal proofs, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with its equivalence proof and floorplan check, the checks' self-tests, and the early constraint checks. It ends with a passed and failed count. |
| `make` | Builds the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, the partition's also in shift mode, netlist, SPEF under each corner's name, SDC of both modes) with a manifest of checksums and source runs. |
| `make signoff` | Rebuilds every level to GDS, stage by stage as its inputs' content changed, runs the sign-off command on both levels and the project's own checks. `make signoff SIGNOFF_FLAGS=--record` also writes both levels' figures to `runs/signoff.csv`, as runs W6 and W9 did. |
| `make own-checks` | The project's own checks: clock reports, flat timing, hold tables, SLVT share, channels, legal placement of the top, scan shift and the four-state simulation. |
| `make model` | Runs the Murphi models and the cycle model (outside CI; needs the `rumur` package). |

`build/` is a scratch folder and is never committed. Continuous integration runs `.ci/run`, which
installs what it uses and calls `make test`. A clean-clone trial of commit 0568bfd on an otherwise idle
machine, with an empty HOME and a bare PATH (`/usr/local/bin` and the system folders), passed 21 of
21 checks in 10 minutes 13 seconds, package installation included, within the 20 minutes aimed at
(a trial of e677923 with run W6's top sign-off going on beside it took 11 minutes 16 seconds,
and one of 5a9de43 beside both of W7's sign-off runs 21 minutes 35 seconds, 21 of 21 passed).
A later trial of e09521c (the same tests; the top's patience, which sets time-outs only, is
its one configuration change), with no other run going on, passed 21 of 21
in 20 minutes 22 seconds, over the aim (its longest checks: signoff-top 823 s, signoff-port
617 s, early-top 610 s); the cause of the difference from 0568bfd's 10 minutes 13 seconds was
not found. A trial of 1328935, with a whole sign-off of the partition (run F17) going on beside
it, passed 21 of 21 in 17 minutes 16 seconds, and one of 0a2891f with no other run going on
passed 21 of 21 in 20 minutes 41 seconds (early-top 549 s, signoff-port 555 s, signoff-top
793 s), over the aim again. The latest trial, of 221fb27 with no other run going on, passed 21
of 21 in 18 minutes 14 seconds (early-top 587 s, signoff-port 576 s, signoff-top 788 s), within
the aim; the trials' times spread from 10 to 21 minutes on the same tests. `make ir-split-elazig_nr`, which splits
the top's worst static drop by layer (outside CI), also needs Python's numpy and scipy.

Commits after 50cc790, release 1.1's, hold the continuous-integration script's package
installation, the hold table's corner names (8f267d9), the records of W6 to W8, and, in
1328935, the partition's functional-mode scan port budgets (constraints and sign-off
configuration) with the channel rows in the top's floorplan, which W8 and W9 built as B10 and
T19. Later commits up to ddef4d6, release 1.2's, change the top's patience (time-outs only),
the pending rows and the records; the commits after ddef4d6 add the probe script of run D2 and
the records of W9, and change no input of a build or a check.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
