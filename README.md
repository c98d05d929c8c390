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

Since then the RTL has changed four times. From commit 18e74c4 each input port offers the write
arbiters a window of its head and next word. From commit 73e8bfe (with 830c692) each output port
takes its route entries into a slot buffer of `EG_SLOTS` = 6 slots, reads two domains at once
through two read lanes, and sends its slots in schedule order, with each domain's read port
granted by urgency. From commit 3e14f65 the write grant ranks equal timestamps by the wait in the
top's input buffers (an 8-bit arrival tag on each word), so a link that carries more than an
equal share of a domain while slow user clocks hold its timestamp still is no longer held to one
grant per round. From commit ca4d4b7 the partition reports its transmit side's alive level on a
new pin, `eg_alive`, and the read grant ranks a port whose link is in reset below every live
port (the specification, sections 6.2, 8.2 and 8.3). The bench's seven domain-limit runs, among
them `domain_limit_slow_clocks` (user clocks of 100 to 250 ns) and `domain_limit_collision` (a
retrain at the read grant), pass at `FIFO_DEPTH` 16 and 24 with no underrun and no drop on the
sets of the test command, which runs them (`runs/mutants.rst`, run Q7). Of 84 further drawn sets
of the slow-clock run at depth 16, one drops two words (open items below). The repository builds layouts B11
(partition, 54.648 x 107.190 um) and T25 (top, die 239.004 x 434.430 um, 103,831 um2, within the
die-area goal of at most 107,000 um2). The top's floorplan keeps the integration's sixth bump
column, and its spine grid has M5 and M7 straps every 2.7 um, which brought the static drop
under the top's 2.5% share (`runs/top_backend.rst`, layouts T24a to T25).

That state is **not signed off** and is not a release. Run W14 (`make signoff` on 6786598) was
stopped after its first checks: the bench's `contention` run still asked for strict round robin
among equal timestamps, which the wait order does not keep, and failed at both levels. Run W15,
`make signoff SIGNOFF_FLAGS=--record` on commit 53d0de1 from a clean clone, started at 02:16 UTC
on 2026-12-26 and rebuilt B11 and T25 byte for byte (`runs/release.rst`, section 14):

