=================================================
Runs B1 to B7 and F1 to F6: partition to sign-off
=================================================

Run B1 took the placed partition through scan stitching, clock trees, routing and fill.
It reached the final stage with setup +65.9 ps at SS, hold +5.3 ps at FF, no global-route
overflow and no router violation, on 3,279 um2 of cells (65.3% of the core).

The first whole sign-off run (F1) failed in nine checks. The causes were these:

- ``electrical``: the ``rx_clk`` port met logic with no buffer, because the tree builder had
  been kept from buffering the multiplexer's inputs. A port buffer is now placed in the
  clock-tree stage.
- ``crossings``: 5,025 crossings had no entry. Every synchronizer, reset and FIFO store is
  now listed with its scheme and reason.
- ``sdc`` and ``constrained``: the shift mode had no port budgets in the configuration, and
  the scan ports had no delays in the functional constraints.
- ``gatesim``: ``cfg_ack`` was 1 with cfg_clk stopped (see run G1).
- ``structure``: ``reg_wdata[31:1]`` is never read, since only ``PORT_CTRL`` bit 0 is stored.
  It is listed under ``[[allow]]`` with that reason.
- ``mutants``: 83.3% of the full draw caught (25 of 30), against 85%. The testbench was
  strengthened (see the mutant record).

Run B2 balanced the trees. The tree builder's own buffers ahead of the receive multiplexer had
put the rx tree at 321 ps. Skipping those nets gave 258 ps, but with the port buffer in place
the shift-mode skew read 87.6 ps (rx tree 306 ps against tx 219 ps). Low-Vt buffers on the rx
tree and a common aim of about 250 ps after routing brought it to 67 to 68 ps.

Run B3 raised the hold margin from 5/3 ps to 10/8 ps, to leave room for flat timing at the
top. Worst hold went from 5.4 to 7.7 ps and the hold-buffer area from 4.6% to 5.8% of cell
area. Setup did not move.

The table gives the figures of sign-off run F2, on the database of B3.

===================================  ===================
Figure                               F2
===================================  ===================
Setup WNS, func, SS                  +103.1 ps
Worst hold, FF, both modes           +7.7 ps
TNS                                  0
Global-route overflow                0
Router violations, DRC markers       0, 0
Cells, cell area                     17,228, 3,324 um2
Utilization                          66.2%
Hold buffers                         5.8% of cell area
LVT, SLVT cells                      2.5%, 0.3%
Mean insertion at SS (core, tx, rx)  236, 252, 263 ps
Clock skew, port skew                67.4 ps, 34.2 ps
Static IR drop, power                0.37%, 7.11 mW
===================================  ===================

F2 passed 25 checks, with ``record`` open until the figures were recorded. The run was then
repeated with ``--record``. Utilization ends at 66% against the planned 58%, because the core
is sized before the tree, hold and ``scan_en`` buffers are added. Most hold buffers sit on
input ports, since the constraints give a minimum input delay of 0.

Run F3 repeated the whole sign-off on the same database after the recorded figures were
committed and the testbench strengthened. It gave SIGNOFF PASS with all 27 checks passed
(summary lines in ``signoff_nr_port.txt``).

Runs B4 to B7: outline at the stated utilization
================================================

Utilization is counted on the final layout, so the outline of B4 to B7 is sized from the
growth between synthesis (with every flop taken as its scan twin) and the final database,
not from the synthesized area. F3 grew from 2,937.6 to 3,324.2 um2 (1.132). Hold repair now
keeps 20 ps in hand instead of 10, for flat timing across the hierarchy, and may use the
kit's delay cells, which give more delay per area than the smallest buffer.

Run B4 used the growth of F3. It ended at 59.1% with 262.1 um2 of hold buffers (7.7% of
cell area). The hold table put 3,627 of the 4,139 hold cells on scan shift paths. The chains
had been stitched by location before the trees were built, so consecutive flops often hung
from different leaf nets, and each such step was a hold path across the skew between two
leaves. The clock-tree stage now stitches each chain again, leaf net by leaf net, with the
leaf nets in the serpentine order of their centres.

