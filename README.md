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

**Release 1.1** is built from commit 50cc790 by run W6, one whole `make signoff` from a clean
checkout with an empty `build/`, started with `SIGNOFF_FLAGS=--record`: both levels to GDS, the
partition's timing views of both modes, both sign-off runs, the hand-off views with their manifest
and the project's own checks. It supersedes release 1.0 (commit ff8019a, run W3), whose layouts it
rebuilds unchanged; what it adds are the partition's shift-mode timing views, which the top's shift
mode reads, and the recorded figures of both levels in `runs/signoff.csv`. Its record is
`runs/release.rst`, and the summary lines of both sign-off runs are in `runs/signoff_nr_port.txt` and
`runs/signoff_elazig_nr.txt`.

- The partition `nr_port` is **signed off**: SIGNOFF PASS, 27 checks passed in both modes and
  `record` not applicable since the run recorded, on the layout of run B9.
- The top `elazig_nr` is **not signed off**: SIGNOFF OPEN on the layout of run T17, with
  27 checks passed and two open, each under a 'tool:' row of `signoff/pending` with a
  stand-in that passes: `slack`, where the command counts the lane ports' budgets from the ideal
  clock edge (the project's flat timing, which counts them from the mean arrival at the lane
  registers, stands in), and `placement`, whose session stops with a range error (the router's own
  legality check stands in). Both were tried again with the command's version 1.6d in this run and
  gave the same result. In shift mode every scan output is now constrained and timed, and every
  other check passed, `clocks`, `sdc`, `constrained` and `exceptions` after the command's timing
  audit of about 2 hours 20 minutes.
- The project's own checks: within W6, 13 of 14 passed and `hold-table-elazig_nr` failed, so
  the whole `make signoff` ended with exit status 2. The check looked for the top's shift-mode
  hold reports under the functional corners' names, while the top's sign-off now names its
  shift corners SS_shift, TT_shift and FF_shift: a fault of the check, not of the layout.
  Commit 8f267d9 gives the check each mode's corners (with a self-test case for a missing
  report), and `make own-checks`, run again on that commit in W6's clone on W6's layouts and
  sign-off runs (nothing was rebuilt), passed all 14: clock reports, flat timing across the
  hierarchy, hold tables, SLVT share, channels, legality, scan shift and the four-state
  simulation. No whole `make signoff` has run on 8f267d9 itself.

- Run W7 tried the placement row again on commit 5a9de43, whose floorplan put short rows in
  the channels between partitions (layout T18), since the command's legality check needs a row
  at every height of the core: there the command's `placement` passed. The project's flat timing
  on T18, however, failed the scan link from `u_port3` to `u_port4` in the functional mode at
  SS (-23.8 ps setup at its SI pin, +177.6 ps on T17), so T18 is not released and the rows were
  taken out of the flow again (`runs/top_backend.rst`, layout T18; `runs/release.rst`,
  section 6). The top builds T17 again, and its placement row is back under 'tool:'. W7's
  top run ended SIGNOFF FAIL: its functional-mode timing audit, 2 hours 20 minutes in W6, ran
  past the command's 180-minute time-out with other runs beside it, so `clocks`, `sdc`,
  `constrained` and `exceptions` gave no verdict (24 checks passed, `slack` open). The top's
  patience is now 4, a 240-minute time-out.

The release was not cut with `signoff run --release`, since two items are open at the top.

RTL freeze: the RTL is frozen at commit b015dcd (shared per-domain queues). No RTL change was
made after it: the gating of the queues' next-entry table was weighed against the static drop
and not done, since the per-instance power shows none of its flops near the worst drop
(`runs/top_backend.rst`, third pass). Later RTL changes need a reason from a report, a review or
a failing test.

