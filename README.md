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

Since then the RTL of the top has changed twice. From commit 18e74c4 each input port offers the
write arbiters a window of its head and next word. From commit 73e8bfe (with 830c692) each output
port takes its route entries into a slot buffer of `EG_SLOTS` = 6 slots, reads two domains at
once through two read lanes, and sends its slots in schedule order; each domain's read port is
granted by urgency, so that ports with a credit to spare, among them a port whose link is down or
has just come back, take turns (the specification, sections 8.2 and 8.3). With them all five
domain-limit runs of the bench, among them the three with upstream schedules
(`domain_limit_five`, `domain_limit_retrain`, `domain_limit_start`), pass at `FIFO_DEPTH` 16 and
24 with no underrun and no drop, and the test command runs them (`runs/mutants.rst`, runs Q5 and
Q6). The partition's RTL is unchanged. The slot buffers grow the top by about a quarter, so its
spine is 198.7 um tall (166.1 before) and its die 239.112 x 427.140 um (102,134 um2), within the
die-area goal of at most 107,000 um2. The repository builds layouts B10 (partition, unchanged)
and T23 (top).

That state is **not signed off** and is not a release. Run W13, `make signoff
SIGNOFF_FLAGS=--record` on commit 8513136 from a clean clone, ran from 19:56 to 23:42 UTC on
2026-12-24, rebuilt B10 and T23 byte for byte, and gave every check of both levels its verdict
(`runs/release.rst`, section 13):

- The partition `nr_port`: SIGNOFF PASS, 27 checks passed.
- The top: SIGNOFF FAIL, 27 checks passed, among them the timing audit (`clocks`, `sdc`,
  `constrained`, `exceptions`, about 2 hours 20 minutes side by side), `rtl`, `equiv`, `gatesim`,
  `bench`, `mutants`, `drc`, `lvs` and `electrical` (the slew of T21 is mended); `slack` is open
  only under its two 'tool:' lane rows; `ir` failed: 2.57% VDD drop in the middle of the spine
  against the top's 2.5% share. The configuration still fed the nine bump rows of the earlier
  die; with all ten rows of T23's die (commit cea064a, run W13b) the drop is 2.56%, so the miss
  is the layout's, and it stands in `signoff/pending` as a design miss.
- The own checks after it: 13 of 14 passed; the top's hold table failed at shift FF, where the
  sign-off report lists only receive lane ports, and passes on the same files with the bound of
  commit aeb5969.
- Two earlier whole runs on layout T22 (W12a, W12) were stopped: the top's `rtl` check ran out of
  memory on the slot buffer's modulo, which commit 830c692 replaces by a subtraction.

