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

The partition `nr_port` is signed off: its whole sign-off run F9, in both modes, gives
SIGNOFF PASS on the layout of run B7. The top `elazig_nr` is **not signed off**. Its layout
(run T13) passes every check of the sign-off command that ended on it (run F10, a partial run)
except the link-lane port budgets, which the command counts from the ideal clock edge, and the
static IR drop. The command's timing audit of the top does not end within its time-out (run
D1), so `clocks`, `sdc`, `constrained` and `exceptions` have no verdict from it. Every open item
stands in `signoff/pending` with its figure and cause, and is listed below.

RTL freeze: the RTL is frozen at commit b015dcd (shared per-domain queues), after which the
testbench, coverage and both mutant bars passed at both levels (runs Q1, Q2, F9, F10). Later
RTL changes need a reason from a report, a review or a failing test.

The figures come from the layouts and runs of commit 6611362 and the runs recorded in `runs/`
(partition B7 and F9, top T13, F10 and the own checks on T13). The table gives each target
against its measured figure.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not signed off (open items below) | F9, F10 |
| Setup slack, SS, 5% OCV | >= 0 | +88.2 ps | register paths met; -17.1 ps at 10 tx lane outputs from the ideal edge ('tool:' row, flat +408.5 ps) | F9, F10, flat timing |
| Hold slack, SS, TT, FF, both modes | >= 0 | +19.3 ps | register paths +23.1 ps; rx lane inputs -39.9 ps from the ideal edge ('tool:' row, flat +53.4 ps) | F9, F10, flat timing |
| Flat hold inside the partitions, shift, FF | >= 0 | | -3.0 ps at 14 synchronizer first stages | flat timing on T13 |
| Egress throughput, workload run | >= 400 Gb/s | | 400.0 Gb/s | Q1, F10 |
| Egress throughput, burst run | >= 400 Gb/s | | 400.0 Gb/s, no word dropped | Q1, F10 |
| Partition-to-partition latency | <= 8 core cycles | | 8 (unit tests, edge count) | specification, section 10 |
| core_clk insertion, chip pin to any sink | <= 595 ps | | 576.9 ps (shift, SS), partition and SRAM sinks included | flat clock report on T13 |
| Link clock insertion from the partition pin | <= 350 ps | 329 ps (rx, shift, SS) | | B7 clock report |
| Skew within a partition | <= 80 ps | 23.1 ps | | B7 clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 62.9 ps | flat clock report on T13 |
| Hold buffers, share of cell area | < 8% / < 10% | 2.41% | 3.11% | hold tables on B7, T13 |
| SLVT share of cells | <= 32% | 0.3% | 7.5% | SLVT share on B7, T13 |
| Utilization on the final layout | 58% / 52%, each +- 1 | 57.9% | 51.4% of the spine | B7, T13 |
| Die area | <= 6,400 / 95,000 um2 | 5,884.1 um2 | 92,321 um2 | B7, T13 |
| Channels between partitions | <= 12 um | | 6.0 um | channels on T13 |
| Static IR drop per rail | 1.0% / 2.0% | 0.32% | 3.36% VDD, 3.00% VSS | F9, F10 |
| Cells | 27,000 / 128,000 ceilings | 13,303 synthesized, 15,875 final | 81,941 synthesized, 99,590 final | F9, S4, T13 |
| Coverage, lines and branches | 90% | 100.0%, 99.4% | 99.8%, 99.4% | F9, Q1 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 17/20 | F9, Q2 |

## Open items

What is closed:

- The partition `nr_port`: SIGNOFF PASS in both modes (run F9), with the outline sized from the
  measured growth (57.9% on the final layout), 19.3 ps of hold in hand at FF, and every own
  check of the partition passing.
- The shared per-domain queues replace the static 16-entry queues: the cycle model and the
  burst run carry port bursts at 400 Gb/s with no word dropped, a flooded queue stops at its
  cap while the others keep their share, and the project's bench checks on every cycle that
  each entry is in exactly one place.
