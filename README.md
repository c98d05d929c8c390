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
`make signoff` from a clean checkout in which every check of both levels gave its verdict, the
partition signed off and the top open only on its two 'tool:' lane rows (`runs/release.rst`,
section 9). It does not carry full rate at the domain limit of the route-table rules.

Since then the RTL of the top has changed. From commit 18e74c4 each input port offers the write
arbiters a window of its head and next word, and each domain's read port is granted to the
requesting port with the most egress credits. With them the testbench runs `domain_limit_egress`
and `domain_limit_ingress`, two sets of tables at the domain limit of the specification, section
9.2, run at full rate at `FIFO_DEPTH` 16 and 24; both fail on the earlier RTL (`runs/mutants.rst`,
runs Q3 and Q4). Commit aa72aa6 pads the top's flops 12 ps earlier in the clock-tree stage. The
repository now builds layouts B10 (partition, unchanged) and T21 (top).

Full rate at the domain limit is **not met** for every table within the rules. Three bench runs
added at commit bb48d49, whose links send the schedules of upstream tables, fail on this RTL
(`make bench-limit`, run Q5 in `runs/mutants.rst`): five domains near the limit underrun and drop
at both depths, a port retrained at the limit makes other ports underrun, and the egress start
underruns at `FIFO_DEPTH` 16. Continuous integration does not run them while they fail.

That state has had no whole `make signoff` run yet, so it is **not signed off** and is not a
release. Its checks ran in partial runs from clean checkouts (`runs/release.rst`, sections 10
and 11):

- The partition `nr_port`: SIGNOFF PASS in its whole run within W10 (commit 18e74c4, layout
  B10), 27 checks passed, with its core-side port budgets at the 565 ps that its constraints
  give; no input of the partition has changed since.