The figures below come from W13 (commit 8513136, layouts B10 and T23) and its own checks, unless
the row names another run. Release 1.2's figures (W9, T19) are in `runs/release.rst`, section 9.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks, whole run) | FAIL: 27 passed, `ir` failed (2.57% VDD), `slack` open as 'tool:' rows | W13 |
| Setup slack, SS, 5% OCV | >= 0 | +88.0 ps | -16.1 ps at 10 tx lane outputs from the ideal edge ('tool:' row), register paths +55.2 ps; flat +410.2 ps on the lanes, +80.2 ps inside the top | W13 |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.3 ps | register paths +21.6 ps (func, FF) and at least +9.2 ps (shift, FF); rx lane inputs -39.2 ps from the ideal edge ('tool:' row), flat +40.4 ps (shift, FF) | W13 |
| Scan links between partitions, func, SS | >= 0 | | +201.0 ps flat (partition to partition) | W13 own checks |
| Flat hold inside the partitions, shift, FF | >= 0 | | +19.3 ps | W13 own checks |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass | W13 |
| Egress throughput, workload run | >= 400 Gb/s | | 400.000 Gb/s | W13 |
| Egress throughput, burst run | >= 400 Gb/s | | 400.000 Gb/s, lowest of four phase sets, with one start-up slot per queue left out | W13 |
| Domain-limit runs, no underrun and no drop | 0 | | 0 at `FIFO_DEPTH` 16 and 24 in all five runs: `domain_limit_egress` and `domain_limit_ingress` four phase sets each, `domain_limit_five` 32, `domain_limit_retrain` and `domain_limit_start` 16 each | Q6 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 527.9 ps flat (shift, SS), partition and SRAM sinks included | W13 flat clock report |
| Link clock insertion from the partition pin | <= 350 ps | 329.7 ps (rx, shift, SS) | 334.1 ps in the flat report | W13 clock reports |
| Skew within a partition | <= 80 ps | 23.4 ps | | W13 clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 95.3 ps | W13 flat clock report |
| Hold buffers, share of cell area | < 8% / < 10% | 2.71% | 1.62% | W13 hold tables |
| SLVT share of cells | <= 32% | 0.3% | 14.0% | W13 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 58.1% | 51.9% of the spine | B10, T23 |
| Die area | <= 6,400 / 107,000 um2 | 5,884.1 um2 | 102,134 um2 | W13, T23 |
| Channels between partitions | <= 12 um | | 6.0 um | W13 channels check |
| Static IR drop per rail | 0.5% / 2.5% | 0.32% | 2.57% VDD (fail), 2.29% VSS; 2.56% VDD with all ten bump rows | W10, W13, W13b |
| Power, typical corner | | 6.89 mW | 234.2 mW, the partitions included | W10, W13 |
| Cells | 27,000 / 164,000 ceilings | 13,303 synthesized, 16,021 final | 115,293 synthesized, 140,035 final | W13, T23 |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.3% | W13 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 16/20 (+1 proved equivalent) | W13 |

The egress figures count data words on the eight transmit links. The workload run measures
4,096 tx_clk cycles from 1.2 us after the egress starts, with rotated tables of 8 enabled slots
each, where 400 Gb/s is 8 data words per tx_clk cycle; it fails on any underrun idle in that
window. Where a table has disabled entries, as in the domain-limit runs, full rate means no
underrun idle (the specification, section 9.1), and those runs report their data rate
(`domain_limit_egress` 292.2 and `domain_limit_ingress` 307.9 Gb/s in run Q6) beside their counts
of underruns and drops.

## Open items

What is closed:

- Full rate at the domain limit of the route-table rules, with the bench's rotated traffic and
  with upstream schedules: the ingress windows (commit 18e74c4) and the egress slot buffers with
  their urgency grant (73e8bfe, 830c692) carry all five domain-limit runs with no underrun and no
  drop at `FIFO_DEPTH` 16 and 24 (runs Q4 to Q6), from empty queues, from prefilled queues, and
  while link 1 is held in reset at the limit and after it relocks. The test command runs them at
  both depths; the sign-off bench takes at most 12 runs, so they run in the project's bench.
- The line-to-line latency window and the domain-limit data-word allowance of the bench are
  derived from the slot buffer (commit 553adad); the 8 core cycles from `ig_` to `eg_` hold.
- The top's slew: the ECO stage repairs slew 5% under the limit, and `electrical` passes on T23
  (W13); the slew row of the pending file is gone.
- The top's core_clk insertion cap on the taller spine: the clock trunks are kept from later
  repairs, estimated on M7 where they route, and the top's flops padded to the partitions' sinks:
  527.9 ps flat (shift, SS) on T23 (W13).
- The partition's sign-off holds its core-side ports, and its scan ports in the functional mode,
  to the 565 ps outside that its constraints give (`input_ns` and `output_ns` 0.565), and the
  partition passes with them (W10 to W13, +88.0 ps setup).
- The partition `nr_port`: SIGNOFF PASS in both modes (W3 and W6 on B9, W8 to W13 on B10).
- The scan links between partitions in the functional mode, timed from the partition's
  functional views (B10) and repaired by the top's flow: +201.0 ps flat on T23 (W13).
- The command's placement check on the top, with short rows and taps in the channels between
  partitions (T19 to T23).
- The top's scan outputs held at 0 by an AND with scan_mode in the functional mode, and every
  scan output timed in shift mode through the partition's shift-mode views.