Run B5 had the new chains on the outline of B4. Hold cells fell to 75.6 um2 (2.4%) and
the cell area to 3,205.2 um2. That growth (1.091) sizes the outline from B6 on.

Run B6 raised the hold margin to 25 ps, to keep 20 ps after extraction. Hold cells rose to
223.3 um2 (6.7%) and utilization to 60.6%, because a scan step within one leaf net has
only about 22 ps of hold at FF: above that margin every scan input gets a cell. The margin
went back to 20 ps. The new outline also showed a fault of the floorplan script: with an
odd number of rows the receive multiplexer was turned after it was placed, which moved it
one row down, and placement stopped on DPL-0033. It is now turned first.

Run B7 keeps the margin of 20 ps. Global routing ended without overflow and detailed
routing without violations. On extracted wires 24 endpoints had less than 20 ps of hold at
FF (worst +17.4 ps, ``eg_word`` inputs and scan inputs in the transmit FIFO). The new ECO
stage on the routed database added 24 hold cells and routed 48 nets again, with no router
violation, which brought hold at FF to +20.1 ps.

The table compares the final reports of the four runs (``reports/final_slack.rpt`` and
``final_cells.rpt``, standard cells without taps and fill).

==============================  ==========  ==========  ==========  ==========
Figure                          B4          B5          B6          B7
==============================  ==========  ==========  ==========  ==========
Core (um)                       53.57 x     53.57 x     52.60 x     52.60 x
                                107.19      107.19      105.30      105.30
Die area (um2)                  6,093.9     6,093.9     5,884.1     5,884.1
Cell area (um2)                 3,391.3     3,205.2     3,355.0     3,209.1
Utilization                     59.1%       55.8%       60.6%       57.9%
Hold cells, share of area       7.7%        2.4%        6.7%        2.4%
Setup WNS, func, SS             +85.8 ps    +80.6 ps    +56.7 ps    +62.6 ps
Worst hold, FF                  +18.1 ps    +16.6 ps    +22.4 ps    +20.1 ps
TNS, setup and hold             0           0           0           0
Router violations               0           0           0           0
==============================  ==========  ==========  ==========  ==========

In B7 the transmit-to-core paths of shift mode keep +53.7 ps of hold at SS and +22.8 ps at
FF (``final_shift_*_tx_core_hold.rpt``), with the partition's transmit sinks 13 ps ahead
of its core sinks at SS. The mean insertion at SS is 265.9, 254.6 and 264.8 ps (core, tx,
rx), and SLVT cells are 0.3% of the cells.

In the functional mode each scan output now has an output delay of 0 against its chain's
clock, since no receiver samples it there. The shift mode keeps the scan budget of the
specification.

The placed views are written to ``views_placed/`` and the final views to ``views/``, each
corner in a session of its own, from constraints without ``set_driving_cell``. In the final
views of B7 the clock-to-output of ``tx_lane0[0]`` is 394.4 ps at SS and 203.5 ps at FF,
and that of ``ig_valid`` 414.9 ps at SS and 211.3 ps at FF (first entry of each table).

Runs F6 and F7: sign-off of B7
==============================

Sign-off run F6 on the database of B7 failed in six checks. Two were caused by the
partition:

- ``sdc``: the functional scan outputs had an output delay of 0 against the mean clock
  arrival, which sign-off refuses as a budget (``[0, 0] ns against the mean clock arrival
  at SS (max above 0)``). The delay of 0 is now counted from the chain clock's edge at the
  pin, and the configuration times these three ports against the pin.
- ``record``: cell, core and die area, power and wire length moved with the new outline
  (die 5,884.1 against 5,399.4 um2), as expected. The figures must be recorded again.

``bench``, ``coverage``, ``mutants`` and ``gatesim`` failed in the testbench of the top, through
which the partition is tested. Its ``fast_partner`` test stopped with ``the fast partner
without idle slots never reached the queue limit``, on the shared queues of the top, which
were being changed in the same work tree. The partition's netlists did not change this.