- The top on T21 (run W11, commit aa72aa6): every check but the timing audit. 21 checks passed
  in the main run, `slack` is open only under its two 'tool:' lane rows, and
  `electrical` failed on 3 pins 1.3 to 4.3 ps over the 320 ps slew limit at SS, now a pending
  row. `drc` passed in a run of its own (192 of the die's 960 windows), and the partition's own
  run of W11 gave SIGNOFF PASS again (28 checks, `record` compared with W10's figures), after
  which `power`, `ir` and `levels` passed in a run of their own that counted the partitions'
  own power.
- The top's timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) has no verdict on the
  new RTL: in its run on T20 (W10) the functional-mode session ran from 03:34 to 06:35 UTC
  (3 hours 1 minute), and the run was stopped at 06:48, 13 minutes into the shift-mode session,
  since it could not end in the time left; on T19 the two took 4 hours 15 minutes side by
  side (W9).
- The project's own checks on B10 and T21 (W11): all 14 passed. On T20 (W10) the top's core_clk
  insertion was 603.3 ps in shift mode against the 595 ps cap, which T21's earlier pads mend.

The figures below come from W11 on commit aa72aa6 (layouts B10 and T21) and its own checks,
unless the row names another run. Release 1.2's figures (W9, T19) are in `runs/release.rst`,
section 9.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks, whole run) | no whole run; W11 without the audit: 21 passed in the main run, `electrical` failed (3 pins of slew), `slack` open as 'tool:' rows; `drc`, `power`, `ir` and `levels` passed in runs of their own | W10, W11 |
| Setup slack, SS, 5% OCV | >= 0 | +88.0 ps | -10.2 ps at 8 tx lane outputs from the ideal edge ('tool:' row), register paths +48.2 ps; flat +412.2 ps on the lanes, +45.2 ps inside the top | W10, W11 |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.3 ps | register paths +22.9 ps (FF, flat); rx lane inputs -39.2 ps from the ideal edge ('tool:' row), flat +48.8 ps (shift, FF) | W11 |
| Scan links between partitions, func, SS | >= 0 | | +239.5 ps flat (partition to partition) | W11 own checks |
| Flat hold inside the partitions, shift, FF | >= 0 | | +17.3 ps | W11 own checks |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | 3 pins over 320 ps slew at SS, up to 324.3 ps (pending row) | W10, W11 |
| Egress throughput, workload run | >= 400 Gb/s | | 400.000 Gb/s | W11 |
| Egress throughput, burst run | >= 400 Gb/s | | 400.000 Gb/s, lowest of four phase sets, with one start-up slot per queue left out | W11 |
| Domain-limit runs, no underrun and no drop | 0 | | 0 at `FIFO_DEPTH` 16 and 24 in `domain_limit_egress` and `domain_limit_ingress`, four phase sets each | Q4 |
| Domain-limit runs with upstream schedules, no underrun and no drop | 0 | | fail: up to 5,675 underrun idles and 4,158 ingress drops in one set of `domain_limit_five`; `domain_limit_retrain` fails 1 of 16 sets at 24 and 16 of 16 at 16; `domain_limit_start` fails 4 of 16 at 16 | Q5 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 583.4 ps flat (shift, SS), partition and SRAM sinks included | W11 flat clock report |
| Link clock insertion from the partition pin | <= 350 ps | 330 ps (rx, shift, SS) | 334.3 ps in the flat report | W10, W11 clock reports |
| Skew within a partition | <= 80 ps | 23 ps | | W10 clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 80.1 ps | W11 flat clock report |
| Hold buffers, share of cell area | < 8% / < 10% | 2.71% | 2.69% | W10, W11 hold tables |
| SLVT share of cells | <= 32% | 0.3% | 11.7% | W11 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 58.1% | 52.5% of the spine | B10, T21 |
| Die area | <= 6,400 / 95,000 um2 | 5,884.1 um2 | 94,322 um2 | W10, W11 |
| Channels between partitions | <= 12 um | | 6.0 um | W11 channels check |
| Static IR drop per rail | 0.5% / 2.5% | 0.32% | 2.20% VDD, 2.06% VSS (est.) | W10, W11 |
| Power, typical corner | | 6.89 mW | 222.8 mW, the partitions included | W10, W11 |
| Cells | 27,000 / 164,000 ceilings | 13,303 synthesized, 16,021 final | 90,366 synthesized, 114,434 final | W10, W11 |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.5% | W10, W11 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 17/20 | W10, W11 |

The egress figures count data words on the eight transmit links. The workload run measures
4,096 tx_clk cycles from 1.2 us after the egress starts, with rotated tables of 8 enabled slots
each, where 400 Gb/s is 8 data words per tx_clk cycle; it fails on any underrun idle in that
window. Where a table has disabled entries, as in the domain-limit runs, full rate means no
underrun idle (the specification, section 9.1), and those runs report their data rate (292.2 and
308.0 Gb/s) beside their counts of underruns and drops.

## Open items

What is closed:

- Full rate for the tables of `domain_limit_egress` and `domain_limit_ingress`: the ingress
  windows and the credit-first read grants (commit 18e74c4) carry both sets with the bench's
  earlier traffic, with no underrun and no drop at `FIFO_DEPTH` 16 and 24 in four phase sets each
  (runs Q3 and Q4). The two runs stay in the project's bench, since the sign-off bench takes at
  most 12 runs; continuous integration runs them at both depths.
- The partition's sign-off holds its core-side ports, and its scan ports in the functional mode,
  to the 565 ps outside that its constraints give (`input_ns` and `output_ns` 0.565), and the
  partition passes with them (W10, +88.0 ps setup).
- The partition `nr_port`: SIGNOFF PASS in both modes (W3 and W6 on B9, W8 to W11 on B10).
- The scan links between partitions in the functional mode, timed from the partition's
  functional views (B10) and repaired by the top's flow: +239.5 ps flat on T21 (W11).
- The command's placement check on the top, with short rows and taps in the channels between
  partitions (T19 to T21).
- The top's static IR drop within its 2.5% share: 2.20% on VDD and 2.06% on VSS on T21 (W11).
- The top's scan outputs held at 0 by an AND with scan_mode in the functional mode, and every
  scan output timed in shift mode through the partition's shift-mode views.
- Partition mutant 27 (transmit FIFO ready compare), killed by the unit test
  `tb_tx_fifo_restart` under the four-state synchronizer model; the command's mutant check still
  lists it among its survivors while the bar is met.
- The burst run measures four link-phase sets (one fixed, three seeded) and reports the lowest.
- Flat timing and the top's hold table compare layouts (instances, masters, places, orientations,
  nets), and fail on a copy with one cell moved.