The figures below come from run W6 on commit 50cc790 (layouts B9 and T17) and the own checks of
that run, unless the row names another run.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks; record written) | OPEN: 27 passed; placement and slack open as 'tool:' rows | W6 |
| Setup slack, SS, 5% OCV | >= 0 | +82.0 ps | -7.8 ps at 6 tx lane outputs from the ideal edge ('tool:' row); flat +411.1 ps on the lanes, +38.2 ps inside the top | W6 |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.4 ps | register paths +23.2 ps (FF and FF_shift, the shift corners reading the partition's shift-mode views); rx lane inputs -39.7 ps from the ideal edge ('tool:' row), flat +56.3 ps | W6 |
| Flat hold inside the partitions, shift, FF | >= 0 | | +19.5 ps (was -3.0 ps on T13) | W6 own checks |
| Egress throughput, workload run | >= 400 Gb/s | | 400.000 Gb/s | W6 |
| Egress throughput, burst run | >= 400 Gb/s | | 400.000 Gb/s, lowest of four phase sets, with one start-up slot per queue left out (raw 8,189 to 8,191 words in 8,192 slots) | W6 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 584.5 ps (shift, SS), partition and SRAM sinks included | W6 flat clock report |
| Link clock insertion from the partition pin | <= 350 ps | 328.5 ps (rx, shift, SS) | 332.6 ps in the flat report | W6 clock reports |
| Skew within a partition | <= 80 ps | 22.8 ps | | W6 clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 67.3 ps | W6 flat clock report |
| Hold buffers, share of cell area | < 8% / < 10% | 2.83% | 3.52% | W6 hold tables |
| SLVT share of cells | <= 32% | 0.3% | 7.3% | W6 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 58.2% | 51.7% of the spine | B9, T17 |
| Die area | <= 6,400 / 95,000 um2 | 5,884.1 um2 | 92,257 um2 | W6 |
| Channels between partitions | <= 12 um | | 6.0 um | W6 channels check |
| Static IR drop per rail | 0.5% / 2.5% | 0.33% | 2.26% VDD, 1.98% VSS (est.) | W6 |
| Power, typical corner | | 6.92 mW | 220.1 mW, the partitions included | W6 |
| Cells | 27,000 / 164,000 ceilings | 13,303 synthesized, 16,113 final | 81,941 synthesized (81,821 as the sign-off command counts them), 100,076 final | W6 |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.4% | W6 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 17/20 | W6 |

## Open items

What is closed:

- The partition `nr_port`: SIGNOFF PASS in both modes (runs W3 and W6, layout B9), with its shift-mode
  hold between its trees repaired against the top's spread of clock arrivals, so that the flat
  shift-mode hold inside the partitions meets (+19.5 ps at FF, from -3.0 ps).
- The top's static IR drop: 2.26% on VDD and 1.98% on VSS against its 2.5% share (3.36% and
  3.00% on T13 at 219.4 mW; 220.1 mW now). The split of the worst drop showed most of it in the
  spread from each bump's feed point over M9 and in the SRAMs' own grids; slotted M9 landing pads
  under the bumps and wider, denser SRAM straps took it down (`runs/top_backend.rst`).
- The top's scan outputs: an AND with scan_mode ahead of each holds it at 0 in the functional
  mode, as the RTL does; the functional-mode output delays on them are gone, and in the
  functional mode every output is constrained (`constrained` in W3 and W6).
- The command's timing audit of the top ends on this machine (about 2 hours 32 minutes in W3 and
  2 hours 20 minutes in W6 for the functional mode, where run D1 had predicted 5.4 hours), and
  `clocks`, `sdc`, `constrained` and `exceptions` pass; their 'tool:' rows are gone.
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
- The top's figures are recorded in `runs/signoff.csv`, with the partition's, by run W6.
- The top's port buffers, SRAM power grids, clock trunks, hold, SLVT, utilization, die-area and
  channel targets, and every own check of both levels.

What is open (each stands in `signoff/pending`):

- Lane budgets at the top counted from the ideal edge ('tool:'): -7.8 ps setup at 6 of 640
  transmit lane outputs, and -18.2 ps (SS) to -39.7 ps (FF) hold on the receive lane inputs. The
  top has no register on those clocks, so the command takes the port's ideal edge where the
  specification takes the mean arrival at the lane registers inside the partitions. Flat timing,
  which counts from that mean, passes: +411.1 ps setup on the transmit lanes, at least +56.3 ps
  hold on the receive lanes.
- The command's placement session stopped with `vector::_M_range_check` on T17, whose core has
  no row at the partition rows' heights; release 1.1's top (T17) keeps that miss. From the
  commit after be583fd the floorplan puts short rows with taps in the channels between
  partitions again, and on the new layout T19 the command's `placement` passes (4 of 4, run F16,
  `--only placement`), so its pending row is removed. T19 is not yet through a whole run.
- Release 1.1 is therefore not signed off at the top, and `signoff run --release` was not used.

Weaknesses found and not fixed:

- Up to release 1.1 the partition's functional-mode timing views carried no check on its scan
  inputs, so the top's functional-mode timing and repair did not see the scan links between
  partitions (+177.6 ps on T17 and -23.8 ps on T18 in flat timing, for the link from `u_port3`
  to `u_port4` across the die). From the commit after be583fd the partition times `scan_in`
  and `scan_out` in the functional mode with the core side's budgets (layout B10), its views
  carry the checks, and the top's flow repairs the links: +173.5 ps on that link in the top's
  own timing of T19, +173.6 ps in flat timing on the flow's extraction (run F16).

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
| `make signoff` | Rebuilds every level to GDS, stage by stage as its inputs' content changed, runs the sign-off command on both levels and the project's own checks. `make signoff SIGNOFF_FLAGS=--record` also writes both levels' figures to `runs/signoff.csv`, as run W6 did. |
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
not found. `make ir-split-elazig_nr`, which splits
the top's worst static drop by layer (outside CI), also needs Python's numpy and scipy.

Commits after 50cc790, the release's, change no flow, RTL or constraint file in the end: they
hold the continuous-integration script's package installation, the hold table's corner names
(8f267d9, above), the records and documents of W6 and W7, and the channel rows of 5a9de43 with
their removal in the next commit, which gives the top's flow files of 50cc790 back.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