F6 gave a setup slack of +88.2 ps and a hold slack of +19.3 ps, and passed ``slack``,
``clocks``, ``electrical``, ``routing``, ``drc``, ``lvs``, ``placement``, ``ir`` and the die-area
goal. The constraint change rebuilt the partition from synthesis, with the same netlist and
the same final figures as B7.

Run F7 repeated the sign-off with the scan outputs timed against the pin. Its shift-mode
audit session at SS was stopped at its time-out (``openroad exited with -15``) while the
machine carried other runs, so ``sdc``, ``clocks``, ``constrained`` and ``exceptions`` had no
verdict. The configuration now doubles every time-out (``patience = 2``). The top's
``fast_partner`` test still failed.

Run F8 passed 27 checks, ``bench``, ``coverage``, ``mutants`` and ``gatesim`` among them once
the top's testbench passed again. Only ``record`` failed, on the moved figures listed above.
Its figures are those of B7: setup slack +88.2 ps, hold slack +19.3 ps (FF, in both modes),
power 6.89 mW, 95,949 um of signal wire, die 5,884.1 um2 against the goal of 6,400 um2.

The partition's own checks on B7 pass. The clock report gives at most 329 ps of insertion
against 350 ps (rx tree in shift mode at SS) and at most 23.1 ps of skew against 80 ps. Hold
cells take 77.4 um2 (2.41% of cell area, 0.80% on scan paths and 1.41% across the boundary),
with the worst hold of F8 at +19.3 ps (FF) and +32.2 ps (TT). Hold repair also turned 75
port buffers into delay cells (5.1 um2), which the hold table does not count. SLVT cells are
0.3% of 15,875, and all three chains shift without a wrong bit.

Run F9 repeated F8 on the same database with ``--record`` and gave SIGNOFF PASS, with all
27 checks passed and the figures of B7 written to ``runs/signoff.csv``.

Runs B8 and F11: hold between the trees in shift mode
=====================================================

In shift mode scan_clk reaches the partition's core_clk, tx_clk and scan_clk pins through
three trunks of the top that part at its scan_clk input. Flat timing on T13 and B7 missed
hold at FF by 3.0 ps on 14 transmit FIFO write-pointer synchronizer first stages, launched
on the transmit tree and captured on the core tree. Run B8 repeats B7 from the clock tree
stage with one more hold repair in shift mode, at the clock tree and ECO stages, in which
each of the three pins carries the top's early and late arrival at FF as source latency
(``add_top_tree_spread`` in ``flow/nr_port/scenes.tcl``). The arrivals come from the top's
clock report of T13, both derates applied, the earliest and the latest over the eight
partitions: core_clk 142.5 to 172.9 ps, tx_clk 145.5 to 176.9 ps and scan_clk 130.7 to
154.5 ps. The timer credits the common part of one pin's arrival to paths inside one tree,
so only paths between trees see the spread, and port paths keep the repair that they had.
On B7 the spread showed 83 register-to-register hold paths under 20 ps, the worst at
-7.5 ps on the same synchronizer stage.

The ECO stage added 86 cells. The table gives B8's figures and those of its sign-off run
F11, whose summary lines are in ``signoff_nr_port.txt``.

===============================  ===================================  ==================
Figure                           B8 / F11                             B7 / F9
===============================  ===================================  ==================
Verdict                          SIGNOFF PASS, 28 checks              SIGNOFF PASS
Setup slack, SS                  +82.0 ps                             +88.2 ps
Hold slack, FF, both modes       +19.4 ps                             +19.3 ps
Shift hold with the top spread   +20.1 ps at FF (ECO stage)           -7.5 ps at FF
Cells placed, cell area          16,113, 3,223.0 um2                  15,875, 3,209.1 um2
Utilization                      58.8%                                57.9%
Power, static IR drop            6.92 mW, 0.33%                       6.89 mW, 0.32%
Signal wire                      96,202 um                            95,949 um
===============================  ===================================  ==================

F11 passed ``record`` against the figures of F9 in ``runs/signoff.csv``, all within 2%, so the
file was not written again.