- The top's core_clk insertion cap: 603.3 ps in shift mode on T20, 583.4 ps flat on T21, whose flops
  are padded 12 ps earlier (`runs/own_checks.rst`, sections 10 and 11).
- The top's port buffers, SRAM power grids, clock trunks, hold, SLVT, utilization, die-area and
  channel targets.

What is open:

- Full rate at the domain limit with upstream schedules (the specification, section 9.1).
  `domain_limit_five`, `domain_limit_retrain` and `domain_limit_start` fail on the present RTL
  (run Q5 in `runs/mutants.rst`). The egress needs a mend in the RTL, a new layout of the top and
  sign-off of both levels.
- A whole `make signoff` of the current commit. Its checks have run in partial runs (W10 on T20,
  W11 on T21). The top's timing audit (`clocks`, `sdc`, `constrained`, `exceptions`) has no
  verdict on T20 or T21: on T19 it took 4 hours 15 minutes (W9); on T20 its functional-mode
  session alone took 3 hours 1 minute, its shift-mode session started only after it, and the run
  was stopped. `levels` passed at the top in W11.
- Lane budgets at the top counted from the ideal edge ('tool:' rows in `signoff/pending`):
  -10.2 ps setup at 8 of 640 transmit lane outputs on T21 (-25.7 ps at 103 on T20), and
  -19.3 ps (SS) to -39.2 ps (FF) hold on the receive lane inputs (W10 and W11). The top has no
  register on those clocks, so the command takes the port's ideal edge where the specification
  takes the mean arrival at the lane registers inside the partitions. Flat timing, which counts
  from that mean, passes: +412.2 ps setup on the transmit lanes, at least +101.6 ps (functional)
  and +48.8 ps (shift) hold on the receive lanes at FF (W11).
- Slew at 3 pins of T21 over the 320 ps limit at SS, up to 324.3 ps (`electrical`, pending row):
  the ECO stage mends slew to the limit by the flow's own extraction, which leaves no margin for
  the sign-off extraction. A slew margin in that repair needs a new layout and sign-off run.
- The top is therefore not signed off, and `signoff run --release` was not used.

Weaknesses found and not fixed:

- Full rate at the domain limit fails with upstream schedules (open items). The cycle model's
  transmit credit loop is shorter than the RTL's, so its margins there are not the RTL's.
- The credit-first read grant bounds no wait: a port with fewer credits waits while other
  requesters hold more (85 cycles at most in the egress unit test), which its transmit FIFO
  covers because it is the port furthest ahead.
- The transmit lanes' 'tool:' figure moves with the floorplan: -5.8 ps on T19, -25.7 ps on T20,
  whose spine is 8.4 um taller for the windows' cells, and -10.2 ps on T21.
- The top's functional-mode timing audit grew from 2 hours 20 minutes on T17 (W6) to more than
  4 hours on T18 (W7, beside other runs) and T19 (W8; 4 hours 15 minutes in W9). Probe D2 puts
  the time in its 1,376 searches from input ports (about 7 s each, a whole arrival update of the
  graph); why a search took less on T17 was not found. On T20 the functional-mode session took
  3 hours 1 minute in a run of its own (W10), where the command started the shift-mode session
  only after it, so a partial audit run takes longer than the two sessions side by side in a
  whole run. A larger top, or more input ports, would need a higher patience again.
- The burst run leaves each queue's one start-up slot out of its measured slots: a queue that
  drains to empty between bursts can miss one slot when the first word of a burst loses its
  domain's write grant, with no word waiting for that slot. The raw rate of the sets is about
  399.85 Gb/s and up.
- The router's grid model, which the IR split uses, reads 19.1 and 16.6 mV where the sign-off run
  reads 15.9 and 13.9 mV, so the split's shares are the model's, not the sign-off run's.
- The first clean build of the top (commit 6dd729c) differed from run T16 built on the same flow
  files (100,073 against 101,218 cells); T16's database was lost, so the cause is not known.