- Partition mutant 27 (transmit FIFO ready compare), killed by the unit test
  `tb_tx_fifo_restart` under the four-state synchronizer model; the command's mutant check still
  lists it among its survivors while the bar is met. The top's control survivor in the slot
  buffer (its data flag cleared at the write position in every cycle) fails the egress unit test
  (queue case `egress.data_cleared_untaken`).
- The burst run measures four link-phase sets (one fixed, three seeded) and reports the lowest.
- Flat timing and the top's hold table compare layouts (instances, masters, places, orientations,
  nets), and fail on a copy with one cell moved.
- The top's port buffers, SRAM power grids, clock trunks, hold, SLVT, utilization, die-area and
  channel targets.

What is open:

- The top's static IR drop on T23: 2.57% on VDD in W13 (2.56% in W13b with all ten bump rows)
  against the top's 2.5% share, in the middle of the spine (93.2, 215.2 um); 2.29% on VSS.
  T21 had 2.20% on the same grid; the slot buffers add power (234.2 against 222.8 mW) on a
  taller spine. The mend is a denser grid or more straps over the middle of the spine, then a
  new layout and a whole sign-off run; the pending row says so.
- The own checks' hold table of the top failed at the end of W13 with the script of its commit;
  the bound of commit aeb5969 passes on the same files, and no whole run has used it yet.
- Lane budgets at the top counted from the ideal edge ('tool:' rows in `signoff/pending`, tried
  again in W12 and W13 with version 1.6d): -16.1 ps setup at 10 of 640 transmit lane outputs on
  T23 (-10.2 ps at 8 on T21), and -19.5 ps (SS) to -39.2 ps (FF) hold on the receive lane inputs.
  The top has no register on those clocks, so the command takes the port's ideal edge where the
  specification takes the mean arrival at the lane registers inside the partitions. Flat timing,
  which counts from that mean, passes: +410.2 ps setup on the transmit lanes, at least +101.5 ps
  (functional) and +40.4 ps (shift) hold on the receive lanes at FF (W13).
- The top is therefore not signed off, and `signoff run --release` was not used.

Weaknesses found and not fixed:

- The cycle model has the earlier egress (slots in order, most-credits grant), not the slot
  buffer, and a shorter transmit credit loop than the RTL, so its margins at the domain limit are
  not the RTL's; the testbench runs carry the evidence there.
- The urgency grant bounds no wait: a port waits while other requesters rank higher or win the
  tie (37 cycles at most in the egress unit test).
- An idle for an empty queue is decided up to `EG_SLOTS` - 1 slots before it is sent, so a word
  that arrives meanwhile waits for its queue's next slot, and the line-to-line latency of an idle
  relay grows by about `EG_SLOTS` - 1 slots (47.4 to 49.2 ns, from 40.7 to 42.5 ns).
- The top's core_clk skew across the hierarchy is 95.3 ps against 100 ps on T23 (80.1 ps on
  T21): the SRAM clock pins and the earliest top flops lie about 95 ps before the latest
  partition sinks. The top-to-partition paths keep +55.7 ps of flat setup at SS.
- The top's `rtl` check needs the whole machine's memory when an RTL operator maps to a large
  gate array before optimization: with a 32-bit modulo per slot position it was killed at about
  26 GB (W12a, W12), with other runs beside it or not.
- The transmit lanes' 'tool:' figure moves with the floorplan: -5.8 ps on T19, -25.7 ps on T20,
  -10.2 ps on T21, -16.1 ps on T23, whose spine is 32.6 um taller than T21's.
- The top's functional-mode timing audit grew from 2 hours 20 minutes on T17 (W6) to more than
  4 hours on T18 (W7, beside other runs) and T19 (W8; 4 hours 15 minutes in W9), and 3 hours 1
  minute on T20 in a run of its own (W10). Probe D2 puts the time in its searches from input ports
  (a whole arrival update of the graph each). On T23 (W13) both sessions took about 2 hours 20
  minutes side by side; why the time moves this much between runs was not found.
- The burst run leaves each queue's one start-up slot out of its measured slots: a queue that
  drains to empty between bursts can miss one slot when the first word of a burst loses its
  domain's write grant, with no word waiting for that slot. The raw rate of the sets is about
  399.85 Gb/s and up.