Run B10: scan ports timed in the functional mode
================================================

Up to B9 the functional constraints held ``scan_in`` at 0 by case analysis and timed
``scan_out`` with an output delay of 0 against the chain clock's pin edge, on the ground that
nothing samples a chain's end in that mode. At the top, however, a chain input follows the
last flop of the previous partition's chain, and the first flop's SI pin keeps its timing check
while ``scan_en`` is 0; the functional views carried no check on ``scan_in``, so the top's
functional-mode timing and repair did not see those links, and only the flat timing timed them
(``top_backend.rst``, layout T18). From B10 on, ``scan_in`` and ``scan_out`` take the core
side's budgets in the functional mode: 565 ps outside against the chain clock's mean arrival
(chain 0 core_clk, 1 tx_clk, 2 rx_clk), and the sign-off configuration bounds them as it does
the core-side ports (input and output at least 300 ps outside). The functional views of B10 carry
setup and hold tables on each ``scan_in`` pin (``scan_in[0]`` against core_clk: hold about
148 ps at SS, first entry).

B10 is the whole partition flow run again from synthesis on commit 1328935, 2 minutes 42
seconds with the views. Its figures from the finish stage:

===============================  ===================================
Figure                           B10 (finish stage)
===============================  ===================================
Setup slack, func, SS            +62.6 ps (``eg_credit``)
Hold slack, FF, both modes       +20.1 ps
Setup slack, shift, SS           +1,048.5 ps
Cells placed, cell area          16,021, 3,220.0 um2
Utilization                      58.1%
Hold buffers, share of area      2.7%
SLVT cells                       0.3%
===============================  ===================================

Run F17, a whole sign-off of B10 without ``--record`` (commit 1328935), passed 27 checks and
failed ``record`` alone: the functional constraints hold one exception fewer (17 against the 18
recorded by W6), since ``scan_in`` is no longer under case analysis. Its figures: setup +88.0 ps
at SS, hold +19.3 ps at FF, 6.89 mW, 3,220.0 um2, 29,447 timed endpoints. ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` passed with the scan ports' new budgets.

Run B11: the eg_alive pin
=========================

Commit ca4d4b7 adds the output ``eg_alive``, the transmit FIFO's reader-alive level in core_clk,
which the top reads to rank the port's read requests. It takes ``eg_credit``'s budget (565 ps
outside against the mean core_clk arrival) and stands in the egress pin group of the inner
edge. B11 is the whole partition flow run again from synthesis with the pin. The outline shrank from 54.756 x 107.460 um
to 54.648 x 107.190 um (core 52.49 x 105.03 um), since the floorplan sizes the core from the
synthesized area. Its figures from the finish stage:

===============================  ===================================  =========================
Figure                           B11 (finish stage)                   B10
===============================  ===================================  =========================
Setup slack, func, SS            +51.2 ps                             +62.6 ps
Hold slack, FF, both modes       +20.1 ps                             +20.1 ps
Setup slack, shift, SS           +988.6 ps                            +1,048.5 ps
Cells placed, cell area          15,595, 3,188.5 um2                  16,021, 3,220.0 um2
Utilization                      57.8%                                58.1%
Hold buffers, share of area      2.3%                                 2.7%
SLVT cells                       0.3%                                 0.3%
Clock insertion at SS, mean      core 262.7, tx 253.1, rx 264.2 ps    265.9, 254.2, 265.5 ps
===============================  ===================================  =========================

The partition's timing views of B11 carry a longer arc from ``tx_clk`` to the transmit lanes
(455.7 to 673.8 ps at SS over the load index, ``tx_lane1[3]``) and a larger hold check on the
receive lanes (102.8 ps at SS, ``rx_lane1[34]``) than the top's figures on B10 imply, so the
top's two 'tool:' lane rows, which count from the ideal clock edge, read about 60 ps worse on
T24 and T25 than on T23. The flat timing, which counts from the lane registers' mean arrival,
passes on them (``top_backend.rst``, layout T25); the cause in the partition's layout was not
looked into.