- The top's port buffers (every lane, link reset and clock port), SRAM power grids, short
  clock trunks with the shift-mode balance of review row R18, and hold, SLVT, utilization,
  die-area and channel targets.
- The flat timing across the hierarchy, counted from the mean arrival over the flattened
  registers, meets on every port, the link lanes included.

What is open (each item stands in `signoff/pending`):

- Transmit lanes at the top: -17.1 ps at 10 of 640 outputs, and the receive lanes' hold
  (-39.9 ps at FF), counted from the ideal edge because the top has no register on those
  clocks. These are listed as faults of the sign-off command, with the flat timing, which
  passes on them, standing in.
- Static IR drop at the top: 3.36% on VDD and 3.00% on VSS against 2.0%, from the spread
  between bumps on M9 (the SRAM grids and denser meshes took it from 17.6%).
- Flat timing: shift-mode hold at FF misses by 3.0 ps on 14 synchronizer first stages of the
  transmit FIFO write pointer inside the partitions.
- The sign-off command's placement check stops with a range error on the top's rows; the
  router's own placement check, run by the project, finds the layout legal.
- The top's timing audit (`clocks`, `sdc`, `constrained`, `exceptions`, and with them `levels`,
  `goals` and `record` in a whole run) does not end: it searches from each of the 713 inputs
  alone, about 10 s each (run D1). The early run of the command and the project's clock reports
  stand in.
- Release 1.0 is not made: no whole `make signoff` from a clean checkout has been run, since the
  top's whole run cannot end within a session.
- Functional-mode scan outputs at the top: the specification gives them no budget, and the
  sign-off command refuses an output delay of 0 counted from the mean clock arrival; counted
  from the pin edge instead, `scan_out[0]` would miss, since its chain ends in `u_port7`.
- Partition mutant 27 (transmit FIFO ready compare) survives every test; the mutant record
  says why.
- Weaknesses found and not fixed: the burst run's 400.0 Gb/s holds at its fixed link phases,
  while with random phases one idle slot appeared in 3 of 9 sets (399.987 to 399.998 Gb/s), and
  bursts peak at 115 to 118 of a domain's 128 entries; the sign-off bench takes 41 to 47 s,
  over the command's 40 s guideline; flat timing and the top's hold table compare the sign-off
  export with the final DEF byte for byte, and the export reorders the top's placement group,
  so on T13 they were pointed at the final files after a comparison with that group sorted;
  the shared queues cost 41,416 cells at synthesis against about 25,000 planned.

## Use

The project needs the sign-off command `signoff`, the tools named in `tools/README.rst` (synthesis,
place and route, the simulator and the equivalence checker, with their versions, the step each runs
and the hooks), Verilator, Yosys with SymbiYosys, OpenROAD, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The test command: models, unit tests, the queue and mutant cases, the project's bench with its ownership check, formal proofs, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition flow through placement with its equivalence proof and floorplan check, the checks' self-tests, and the early constraint checks. It ends with a passed and failed count. |
| `make` | Builds the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each corner's name, SDC of both modes) with a manifest of checksums and source runs. |
| `make signoff` | Rebuilds every level to GDS, stage by stage as its inputs' content changed, runs the sign-off command on both levels and the project's own checks. |
| `make own-checks` | The project's own checks: clock reports, flat timing, hold tables, SLVT share, channels, legal placement of the top, scan shift and the four-state simulation. |
| `make model` | Runs the Murphi models and the cycle model (outside CI; needs the `rumur` package). |

`build/` is a scratch folder and is never committed. Continuous integration runs `.ci/run`, which
installs what it uses and calls `make test`. A clean-clone trial of commit 495437e passed 21 of 21
checks in about 31 minutes, over the 20 minutes aimed at: the sign-off checks of both levels and
the formal proofs end within 14 minutes side by side, and the serial chain of unit tests, queue and
mutant cases, the project's bench and the early checks sets the length.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
