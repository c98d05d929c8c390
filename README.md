# Elazig-NR

Elazig-NR is one of the two net relays of an FPGA-prototyping interconnect chip, on ASAP7 at a
1.0625 GHz core clock. It serves eight FPGA links. Nets cut between FPGAs arrive as 64-bit slot
words (48 net bits and a 16-bit timestamp) with a 3-bit domain and a 3-bit output port. Each word is
written oldest first into the SRAM buffer of its domain, queued by output port, and sent on its output
link in the slot that the port's route table gives the domain. Eight link partitions (`nr_port`,
hardened once and placed eight times) surround a spine (`elazig_nr`) holding the ingress arbiters,
eight 128x64 domain buffers, the egress arbiter, eight 256x32 route tables and the register port.

![Routed top: eight partitions around the spine](doc/images/elazig_nr_routed.png)

## Status

The partition `nr_port` is signed off: its whole sign-off run in both modes gives SIGNOFF PASS.
The top `elazig_nr` is **not signed off**. Its open items are listed in `signoff/pending` and below.
The figures come from the runs of commit e7b980d (layouts and sign-off runs F3 and F5), recorded in `runs/`.
The RTL is ready to be frozen at commit c239d16, its last change. The outline that the stated
utilization gives is derived in the specification, section 13.1, so that it can be locked as a
die-area target.

The table gives each target against its measured figure and the run that gave it.

| Target | Limit | Partition | Top | Run |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | not signed off (open, see below) | F3, F5 |
| Setup slack, SS, 5% OCV, func | >= 0 | +103.1 ps | -66.5 ps on the tx lanes; register paths met | F3, F5 |
| Hold slack, SS and FF, both modes | >= 0 | +7.7 ps | -69.2 ps on the rx lanes; register paths met | F3, F5 |
| Egress throughput, workload run | >= 400 Gb/s | 400.0 Gb/s (bench) | | bench |
| Partition-to-partition latency | <= 8 core cycles | 8 (unit tests, edge count) | | specification, section 10 |
| core_clk insertion, pin to any sink | <= 595 ps | 262 ps inside | 552 ps, partition sinks included | flat clock report |
| Link clock insertion from partition pin | <= 350 ps | 326 ps (rx, shift, SS) | | clock report |
| Skew within a partition | <= 80 ps | 22 ps | | clock report |
| core_clk skew across the hierarchy | <= 100 ps | | 71 ps | flat clock report |
| Hold buffers, share of cell area | < 8% / < 10% | 5.80% | 2.29% | hold table |
| SLVT share of cells | <= 32% | 0.3% | 8.3% | SLVT share |
| Utilization | 58% / 52% | 66.2% final (60.5% placed) | 51.4% (spine) | floorplan check, channels |
| Channels between partitions | <= 12 um | | 6.0 um | channels |
| Static IR drop per rail | 1.0% / 2.0% | 0.37% | 16.7% VDD, 15.9% VSS | F3, F5 |
| Cells | 44,000 / 32,000 ceilings | 13,303 (planned 22,000) | 40,525 synthesized, 49,747 final (planned 16,000) | S2, S3 |
| Mutants caught | 85% of 30, 70% of 20 | 26/30, 18/20 | 29/30, 18/20 | mutant record |

## Open items

What is closed:

- The partition `nr_port`: SIGNOFF PASS in both modes (run F3), with every own check of the
  partition passing (clock report, hold-buffer table, SLVT share, scan shift through all three
  chains, four-state simulation after reset).
- Function: the twelve testbench runs pass on the RTL and on both netlists of the partition, with
  coverage and both mutant bars met at both levels. The cycle model confirms full rate for
  route-table schedules, and the Murphi models find no error at the sizes stated in the models
  document.
- The top's clock trees, hold-buffer share, SLVT share, channels, scan shift through all eleven
  chains and four-state simulation pass the project's own checks on the final layout.

What is open (each item stands in `signoff/pending`):

- Top slack on the link lanes: -66.5 ps of output setup on all 640 `pN_tx_lane*` bits and
  -69.2 ps of hold on all 640 receive lane inputs. The top's constraints count the lane budgets
  from the ideal clock edge, while the lane registers sit behind the partition's own 250 to
  265 ps trees; the budget's mean-arrival reference cannot be named inside a hardened block.
  The constraints have to be reworked. Register-to-register paths meet in both modes.
- Top port buffers: 1,291 ports have no buffer, because the link lanes and link resets run
  straight into the partition pins and the clock ports feed their root multiplexers.
- Top static IR drop: 16.7% on VDD and 15.9% on VSS against 2%, at the domain buffers, whose
  power reaches them only through the spine grid around their halos. The grid needs straps over
  the SRAMs.
- The top's whole sign-off run F5 gave no verdict on `clocks`, `sdc`, `constrained`,
  `exceptions`, `levels`, `goals` and `record`, because its timing audits at SS had not ended
  after 48 minutes. Its other checks are as listed above.
- Static 16-entry queues: under port-burst traffic that meets the route-table rules, the cycle
  model measures 249 Gb/s with 37.7% of words dropped at full queues. Shared per-domain queues
  would remove it and are not built.
- Sizes off the plan: the partition has 13,303 cells against 22,000 planned (at the largest
  accepted FIFO depth, 24) and ends at 66.2% utilization against 58%, because the clock tree,
  hold and scan-enable buffers come after sizing. The top has 40,525 cells against 16,000
  planned, mostly in the ingress. That is over the 32,000 that the top's limits file names as
  its ceiling. The sign-off size check, which allows 1.5 times that figure, passes. The spine
  is set by the partition height and reads 51.4%.
- The pipeline Murphi model runs only to a depth of 5 core cycles with two inputs, as the
  models document states. Mutant survivors and why no test reaches them are listed in
  `runs/mutants.rst`.
- Flat timing across the hierarchy (both modes, SS and FF) fails at the top's ports: hold
  -429.1 ps from `scan_in` to the partitions' first scan flops, -376.9 ps on `cfg_wdata`, setup
  -339.7 ps to `scan_out[0]` in func, and the lane misses above. The flat session counts those
  port budgets from the ideal edge, as the top's constraints do. Register paths across the
  boundary meet, with at least +150.7 ps of setup at SS and +33.7 ps of hold at FF.

## Use

The project needs the sign-off command `signoff`, the tools named in `tools/README.rst` (synthesis,
place and route, the simulator and the equivalence checker, with their versions and the step each runs),
Verilator, Yosys with SymbiYosys, OpenROAD, KLayout and Python 3 with pytest.

| Command | What it does |
|---|---|
| `make test` | The test command: models, unit tests, formal proofs, sign-off's lock, design, bench and mutant checks at both levels, the partition flow through placement with its equivalence proof and floorplan check, and the early constraint checks. It ends with a passed and failed count. |
| `make` | Builds the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes). |
| `make signoff` | Rebuilds every level from a clean checkout to GDS, runs the sign-off command on both levels and the project's own checks. |
| `make model` | Runs the Murphi models and the cycle model (outside CI; needs the `rumur` package). |

`build/` is a scratch folder and is never committed. Continuous integration runs `.ci/run`, which
installs what it uses and calls `make test`. It takes about half an hour, over the 20 minutes aimed at,
because the mutant checks of both levels run the whole testbench many times.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and power plan.
- `doc/interface.rst`: ports and registers of both levels, and the outcome where requests meet.
- `doc/integration.rst`: notes for chip integration.
- `doc/design_review.rst`: the review findings and the test or run that covers each.
- `doc/models.rst`: the reference, cycle and Murphi models and their results.
- `runs/`: the table of runs and a record of each run that decided something.