- The router's grid model, which the IR split uses, reads 19.1 and 16.6 mV where the sign-off run
  reads 15.9 and 13.9 mV (T21), so the split's shares are the model's, not the sign-off run's.
- The first clean build of the top (commit 6dd729c) differed from run T16 built on the same flow
  files (100,073 against 101,218 cells); T16's database was lost, so the cause is not known.
- The route stage leaves max-slew misses at delay cells towards SRAM write pins to the ECO
  stage, whose repair now aims 5% under the limit; the margin rests on the gap of 1.3% seen
  between the flow's extraction and sign-off's on T21.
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
- The shared queues cost 41,416 cells at synthesis against about 25,000 planned, and the slot
  buffers raise the top from 90,366 to 115,293 synthesized cells.
- The top's hold table reads at most five paths per shift-mode corner from the sign-off report;
  at FF all five are receive lane ports (8.4 to 9.2 ps from the ideal edge), so the register paths
  there are bounded (at least 9.2 ps), not measured.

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
| `make bench-limit` | Runs the three domain-limit runs with upstream schedules alone at `FIFO_DEPTH` 24 and 16 (the test command runs them within the bench). |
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
bench's build grew with the new runs (bench 776 s, bench-depth16 701 s). A trial of 8513136,
whose test command runs the three runs at both depths, limited to 6 cores beside run W13 (empty
HOME, bare PATH), passed 22 of 22 in 74 minutes 16 seconds (bench 868 s and bench-depth16 782 s,
now chains of their own, formal-ingress 1,091 s, signoff-top 758 s); no trial on an idle machine
was made of it, so the 20 minutes aimed at are not shown to hold. Commit aeb5969 adds one case to
the own checks' self-test, which that trial did not run. Earlier
trials, of the tests before
commit 18e74c4, passed 21 of 21 checks in 10 to 21 minutes on this machine (the latest, of
221fb27 on an idle machine, in 18 minutes 14 seconds). `make ir-split-elazig_nr`, which splits
the top's worst static drop by layer (outside CI), also needs Python's numpy and scipy.

RTL freeze: the RTL was frozen at commit b015dcd (shared per-domain queues) up to release 1.2.
Commit 18e74c4 changes the top's ingress and read grants, because the two domain-limit runs
failed (`runs/mutants.rst`, run Q3). Commits 73e8bfe and 830c692 change the top's egress ports
and read grants, because the three runs with upstream schedules failed (run Q5). The partition's
RTL is unchanged. No ECO scripts or patches are kept for an earlier layout: the flow's ECO stage
runs on every build, T23 included.

Commits after ddef4d6, release 1.2's: the probe script of run D2 and the records of W9; the
receive-path, register-port and counter rules in the documents (0cd57ef); the partition's
core-side port budgets in its sign-off configuration (e8c2f79); the domain-limit runs
(97f7b5f); the ingress windows and credit-first read grants with their tests, proofs, model and
documents (18e74c4), whose layout T20 run W10 checked; the records of W10 and the top's earlier
clock-tree pads (aa72aa6), whose layout T21 run W11 checked; then the queue cases of the moved
arbiter lines, the records of W11 and the documents' layout figures; the interface's row on
words offered in different cycles (86741a7); the runs with upstream schedules (bb48d49) and
their record Q5; the rule of section 9.1 on each queue's share of slots (d03d359); the top's
die-area goal of 107,000 um2 (a15b38f); the slot buffers (73e8bfe) and the bench's windows with
the three runs in the test command (553adad); the flow of the taller top (e1c393c, layout T22);
the queue case of the slot buffer's survivor (8c8b5a7); the position sum without a modulo
(830c692) and the slew row out of the pending file (b5df204), with the picture of T23 (8513136),
the commit of run W13; the hold table's bound (aeb5969); the records and documents; the bump
rows of the IR analysis and the pending IR row (cea064a); then the records of W13's end. The
layout figures above come from T23 (commit 8513136); no later commit changes the RTL or the
flow.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