- The partition `nr_port`: SIGNOFF PASS, 27 checks passed, with the new `eg_alive` pin.
- The top: `SIGNOFF FAIL elazig_nr (not signed off): 28 passed; failed: slack`. Every other
  check passed, among them `bench`, `coverage`, `equiv`, `rtl`, `gatesim`, `lvs`, `drc`,
  `electrical`, `mutants`, `routing` and the timing audit (`clocks`, `sdc`, `constrained`,
  `exceptions`, which ended 4 hours 38 minutes into the top's run). `ir` passes with 2.01% on
  VDD and 2.13% on VSS against 2.5%. `slack` fails: besides the two 'tool:' lane
  rows, whose ideal-edge figures grew with B11's longer lane paths, shift-mode hold at FF misses by
  25.4 ps on the receive lane inputs (the same ideal-edge count) and by 10.0 ps on one path from
  `scan_in[3]` into partition 0's receive chain, a design miss that the flow's hold repair leaves
  out with the other port paths. Both stand in `signoff/pending`.
- The own checks on W15's exports (run from a second clone while the top's timing audit ran, as
  `make -k own-checks`; `make signoff`'s own run of them had not ended when this was written): 13 of 14
  passed; the top's hold table failed at shift FF, as the open items say.

The figures below come from W15 (commit 53d0de1, layouts B11 and T25) and its own checks, unless
the row names another run. Release 1.2's figures (W9, T19) are in `runs/release.rst`, section 9.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS (27 checks, whole run) | FAIL: 28 passed, `slack` failed (the 'tool:' lane rows and the shift-mode hold item) | W15 |
| Setup slack, SS, 5% OCV | >= 0 | +79.7 ps | -79.1 ps at the 640 tx lane outputs from the ideal edge ('tool:' row); flat +352.7 ps on the lanes, +41.0 ps inside the top | W15 |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.0 ps | rx lane inputs -88.9 ps (SS) from the ideal edge ('tool:' row), flat at least +66.9 ps (func, FF) and +5.8 ps (shift, FF); shift FF -10.0 ps at `scan_in[3]` to `u_port0/scan_in[2]` (design miss, flat +22.0 ps) | W15 |
| Slew, capacitance, fanout | Liberty and SDC limits | pass | pass | W15 |
| Egress throughput, workload and burst runs | >= 400 Gb/s | | 400.000 Gb/s | W15 |
| Domain-limit runs, no underrun and no drop | 0 | | 0 at `FIFO_DEPTH` 16 and 24 in all seven runs of the test command; 1 of 84 drawn slow-clock sets drops 2 words at depth 16 | Q7 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 542.9 ps flat (shift, SS), partition and SRAM sinks included | W15 flat clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 94.1 ps | W15 flat clock report |
| Static IR drop per rail | 0.5% / 2.5% | 0.30% VDD, 0.32% VSS | 2.01% VDD, 2.13% VSS (14.1 and 14.9 mV at `core_clk_centre36792`, 123.1, 215.7 um) | W15 |
| Hold buffers, share of cell area | < 8% / < 10% | pass | 1.86% (the table fails at shift FF, where the sign-off report lists only lane ports) | W15 hold tables |
| SLVT share of cells | <= 32% | 0.3% | 11.7% | W15 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 57.8% | 51.7% of the spine | B11, T25 |
| Die area | <= 6,400 / 107,000 um2 | 5,857.7 um2 | 103,831 um2 | W15, T25 |
| Power, typical corner | | 6.868 mW | 235.4 mW, the partitions included | W15 |
| Cells | 27,000 / 164,000 ceilings | 13,100 synthesized, 15,595 final | 120,884 synthesized, 148,049 final | W15, T25 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 27/30, 15/20 (+1 proved equivalent), 90% and 75%; the three survivors in the new write-grant logic now fail the ingress unit test | W15 |
| Link clock insertion from the partition pin | <= 350 ps | 331 ps (rx, shift, SS) | 338 ps in the flat report | W15 clock reports |
| Skew within a partition | <= 80 ps | 26 ps | | W15 clock report |
| Channels between partitions | <= 12 um | | 6.07 to 6.12 um | W15 channels check |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.3% | W15 |

The egress figures count data words on the eight transmit links. The workload run measures
4,096 tx_clk cycles from 1.2 us after the egress starts, with rotated tables of 8 enabled slots
each, where 400 Gb/s is 8 data words per tx_clk cycle; it fails on any underrun idle in that
window. Where a table has disabled entries, as in the domain-limit runs, full rate means no
underrun idle (the specification, section 9.1), and those runs report their counts of underruns
and drops.

## Open items

What is closed:

- Full rate at the domain limit of the route-table rules on the sets of the test command: the
  ingress windows (18e74c4), the slot buffers with their urgency grant (73e8bfe, 830c692), the
  wait order of equal timestamps (3e14f65) and the read rank of a port whose link is in reset
  (ca4d4b7) carry all seven domain-limit runs with no underrun and no drop at `FIFO_DEPTH` 16 and
  24 (runs Q4 to Q7): from empty queues, from prefilled queues, with user clocks of 100 to 250
  ns, while link 1 or link 4 is held in reset at the limit and after it relocks. On the RTL of
  4bc7196 `domain_limit_slow_clocks` fails at both depths and `domain_limit_collision` at 16.
- The top's static IR drop: the sixth bump column kept by the floorplan and M5 and M7 straps every
  2.7 um in the spine bring it from 2.56% (T24a, run F19) to 2.20% on VDD (T24b, run F20); the
  pending IR row is gone, and W15's `ir` check on T25 passes (2.01% on VDD and 2.13% on VSS).
- The flat core_clk skew across the hierarchy on the new layout: 90.8 ps on T25 (105.7 ps on T24,
  whose SRAM clock taps came a branch level early).
- The line-to-line latency window and the domain-limit data-word allowance of the bench are
  derived from the slot buffer (553adad); the 8 core cycles from `ig_` to `eg_` hold.
- The top's slew, its core_clk insertion cap on the taller spine, the partition's core-side and
  scan port budgets, the scan links between partitions, the command's placement check on the
  top, the scan outputs held at 0 outside test, partition mutant 27 and the slot buffer's control
  survivor (each killed by a unit test), the burst run's four phase sets, and the top's port
  buffers, SRAM grids, clock trunks, hold, SLVT, utilization, die-area and channel targets.

What is open:

- Full rate with drawn sets: `make bench-limit-drawn` runs drawn sets of
  `domain_limit_slow_clocks` and `domain_limit_collision` at the two depths (outside continuous
  integration). Of those run (84 slow-clock sets at depth 16 and 42 at 24, 120 collision sets at
  16 and 60 at 24; the target's other sets were not run), set 38 from first seed 2000 at
  `FIFO_DEPTH` 16 drops two words at port 1's receive FIFO, and every other set ran clean. Port 1's words are granted within 2 to 8 cycles of
  entering the top there, and the port offers 0.728 words per core cycle against about 0.730 from
  its link, so the limit is the partition-to-top credit loop of `IG_DEPTH` = 6 credits with
  those waits, not the order of the write grant. A trial copy with `IG_DEPTH` = 8 ran the same 42
  sets clean (bench only; not laid out or signed off); the repository keeps `IG_DEPTH` = 6.
- Lane budgets at the top counted from the ideal edge ('tool:' rows in `signoff/pending`, tried
  again in W15 with version 1.6d): -79.1 ps setup at all 640 transmit lane outputs, and -88.9 ps
  (SS), -77.6 ps (TT) and -73.1 ps (FF) hold on the receive lane inputs in the functional mode
  and -25.4 ps at FF in shift mode. The top has no register on those clocks, so the
  command takes the port's ideal edge where the specification takes the mean arrival at the lane
  registers inside the partitions. Flat timing, which counts from that mean, passes: +352.7 ps setup on the transmit lanes, at least +66.9 ps (functional)
  and +5.8 ps (shift) hold on the receive lanes at FF (W15's own checks).
  The partition of B11 has longer lane paths than B10, so these figures read about 60 ps worse
  than on T23.
- Shift-mode hold at FF from `scan_in[3]` to `u_port0/scan_in[2]`, the head of partition 0's
  receive chain: -10.0 ps in W15, a design miss. The flow's hold repair leaves the paths from top
  ports into the partitions out, and this one missed on B11's views; the project's flat timing
  gives the scan inputs +22.0 ps there, and why the two differ was not found. The mend is hold
  repair on the scan input paths, a new layout and a sign-off run. The pending row of shift-mode
  hold at FF carries it with the receive lane inputs of the same item.
- The top's hold table (own check) fails at shift FF for the same reason: the sign-off report's
  five paths there are all receive lane ports, so the table bounds the others at -25.1 ps.
- The top is therefore not signed off, and `signoff run --release` was not used.

Weaknesses found and not fixed:

- `domain_limit_collision` meets the collision only in some sets, and whether a set does depends
  on the clock phases that the sets before it leave; the run keeps its 28 seeds in order. An RTL
  change that only moves timing could make it pass without mending the rank.
- The contention run holds the equal-stamp rounds to a fairness bound (a port's writes at most 16
  apart; 11 to 14 measured), not to the wait order itself, which the bench cannot see inside
  the top. The order is checked cycle by cycle in the ingress unit test and proved on the rows.
- The proof of the wait comparison takes the rows of ports 0 and 1 only; every pair's rows come
  from one function. The ingress proof takes the comparison in its own lap-flag form, since the
  modulo form did not finish in 15 minutes.
- A wait of 256 core cycles or more wraps and ranks as a short one among equal timestamps.
- The cycle model has the earlier egress (slots in order, most-credits grant), not the slot
  buffer, and a shorter transmit credit loop than the RTL, so its margins at the domain limit are
  not the RTL's; the testbench runs carry the evidence there.
- The urgency grant bounds no wait: a port waits while other requesters rank higher or win the
  tie (37 cycles at most in the egress unit test).
- An idle for an empty queue is decided up to `EG_SLOTS` - 1 slots before it is sent, so the
  line-to-line latency of an idle relay grows by about `EG_SLOTS` - 1 slots (47.4 to 49.2 ns).
- The SRAM clock taps land on branch levels about 40 ps apart, so the skew across the hierarchy
  moves with the tree: 95.3 ps on T23, 105.7 ps on T24, 90.8 ps on T25 (94.1 ps on W15's exports) against
  100 ps. On T25 the
  domain-buffer SRAMs are clocked a little after the top's flops, not before as the tap aims.
- The top's `rtl` check needs the whole machine's memory when an RTL operator maps to a large
  gate array before optimization (W12a, W12).
- The top's functional-mode timing audit has taken from 2 hours 20 minutes to more than 4 hours
  on layouts of similar size; why the time moves this much between runs was not found. In W15 it ended 4 hours 38 minutes into the top's run, beside the other checks and CI trials.
- The burst run leaves each queue's one start-up slot out of its measured slots; the raw rate of
  the sets is about 399.85 Gb/s and up.
- The router's grid model, which the IR split uses, reads higher than the sign-off run (19.1
  against 15.9 mV on T21), so the split's shares are the model's.
- The first clean build of the top (commit 6dd729c) differed from run T16 built on the same flow
  files; T16's database was lost, so the cause is not known.
- The route stage leaves max-slew misses at delay cells towards SRAM write pins to the ECO
  stage, whose repair aims 5% under the limit; the margin rests on the gap of 1.3% seen between
  the flow's extraction and sign-off's on T21.
- The trial layouts T24a and T24b ended detailed routing with 47 and 87 spacing faults and shorts
  at the northern partitions' receive lane pins, where T24 and T25 end with none; the cause was
  not found, so a later floorplan may meet them again.
- The command's `bench` figures of the partition rest on exact synchronizers; the four-state
  synchronizer model runs only in the unit tests.
- `make bench-cases` (the bench's failing cases) does not run in continuous integration.
- A timing-view session relates every arc of a clock to the first pin in that clock's source list,
  so the shift-mode view constraints give each of the partition's three clock pins a clock of its
  own; a view of another block whose clock enters on several pins needs the same split.
- The top's own hand-off timing views are of the functional mode only.
- The shared queues cost 41,416 cells at synthesis against about 25,000 planned, and the slot
  buffers and arrival tags raise the top from 90,366 to 120,884 synthesized cells.
- The top's hold table reads at most five paths per shift-mode corner from the sign-off report;
  where all five are receive lane ports, the register paths there are bounded, not measured.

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
| `make bench-limit` | Runs the five domain-limit runs with upstream schedules alone at `FIFO_DEPTH` 24 and 16 (the test command runs them within the bench). |
| `make bench-limit-drawn` | Runs drawn sets of `domain_limit_slow_clocks` and `domain_limit_collision` beyond the test command's, at both depths (outside CI; one set fails, see the open items). |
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
the own checks' self-test, which that trial did not run. A trial of 543d85e, which adds the two runs
with slow user clocks and a retrain at the read grant at both depths, limited to 4 cores beside
run W15 (empty HOME, bare PATH), passed 22 of 22 in 90 minutes 4 seconds (bench 1,164 s). A trial of 23fd4b9, the last commit that changes a test (the
ingress unit test's three survivor tests and their queue cases), limited to 4 cores beside W15's
timing audit and its own checks, passed 22 of 22 in 108 minutes 25 seconds; no trial on an idle
machine was made of it, so the 20 minutes aimed at are not shown to hold. Earlier
trials, of the tests before
commit 18e74c4, passed 21 of 21 checks in 10 to 21 minutes on this machine (the latest, of
221fb27 on an idle machine, in 18 minutes 14 seconds). `make ir-split-elazig_nr`, which splits
the top's worst static drop by layer (outside CI), also needs Python's numpy and scipy.

RTL freeze: the RTL was frozen at commit b015dcd (shared per-domain queues) up to release 1.2.
Commit 18e74c4 changes the top's ingress and read grants, because the two domain-limit runs
failed (`runs/mutants.rst`, run Q3). Commits 73e8bfe and 830c692 change the top's egress ports
and read grants, because the three runs with upstream schedules failed (run Q5). Commits 3e14f65
and ca4d4b7 change the top's write and read grants and add the partition's `eg_alive` pin,
because legal schedules with slow user clocks lost words at the receive FIFOs and a port whose
link was in reset held back a live port at `FIFO_DEPTH` 16 (run Q7). No ECO scripts, patches or
metal changes are kept for an earlier layout: the flow's ECO stage runs on every build, T25
included.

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
rows of the IR analysis and the pending IR row (cea064a); then the records of W13's end. Since then: the wait order of equal timestamps with its unit test, proofs and model (3e14f65);
the read rank of a port whose link is in reset with the partition's `eg_alive` pin (ca4d4b7);
the sixth bump column and the denser spine grid (ea49b17); the two new bench runs (d6890df); the
documents and models (296c2b0); the SRAM clock taps (6786598); the contention run's equal-stamp
check (53d0de1), the commit of run W15; the drawn sets (543d85e); the ingress tests of three survivors (23fd4b9); then the records. The layout
figures above come from T25 and B11 as W15 rebuilt them from 53d0de1; no later commit changes the
RTL or the flow.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