- The route stage leaves max-slew misses at delay cells towards SRAM write pins to the ECO
  stage, whose repair meets the limit only by the flow's extraction (3 pins over in sign-off on
  T21).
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
| `make test` | The test command: models, unit tests, the queue and mutant cases, the project's bench with its ownership check (also built at `FIFO_DEPTH` 16 for the workload and domain-limit runs), formal proofs, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with its equivalence proof and floorplan check, the checks' self-tests, and the early constraint checks. It ends with a passed and failed count. |
| `make` | Builds the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, the partition's also in shift mode, netlist, SPEF under each corner's name, SDC of both modes) with a manifest of checksums and source runs. |
| `make signoff` | Rebuilds every level to GDS, stage by stage as its inputs' content changed, runs the sign-off command on both levels and the project's own checks. `make signoff SIGNOFF_FLAGS=--record` also writes both levels' figures to `runs/signoff.csv`, as runs W6 and W9 did. |
| `make own-checks` | The project's own checks: clock reports, flat timing, hold tables, SLVT share, channels, legal placement of the top, scan shift and the four-state simulation. |
| `make bench-limit` | Runs the three domain-limit runs with upstream schedules at `FIFO_DEPTH` 24 and 16 (outside CI while they fail on the present RTL). |
| `make model` | Runs the Murphi models and the cycle model (outside CI; needs the `rumur` package). |

`build/` is a scratch folder and is never committed. Continuous integration runs `.ci/run`, which
installs what it uses and calls `make test`. A clean-clone trial of 18e74c4, limited to 9 cores
beside the sign-off runs of W10, passed 21 of 22 checks in 38 minutes: the queue cases failed
on two ingress cases that no longer changed the RTL, mended in 8da59b6. A trial of 3aa4f0f, the
last commit that changes a test, limited to 8 cores beside W11's last runs and W10's timing
audit, passed 22 of 22 in 56 minutes 19 seconds (formal-ingress 1,186 s at 5 threads, bench 507
s, bench-depth16 441 s). A trial of c4d86d7 (the same tests) on an otherwise idle machine with
all 15 cores, an empty HOME and a bare PATH passed 22 of 22 in 28 minutes 42 seconds, package
installation included, over the 20 minutes aimed at: the chain of bench (462 s) and
bench-depth16 ends last, behind formal-ingress (1,107 s) and signoff-top (677 s). A trial of
bb48d49, which adds the three runs with upstream schedules to the bench (outside the test
command), limited to 12 cores beside other runs, passed 22 of 22 in 45 minutes 7 seconds: the
bench's build grew with the new runs (bench 776 s, bench-depth16 701 s). Earlier
trials, of the tests before
commit 18e74c4, passed 21 of 21 checks in 10 to 21 minutes on this machine (the latest, of
221fb27 on an idle machine, in 18 minutes 14 seconds). `make ir-split-elazig_nr`, which splits
the top's worst static drop by layer (outside CI), also needs Python's numpy and scipy.

RTL freeze: the RTL was frozen at commit b015dcd (shared per-domain queues) up to release 1.2.
Commit 18e74c4 changes the top's ingress and read grants, because the two domain-limit runs
failed (`runs/mutants.rst`, run Q3); the partition's RTL is unchanged. No ECO scripts or patches
are kept for an earlier layout: the flow's ECO stage runs on every build.

Commits after ddef4d6, release 1.2's: the probe script of run D2 and the records of W9; the
receive-path, register-port and counter rules in the documents (0cd57ef); the partition's
core-side port budgets in its sign-off configuration (e8c2f79); the domain-limit runs
(97f7b5f); the ingress windows and credit-first read grants with their tests, proofs, model and
documents (18e74c4), whose layout T20 run W10 checked; the records of W10 and the top's earlier
clock-tree pads (aa72aa6), whose layout T21 run W11 checked; then the queue cases of the moved
arbiter lines, the records of W11 and the documents' layout figures; the interface's row on
words offered in different cycles (86741a7); the runs with upstream schedules (bb48d49) and
their record Q5. The layout figures above come from T21 (commit aa72aa6); no later commit
changes the RTL or the flow.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
