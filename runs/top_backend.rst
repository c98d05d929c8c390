==================================================
Runs T1 to T13, F4 and F5: top to GDS and sign-off
==================================================

The top was taken from placement through scan stitching, clock trees, routing and fill,
first with the partition's placed views and then with its final views. Six runs decided the
flow.

T1, clock tree. A single joint tree put the partitions' registers at about 620 ps from the
core_clk pin, over the 595 ps cap. The root multiplexers were moved to the pins, the
partitions and the top's flops were given their own branches from a common root, and the
flops' branch was delayed to match. The partition pins then sat at 282 ps and the top's flops
at 543 ps.

T2, hold repair. Repair stopped at its buffer cap. SRAM clock pins of 25 fF sat on tree
nets, and scan hops crossed clock leaves. Each SRAM now has its own clock buffer, the chains
are ordered by clock leaf, and delay cells are allowed. Repair then needed 1,806 hold cells,
with four scan-input hold misses left.

T3, global-route repair. The repair added 12,562 buffers against crosstalk over the blocks,
which no check asks for. With that turned off it resized 17 cells.

T4, detailed route. The router stalled at 1,113 markers on three SRAM pin edges. A blockage
on the M5 track over each pin column brought it to 4, all on M4 between the back-to-back
route-table pairs. The sign-off routing check passes.

T5, final partition views. The final partition (52.488 x 102.870 um) is taller than the
spine sized at 52%, and the floorplan stopped (IFP-0002). The spine is now at least one
partition tall. A cell and a net with one name stopped the netlist reader, and one layout had
a short that stopped extraction. The cell was renamed, and detailed routing repeats until no
short is left.

T6, core skew. The first final layout had 104 ps of core skew, with SRAMs tapped up to
100 ps early. Taking the tap nearest the aim brought it to 69 ps.

The table gives the figures of the final layout (T6) and its sign-off run F4.

====================================  ===================================
Figure                                T6 / F4
====================================  ===================================
Setup WNS, func, SS                   -66.5 ps, all on ``pN_tx_lane*``
Worst hold, func, SS and FF           -69.2 ps and -64.6 ps, all on ``pN_rx_lane*``
Setup and hold, register to register  met in both modes
Global-route overflow                 0
Router markers                        4 (sign-off routing passes)
Cells, cell area                      49,747, 6,865 um2
Hold buffers                          2.29% of cell area
SLVT share                            8.3%
Die, spine                            230.040 x 310.770 um, 227.93 x 102.87 um
Spine utilization                     51.4%
core_clk insertion, worst             578 ps
Core skew over the top's sinks        69 ps
Static IR drop                        16.7% on VDD, 15.9% on VSS
====================================  ===================================

F4 was cut short after its ``ir`` check, when the session that had started it ended, so its
``gatesim``, ``mutants``, ``drc``, timing-constraint and ``levels`` checks gave no verdict. Its
``equiv`` and ``rtl`` checks ended in an error, because a partition pin was listed among the
inserted ports, which take only top ports. With that pin moved to the held inputs, a separate
``--only equiv,rtl`` run passed both. Of the checks that F4 finished, it fails in slack,
electrical and ir. The lane misses come from the constraints. The top
counts the 576 ps and 512 ps lane budgets from the ideal clock edge, while the lane
registers sit behind the partition's own 250 to 265 ps tree, and the mean-arrival reference
cannot be named inside a hardened block. The ``electrical`` failure is the 1,291 ports with
no buffer, because the link lanes and link resets run straight into the partition pins across
the die margin. The IR drop is the power grid's fault: the domain buffers' 4 mW each reaches
them only through the spine grid around their halos, which no strap crosses. The ECO stage
runs on the routed database but has nothing to mend, since every remaining miss comes from the
constraints or the grid.

Run F5 repeated the whole sign-off of the top on the same layout, with ``--record``. Every check
that F4 had left open or in error was judged again: ``equiv``, ``rtl``, ``crossings``, ``lvs``,
``routing``, ``macros``, ``power`` and ``coverage`` pass, and ``electrical``, ``slack`` and ``ir``
stand open on the rows of the pending list. ``gatesim`` failed from random starts on the
``clocks_stopped`` run (run G2), a testbench fault that is now mended; a separate
``--only gatesim`` run on the mended testbench passes all 24 items.

F5's timing audits of the func and shift modes at SS had not ended after 48 minutes, so its
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record`` checks
gave no verdict in this run. The early constraint check of the top (``--early`` on its
synthesized netlist) passes, which covers the constraint rules before routing only.

Second pass: runs T7 to T12
===========================

The second pass gave the top its port buffers, a grid over every SRAM, short trees to the
partition pins and the shared-queue netlist. The partitions came in at 58% (54.756 x
107.460 um, final views of the partition's run B7). Every run went from the floorplan to
the extracted, routed database in one session of the stages.

T7, current netlist. A strip of six rows between each partition row and its die edge now
holds a buffer for each of the 1,288 lane and link-reset ports, straight beside its
partition pin, in an exclusive region that keeps other cells out. The core reaches from
strip to strip, the rows across the partition rows are removed, and so is one row on either
side of a partition, since a rail on its edge touched the partition's M1 and M2 obstructions
(32 shorts in the first route). The two route tables of a pair now stand 0.192 um apart,
which cleared the four M4 spacing markers between them. The clock ports drive SLVT clock
buffers ahead of their root multiplexers. The tx_clk tree became a trunk to a buffer in the
middle of the spine and one buffer for each pair of neighbouring partitions, and the
multiplexer moved to the trunk's far end. The delay taken out of it went back on the
multiplexer's scan_clk inputs, so that in shift mode the tx_clk pins arrive after the
core_clk pins. The routed layout had no router marker and met setup by +10.0 ps at SS. Its
first SRAM grid left the drop at 17.6% on VDD: the SRAMs' M5 straps were 0.12 um wide,
their vias single cuts, and the M8 and M9 mesh too sparse to spread a bump's current.

T8, shared-queue netlist (81,941 cells, 11,460.8 um2 synthesized). Sized with the growth of
T7, the spine placed at 48.8%, and the route tables' read paths to the egress missed by
67 ps at placement. The growth to placement of this netlist (6.9%) replaced the old figure,
and the run was stopped before its clock trees.

T9. With that growth the spine placed at 50.3%. The M8 and M9 mesh went to 2 um straps,
M8 every 8 um and M9 every 10 um, and each SRAM got M5 straps of 0.216 um every 1.8 um and
M6 every 5.4 um. Register paths met at global route. The grid builder joined the strips'
rails to the mesh with short M8 straps of its own, which broke the spacing of wide metal (19
router markers), and the core tree ran over its 595 ps cap at the clock-tree stage.

T10. Each strip became 22 rows tall and holds a whole M8 pair, whose pitch is set so that a
pair lands in both strips (8.072 um), and the builder adds no straps of its own. The core
and scan clocks got the same trunk as tx_clk, which brought the partitions' core_clk pins
from 333 to 306 ps. The router left no marker. The drop came to 4.41% on VDD and 3.48% on
VSS.

T11 and T12. A buffer for each partition row at the centre (T11) and trunks on wires four
times as wide (T12, which the router laid at the layers' own width) changed the transmit
lanes by less than 4 ps and were taken out again.

T13, final layout. The spine grid got denser (M9 every 8 um, M8 every 6.026 um, M6 every
5.4 um, M5 straps of 0.216 um) and the transmit lanes SLVT buffers of size 6. The ECO stage
measures the shift-mode arrivals on the extracted wires and keeps scan_clk at the tx_clk pins
later than at the core_clk pins at both corners; it added one SLVT buffer on the tx_clk
multiplexer's scan_clk inputs. It also gives a buffer again to any input port that meets
logic directly: repair had taken out the one of cfg_rst_n.

The table below gives the figures of each run of the second pass at the last stage it
reached. Slack and hold are at SS (hold also at FF) on extracted wires, except T8, whose
slack is at placement with ideal clocks. A dash marks a figure that the run did not produce.

====  ========  ===============  =======  =======  =================  ====  =========  ======  ========  ==============
Run   Netlist   Stage reached    WNS ps   TNS ps   Hold ps, SS / FF   DRC   Area um2   Util.   Die um2   IR VDD / VSS
====  ========  ===============  =======  =======  =================  ====  =========  ======  ========  ==============
T7    static    final            +10.0    0        -20.1 / -39.8      0     7,257.0    53.1%   75,923    17.6 / 15.4%
T8    shared    placement        -67.0    -        -                  -     13,721.2   48.8%   91,353    -
T9    shared    detailed route   -13.9    -        -19.9 / -39.7      19    -          -       90,191    -
T10   shared    final            -15.1    -        -20.4 / -40.0      0     14,306.4   51.9%   92,257    4.41 / 3.48%
T11   shared    detailed route   -18.6    -        -20.4 / -40.0      0     -          -       92,257    -
T12   shared    detailed route   -18.0    -        -20.4 / -40.0      0     -          -       92,257    -
T13   shared    final            -14.7    -61.0    -20.3 / -39.9      0     14,153.3   51.4%   92,321    3.36 / 3.00%
====  ========  ===============  =======  =======  =================  ====  =========  ======  ========  ==============

Every miss of T13 is at the link lanes. The transmit lanes meet their 512 ps budget from the
ideal edge at all but ten ports, by -14.7 ps at worst: the tree reaches the partitions' tx_clk
pins at 199 to 207 ps (from 310 ps in T6), and the partition's own arc to its slowest lane bit
is 511 ps. The receive lanes miss hold only because the top counts their zero minimum delay
from the port's edge, while their registers sit behind the partition's rx tree; no hold
buffer was put on a lane for this. The flat timing run, in which the mean is taken over the
lane registers, stands in for both.

The static drop, fed at the 27 VDD and 27 VSS bumps of the integration notes that lie on
the die (rows 20 to 340 um), fell from 17.6% (T7) to 4.41% (T10) and 3.36% on VDD and 3.00%
on VSS (T13), against 2%. The worst points are still the domain buffers in the middle of the
spine, between the bump rows at 180 and 220 um. Cells right under a bump lose 5 to 8 mV of
the 23.5 mV, so most of the drop lies in the spread from each bump's single feed point over
the M9 and M8 straps to the points midway between bumps.

The clock report of T13 (``make clock-report-elazig_nr``) gives the latency of each tree in
both modes, in ps from the clock's top pin, as the following table lists. In shift mode
scan_clk reaches every partition's tx_clk pin 1.4 to 4.0 ps after its core_clk pin at FF
and about 15 ps after at SS, and its scan_clk pins within 21 ps of the core_clk pins. The
worst insertion is 579 ps against the 595 ps cap.

==================================  ===========  ===============  ===========  ===============
Tree and sinks                      func SS      shift SS         func FF      shift FF
==================================  ===========  ===============  ===========  ===============
core_clk, partition core_clk pins   229 to 233   241 to 245       163 to 166   169 to 173
tx_clk, partition tx_clk pins       199 to 207   254 to 261       144 to 150   171 to 177
scan_clk, partition scan_clk pins   -            12 to 14 early   -            18 to 21 early
core_clk, top registers             542 to 567   554 to 579       302 to 317   308 to 324
core_clk, SRAM clock pins           503 to 528   514 to 540       283 to 293   290 to 300
cfg_clk, top registers              544 to 547   556 to 558       288 to 291   294 to 298
==================================  ===========  ===============  ===========  ===============


The table gives the figures of the final layout T13, from its stages (extracted wires, SS
with 5% derates) and the partial sign-off run named in the last column.

==============================  ============================================  ===============
Figure                          T13                                           From
==============================  ============================================  ===============
Setup WNS and TNS, func, SS     -14.7 ps and -61.0 ps, 10 ``pN_tx_lane*``     finish stage
Setup, register paths           met in both modes at SS                       finish stage
Worst hold, func, SS and FF     -20.3 and -39.9 ps, ``pN_rx_lane*`` only      finish stage
Worst hold, shift, SS and FF    +33.0 and +23.9 ps                            finish stage
Global-route overflow           0 (2 edges over the adjustment only)          route stage
Router markers                  0                                             ECO stage
Cells, cell area                99,590, 14,153.3 um2                          finish stage
Hold buffers, SLVT share        3.1% of cell area, 7.5% of cells              finish stage
Spine utilization               51.4% (237.060 x 157.680 um)                  finish stage
Die                             239.112 x 386.100 um, 92,321 um2              floorplan
Static IR drop, VDD and VSS     3.36% and 3.00%                               ``--only ir``
==============================  ============================================  ===============

Run F10: partial sign-off of T13
================================

Run F10 ran every check of the sign-off command on the final layout of T13 but the four
that wait on the timing audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``, run D1)
and ``record``. Its summary lines are in ``signoff_elazig_nr.txt``. Twenty-one checks passed:
bench (burst and workload at 400 Gb/s), coverage, mutants, gate-level simulation, size,
equivalence, RTL match, structure, crossings, macros, grid, routing, power (219.4 mW), DRC,
LVS, corners, parasitics, levels and the three goals (both throughputs and the die area of
92,321 um2).

The next table gives what did not pass and what followed.

=============  ==================================================  =====================================
Check          Finding                                             Follow-up
=============  ==================================================  =====================================
electrical     every port buffered; only the pending row for       row removed
               port buffers had nothing left to cover
placement      the command's placement session stopped with a      'tool:' row; the router's
               range error on the rows that leave gaps under the   check_placement finds the layout
               partition rows                                      legal (own check legal-elazig_nr)
slack          -17.1 ps at 10 tx lane outputs, rx lane hold        'tool:' rows; flat timing meets on
               -20.4 / -32.4 / -39.9 ps at SS / TT / FF, both      the lanes
               from the ideal edge; register paths met
ir             3.36% on VDD (23.5 mV at u_buffer5.u_macro),        open
               3.00% on VSS, against 2.0%
=============  ==================================================  =====================================

The early run of the command on the same layout stands in for ``sdc``, ``constrained`` and
``exceptions``. Its ``constrained`` and ``exceptions`` checks pass. Its ``sdc`` check fails only
on the functional-mode scan outputs, which the constraints time with no delay outside from the
mean arrival and the command refuses (listed in the pending file).

Third pass: runs B8, T14, F11 and F12
=====================================

Where the drop of T13 was lost
------------------------------

Before the grid was changed again, the worst drop of run F10 was split by layer with
``make ir-split-elazig_nr IR_RUN=build/signoff/elazig_nr_f10`` on the T13 database. The
script writes the grid of each supply as a netlist (the router's grid model, with the layer
resistances, instance powers and bump feed points that F10 used), solves it for every node,
and follows the worst instance's drop up to its bump along the branch of most current, where
the drops add up exactly. The router's grid model gives 25.3 mV at the worst VDD pin where
the sign-off run gives 23.5 mV, and its branch currents match the run's current file only
roughly (the two models place their nodes differently), so the shares below are the router
model's. The following table gives them for both supplies.

=========================  ====================================  ====================================
Share of the worst drop    VDD, u_buffer5.u_macro (25.3 mV)      VSS, u_buffer3.u_macro (25.1 mV)
=========================  ====================================  ====================================
M1 and M2 rails            0.0 mV (the SRAM draws at its M4)     0.0 mV
Via stack, V4 to V8        1.8 mV                                2.6 mV
M4 to M7 straps            8.7 mV (M5 3.3, M6 3.4, M4 1.1)       9.2 mV (M5 3.5, M7 2.8, M6 2.0)
M8 and M9 spread           14.9 mV (M9 14.7)                     13.3 mV (M8 7.1, M9 6.2)
Bump reached               (141.5, 219.0) um, 10 um off the pin  (98.5, 219.1) um
=========================  ====================================  ====================================

Most of the VDD drop is lost on the single 2 um M9 strap that carries a bump's current away
from its feed point, and most of the rest in the SRAM's own grid between its M4 pins and the
spine's M8 mesh. The rails play no part at the worst point, which is an SRAM pin.

The per-instance power of F10 within 40 um of the worst pin is 38.7 mW. Six domain-buffer
SRAMs give 35.5 mW of it (about 5.9 mW each in the run's per-instance power),
the top's logic 2.0 mW and clock buffers 1.3 mW. The next-entry table's 7,168 flops draw
9.1 mW over the whole die (4.2% of 219.4 mW), and none of them lies within 40 um of the
worst pin, nor among the twelve largest groups within 80 um. The flow's drop estimate
(``flow/common/ir_estimate.tcl``) with the table's flops at a tenth of their power moves
the worst VDD drop from 25.5 to 25.3 mV. The table is not among the draws around the hot
spot, so its rows' clocks were not gated, and the RTL stays frozen at b015dcd.

The grid was changed at the two places that the split shows:

- Each bump lands on a slotted M9 pad (``flow/elazig_nr/bump_pads.tcl``): its strap gains a
  2 um finger on each side, 24 um long and joined by three bars, and each outer finger has a
  via array to every M8 strap of its net that it crosses. The other net's M9 strap is cut
  around the pad. The kit allows M9 shapes no wider than 2 um, so the pad is slotted.
- The SRAM grids take M5 straps of 0.408 um and M6 straps of 0.544 um (from 0.216 and
  0.288), the widest that the layers' width tables give under half their pitch, with M6
  every 2.7 um and M7 every 2.0 um (from 5.4 and 4.0 um). Wider straps also take more cuts
  in each via array.

The flow's estimate on the T13 placement, with F10's powers, judged each step before the
layout was run again, as the next table shows. Taller pads cut the other net's straps over
the SRAM row and gained nothing beyond 24 um.

===============================================  ==============  ==============
Grid on the T13 placement (flow's estimate)      VDD mV          VSS mV
===============================================  ==============  ==============
T13 grid                                         25.9            25.3
Landing pads alone, 32 um tall                   23.2            22.2
Wider SRAM M5 and M6 straps alone                23.1            21.9
Both, pads 16 um tall                            21.1            20.2
Both, pads 24 um tall                            20.8            19.4
Both, pads 24 um tall, M6 and M7 twice as dense  17.9            18.7
===============================================  ==============  ==============

Runs T14 and F12: the new grid, the scan-output gates and B8
------------------------------------------------------------

Run T14 rebuilt the top from its floorplan on commit 2002daa: the new grid, an AND with
scan_mode ahead of each of the eleven scan-output buffers (``flow/elazig_nr/stitch.tcl``),
and the views of partition B8. The RTL and the synthesized netlist are those of the freeze.
Its partial sign-off run F12 left out the checks that wait on the timing audit (``clocks``,
``sdc``, ``constrained``, ``exceptions``) and ``levels`` and ``record``. It gave the static drop
as 2.21% on VDD (15.5 mV) and 2.08% on VSS (14.6 mV) against 2.5%, from 3.36% and 3.00% in
F10, at 220.3 mW against 219.4 mW. Two findings of F12 and of the early run on T14 led to T15:

- The early run found ``scan_out[1]`` unconstrained: the clock tree stage takes chain 1 again
  in tree order and had reconnected its end straight to the output buffer, past the new AND.
  The chain now ends at the AND's input.
- ``electrical`` failed on two pins of the scan_mode net at SS (330 ps at ``u_port1/scan_mode``
  against 272 ps), loaded by the eleven gates. The gates now take scan_mode through a buffer
  of their own.

After the grid change the split of the worst drop (``make ir-split-elazig_nr`` on F12's files)
moved from the SRAM pins to standard cells between the SRAM pairs. The next table gives it.

=========================  ===============================================  =====================================
Share of the worst drop    VDD, SRAM clock buffer of u_buffer6 (17.4 mV)    VSS, a cell at (123.4, 193.3) um (17.2 mV)
=========================  ===============================================  =====================================
M1 and M2 rails            6.9 mV                                           4.0 mV
Via stack, V1 to V8        1.8 mV                                           1.1 mV
M3 to M7 straps            4.7 mV (M7 4.1)                                  1.0 mV
M8 and M9 spread           4.0 mV                                           11.1 mV (M9 7.0, M8 4.1)
=========================  ===============================================  =====================================

The router's grid model again reads higher than the sign-off run (17.4 against 15.5 mV on
VDD). The spread between bumps now sets the VSS drop, and the rails between the SRAM pairs
the VDD drop.

Runs T15, F13 and T16: scan outputs and the insertion ceiling
--------------------------------------------------------------

Run T15 rebuilt the top from its clock tree stage on commit fdb693a, with chain 1 ending at
the input of its scan-output AND and a buffer of its own on the gates' scan_mode. The top's
clock report then gave a core_clk insertion of 600.5 ps in shift mode at SS against 595 ps:
the pad buffers at the root of the top's own flops, which bring them to the partitions'
sinks, had put them past the cap. The flow now removes such a pad where the flops' mean
arrival would stand more than 8 ps past its target (commits 75c81cf and cb68698). Flat
timing on T15 and B8 passed: shift-mode hold at FF inside the partitions is +19.5 ps where it
was -3.0 ps on T13 and B7, so the ``flat_timing`` row was removed.

The partial run F13 on T15 was cut when the machine was shut down. Before the cut it passed
``bench``, ``coverage``, ``crossings``, ``equiv``, ``gatesim``, ``rtl``, ``lvs``, ``power``, ``corners``
and ``ir`` (the IR row of the pending file then had nothing under it, and was removed), and
``placement`` stopped as in F10. ``mutants`` and ``drc`` gave no verdict before the cut, and the
run's files were lost with the machine.

Run T16 rebuilt the top on commit cb68698: setup -14.5 ps at SS on the transmit lane outputs
and hold -18.2 ps (SS) and -39.7 ps (FF) on the receive lane inputs, both counted from the
ideal edge, shift-mode hold +27.7 ps (SS) and +22.9 ps (FF), 101,218 cells, 14,348.4 um2 of
cells, 51.9% of the spine and hold buffers at 3.1% of cell area. Its clock report passed
(core_clk insertion 576 of 595 ps, skew 64 of 100 ps). Its partial run F14 was cut with the
machine and left no verdict.

Run T17: the top of the whole sign-off
--------------------------------------

The first whole ``make signoff`` from a clean checkout, of commit 6dd729c, built the top
from the same flow files as T16 but gave 100,073 cells where T16 had 101,218; T16's
database was lost with the machine, so the cause was not found. Its final stage showed four
max-slew misses, the worst 386.7 ps against 320 ps at ``hold17230/Y``: delay cells of the
weakest drive that hold repair at global route had strung towards SRAM write pins
(``u_buffer6.u_macro/wdata_in[25]`` and three more), the last of each string 29 to 47 um (Manhattan) from
its pin. The ECO stage now mends slew after its hold repair and then repairs hold again
(commit 33e2bd5). The mend resized the four cells, and no max-slew, max-capacitance or
fanout miss is left. The layout of that commit is T17, which the next table compares with
T16. Its figures come from the finish stage (extracted wires, 5% derates), and the IR drop
and power from the top's sign-off run of W1 on it (the same figures in W3).

===============================  =====================  =====================
Figure                           T17                    T16
===============================  =====================  =====================
Setup slack, func, SS            -9.0 ps (tx lanes)     -14.5 ps (tx lanes)
Hold slack, func, SS and FF      -18.2, -39.7 ps        -18.2, -39.7 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +34.6, +23.3 ps        +27.7, +22.9 ps
Cells, cell area                 100,076, 14,222.1 um2  101,218, 14,348.4 um2
Hold buffers, share of area      3.5%                   3.1%
SLVT cells                       7.3%                   -
Utilization of the spine         51.7%                  51.9%
Static IR drop, VDD and VSS      2.26%, 1.98% (W1)      -
Power, typical corner            220.1 mW (W1)          -
===============================  =====================  =====================

The split of W1's worst drops (``make ir-split-elazig_nr`` on its files) is given in the
next table. The worst VDD point of W1 is a filler cell, which draws nothing; the split
follows the worst cell that draws, at the same drop. The per-instance power of W1 gives
each domain-buffer SRAM 5.9 mW, as in F10.

=========================  ==============================================  =====================================
Share of the worst drop    VDD, SRAM clock buffer of u_buffer2 (15.9 mV)   VSS, u_buffer2.u_macro (13.9 mV)
=========================  ==============================================  =====================================
M1 and M2 rails            6.8 mV                                          0.0 mV
Via stack                  1.2 mV                                          0.7 mV
M3 to M7 straps            8.0 mV (M7 7.6)                                 1.5 mV
M8 and M9 spread           3.1 mV                                          14.4 mV (M9 9.8, M8 4.5)
Power within 40 um         33.8 mW (five SRAMs 29.7 mW)                    39.1 mW (six SRAMs 35.6 mW)
=========================  ==============================================  =====================================

The router's grid model reads 19.1 and 16.6 mV where the sign-off run reads 15.9 and
13.9 mV, so the shares are the model's. The static drop is within the top's 2.5% share on
both rails.

Layout T18: rows in the channels
================================

The sign-off command's legality check runs OpenROAD's ``check_placement``, which on T17 (and
T13 before it) ended with ``vector::_M_range_check: __n (which is 1404) >= this->size()
(which is 628)`` instead of a verdict. T17's rows stand at 625 distinct heights out of the
1,425 that the core holds: the rows across the two partition rows had been taken out, so that
cells stand only in the strips and the spine. A copy of T17's sign-off database with short rows
added in one channel between partitions, at every missing height, gave ``check_placement`` a
clean verdict (``RESULT 0``, no violation), so the check indexes rows by height and needs a row
at each.

The floorplan now puts short rows back in the six channels between partitions (2,400 rows of
3.78 um, 1.08 um clear of the partitions on either side), each channel's rows under hard
placement blockages so that they hold no logic; they take the grid's rails like every other
row, and a tap in the middle of each. A first build without those taps (the blockage over the
whole channel) passed the sign-off command's legality check, but its early run failed
``tapped_rows``: 7.2% of the row length lay over 30 um from a tap, against 2%. The layout built from this floorplan is T18. The blockages moved the placer's start, so
T18 is a new placement, not T17 with rows added; its figures from the finish stage are given
next to T17's.

===============================  =====================  =====================
Figure                           T18                    T17
===============================  =====================  =====================
Setup slack, func, SS            -15.1 ps (tx lanes)    -9.0 ps (tx lanes)
Hold slack, func, SS and FF      -18.2, -39.7 ps        -18.2, -39.7 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +24.8, +23.7 ps        +34.6, +23.3 ps
Setup slack, shift, SS           +791.8 ps              +726.0 ps
Cells, cell area                 104,981, 14,492.9 um2  100,076, 14,222.1 um2
Hold buffers, share of area      3.1%                   3.5%
SLVT cells                       8.0%                   7.3%
Utilization of the spine         52.4%                  51.7%
Global route overflow, DRC       0, 0                   0, 0
===============================  =====================  =====================

Run F14, a partial sign-off of that first build (``--only placement,grid,lvs,macros``), passed
all four checks: ``placement`` 4 of 4 with ``check_placement`` clean, ``grid`` 7 of 7,
``macros`` 15 of 15 and ``lvs`` 7 of 7. The table gives T18, the build with the taps; the
taps moved the placer's start again, so its figures differ from the first build's (setup
-9.2 ps on the transmit lanes, 104,238 cells). The worst setup path of T18 at SS ends at
``p5_tx_lane1[29]``, counted from the ideal edge as before. Run F15, a partial sign-off of T18
(``--only placement,grid``), passed both: ``placement`` 4 of 4, with ``check_placement`` clean,
and ``grid`` 7 of 7; the command's early run on T18's final DEF passed ``placement``
(``tapped_rows`` included). The pending row on the placement session was removed, and the
whole run W7 was started on T18 (``release.rst``, section 6).

In W7 the command's ``placement`` passed on T18 (4 of 4 items). The project's flat timing,
run on W7's exports of T18 and B9 while W7's timing audit went on, failed one path class:
partition to partition, functional mode, SS setup, -23.8 ps at 1 of 14 endpoints (T17: +177.6
ps). The path is the scan link from ``u_port3``, the north-east partition, to ``u_port4``, the
south-west one: ``u_port3/eg_word_q[29]`` (QN) through nine top-level ``BUFx2`` repair buffers
across the spine (about 520 ps) into the SI pin of ``u_port4/u_regs.reg_rdata[6]``, with the
launch clock at 508.8 ps and the capture clock at 440.9 ps. In the functional mode scan_en holds
every scan multiplexer on D, and in shift mode the same path has +9,025.2 ps; but the flat check
times SI pins in both modes and fails it, and flat timing is the stand-in of the lane-budget
'tool:' rows. Every other own check passed on T18 (clock reports: 576 of 595 ps and 64 of
100 ps at the top, 333 of 350 ps flat; hold tables; SLVT; channels; legality; scan shift;
four-state simulation).

T18 is a new placement (the blockages and taps moved the placer's start), and the scan link's
buffering came out 200 ps slower there; the channel rows do not lie on the path. A layout whose
own checks fail is no candidate for a release, and no second whole run fitted in the time left,
so the channel rows were taken out of the flow again: the top builds T17, whose own checks all
pass, and the placement row is back in ``signoff/pending`` as 'tool:', now with its cause found
(the check needs a row at every height) and a fix shown. Taking the rows up again needs the
scan link from ``u_port3`` to ``u_port4`` timed in the top's flow (the partitions' functional
views carry no check on their scan inputs, so the top's repair does not see the link's SI pin),
or a chain order without a link across the die.

Layout T19: channel rows with timed scan links
==============================================

T19 takes up T18's floorplan again (short rows with a tap in each channel between partitions,
under hard placement blockages), now on the partition layout B10, whose functional views carry
checks on ``scan_in`` (``partition_backend.rst``, run B10). The top's flow reads those views,
so its functional-mode timing and repair see every scan link between partitions. T19 was built
on commit 1328935 in 6 minutes 34 seconds, from synthesis (unchanged) to the final database.

===============================  =====================  =====================
Figure                           T19                    T18
===============================  =====================  =====================
Setup slack, func, SS            -8.0 ps (tx lanes)     -15.1 ps (tx lanes)
Hold slack, func, SS and FF      -19.2, -39.1 ps        -18.2, -39.7 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +34.9, +23.3 ps        +24.8, +23.7 ps
Setup slack, shift, SS           +753.6 ps              +791.8 ps
Cells, cell area                 107,289, 14,668.0 um2  104,981, 14,492.9 um2
Hold buffers, share of area      4.2%                   3.1%
SLVT cells                       9.0%                   8.0%
Utilization of the spine         52.9%                  52.4%
Global route overflow, DRC       3 edges, 0             0, 0
===============================  =====================  =====================

The global router left 3 gcell edges one track over their adjusted capacity, each with free
tracks; the detailed router ended with no violation. In the top's own timing of T19 (flow
extraction) the 15 timed scan links into partition ``scan_in`` pins have at least +173.5 ps of
setup at SS in the functional mode (``u_port3`` to ``u_port4``, the link across the die) and
+97.2 ps of hold at FF.

Run F16 is a partial sign-off of T19 (``--only placement``): ``placement`` passed 4 of 4 items,
with ``check_placement`` clean, and the command noted that nothing failed under the pending row
on its placement session; the row was removed. The project's flat timing was then run on the
flow's own extraction of T19 and B10 (not the sign-off exports, which need a sign-off run) and
passed: partition to partition +173.6 ps setup at SS in the functional mode (the same link,
-23.8 ps on T18), +6.3 ps setup inside the top, +407.8 ps on the transmit lanes and +102.6 ps
hold on the receive lanes at FF.

Layout T20: windows at the ingress, credit-first reads
======================================================

T20 is the top of commit 18e74c4, whose ingress offers each domain the head or the next word of
every input port and whose read ports grant the port with the most egress credits. Synthesis
gives 90,366 cells (81,821 on T19). The floorplan sizes the spine for 52% from the synthesized
area, so the spine grew from 157.7 to 166.1 um and the die to 239.112 x 394.470 um (94,322 um2,
against the 95,000 um2 of the outline goal). At that height the M8 pair count of the grid
rounded up to a pitch of 5.97 um, below the 6 um that wide M8 takes, and the grid stopped the
floorplan (PDN-0175); the count now rounds down (6.064 um). A first synthesis with a tail lookup
per offered word gave 93,478 cells and a 95,162 um2 die, over the goal; the write tail now comes
from the granted queue. T20 was built from a clean clone in about 7 minutes, both levels, on
the partition of B10, whose netlist and views came out byte for byte as B10's (sha256 in the
hand-off manifest of W9).

===============================  =====================  =====================
Figure                           T20                    T19
===============================  =====================  =====================
Setup slack, func, SS            -26.7 ps (tx lanes)    -8.0 ps (tx lanes)
Setup slack inside the top, SS   +45.0 ps               -
Hold slack, func, SS and FF      -19.2, -39.1 ps        -19.2, -39.1 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +24.1, +23.8 ps        +34.9, +23.3 ps
Setup slack, shift, SS           +730.6 ps              +753.6 ps
Cells, cell area                 115,127, 15,607.9 um2  107,289, 14,668.0 um2
Hold buffers, share of area      3.1%                   4.2%
SLVT cells                       10.6%                  9.0%
Utilization of the spine         52.5%                  52.9%
Global route overflow, DRC       3 edges, 0             3 edges, 0
===============================  =====================  =====================

The figures are the flow's own timing on its extraction. The transmit lanes lose 18.7 ps
against T19 because the taller spine lengthens the tx_clk trunk: ``u_port6/tx_clk`` is reached
at 220.7 ps at SS (about 200 ps on T19), and the lane budget is counted from the ideal edge at
the top (the 'tool:' row in ``signoff/pending``). The worst register path inside the top runs
from a head's domain bits (``u_ingress.g_port[2].u_buffer.head_slot[66]``) through the choice of
its domain's reference to a comparison row (``g_row[2].g_column[4]``), as on the earlier
layouts; the grant paths of the window are not among the five worst.

Layout T21: the top's flops padded 12 ps earlier
================================================

On T20 the project's clock report put the top's core_clk insertion at 603.3 ps in shift mode at
SS, over the 595 ps cap (``own_checks.rst``, section 10). The clock-tree stage pads the top's
flops at their root until their mean arrival reaches the partitions' mean sink arrival; their
tree then spreads about 22 ps past that mean, and scan_clk reaches the root multiplexers 11.6
ps after core_clk. T21 (commit aa72aa6) pads them to a target 12 ps earlier, which takes one
pad of six away: their mean arrival at the end of the stage is 534.4 ps (559.2 ps on T20). The
rest of the flow is unchanged, and T21 was built from a clean clone.

===============================  =====================  =====================
Figure                           T21                    T20
===============================  =====================  =====================
core_clk at the top flops, SS    572.8 ps latest        591.7 ps latest
(flow, functional mode)
Setup slack, func, SS            -10.2 ps (tx lanes)    -26.7 ps (tx lanes)
Setup slack inside the top, SS   +43.0 ps               +45.0 ps
Hold slack, func, SS and FF      -19.2, -39.1 ps        -19.2, -39.1 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +24.2, +23.4 ps        +24.1, +23.8 ps
Setup slack, shift, SS           +764.4 ps              +730.6 ps
Cells, cell area                 114,434, 15,619.3 um2  115,127, 15,607.9 um2
Hold buffers, share of area      2.7%                   3.1%
SLVT cells                       11.7%                  10.6%
Utilization of the spine         52.5%                  52.5%
Global route overflow, DRC       3 edges, 0             3 edges, 0
===============================  =====================  =====================

The figures are the flow's own timing on its extraction. The die and the floorplan are T20's.
The transmit lanes' worst output moved from -26.7 to -10.2 ps with the new placement and routing,
for a cause not looked into, and stays under the 'tool:' row; the repair of hold took fewer
buffers.

Layout T22: slot buffers on a taller spine
==========================================

T22 is the top of commit e1c393c, whose output ports each hold a slot buffer of six slots with two
read lanes (the specification, section 8.2). Synthesis gives 115,446 cells of 15,750.5 um2 (90,366
and 12,377.5 um2 on T21), 17,306.7 um2 with flops counted as scan flops. The floorplan sizes the
spine for 52% from that area, so the spine grew from 166.1 to 199.3 um (738 rows) and the die to
239.112 x 427.680 um (102,263 um2, against the 107,000 um2 of the outline goal); the M8 pair pitch
is 6.018 um. The partition is B10, rebuilt byte for byte (netlist, DEF, GDS and views). T22 was
built in about 6 minutes from synthesis to the final database, and built again from a clean clone
in run W12 with the same final DEF (sha256 86dec460...).

Three trial builds led to the flow of e1c393c; their figures are the flow's own.

- T22a, with the flow of T21: the route stage's repair split each centre net of the core_clk,
  scan_clk and tx_clk trunks behind two BUFx2 cells, and half of the partitions' tx_clk pins
  came 89 ps late (``u_port6/tx_clk`` at 293.5 ps), so the transmit lanes missed by 99.8 ps from
  the ideal edge. The trunk nets are now kept from the repairs (dont_touch) once the clock-tree
  stage has built them.
- T22b: the lanes came back to -18.4 ps, but the top's flops reached 591.7 ps (functional) and
  603.7 ps (shift) at SS in the flat clock report on the flow's extraction, over the 595 ps cap.
  The clock-tree stage had estimated the partition pins at 328.4 ps, where the extraction gave
  239.5 to 242.0 ps: the estimator took the trunk nets, which end at block pins, for signal nets
  with the plain signal wire values. The flops, padded to 12 ps before that estimate of the
  partitions' sinks, came about 66 ps after the real ones. The trunks are now estimated with
  M7's wire values, where the router's hook routes them (231.8 ps estimated, 237.9 extracted).
- T22c: with that estimate and the 12 ps early target, no pad was taken, and the SRAM clock pins
  and the earliest top flops spread 98.0 ps from the latest partition sinks, against the 100 ps
  skew cap. The flops are now padded to the partitions' sinks themselves (one pad).

The ECO stage's slew repair aims 5% under the limits, since the sign-off extraction read up to
1.3% more slew than the flow's at the three pins that T21 left over the limit.

===============================  =====================  =====================
Figure                           T22                    T21
===============================  =====================  =====================
Setup slack, func, SS            -19.4 ps (tx lanes)    -10.2 ps (tx lanes)
Hold slack, func, SS and FF      -19.3, -39.2 ps        -19.2, -39.1 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +34.3, +21.8 ps        +24.2, +23.4 ps
Setup slack, shift, SS           +771.4 ps              +764.4 ps
Cells, cell area                 142,243, 19,435.7 um2  114,434, 15,619.3 um2
Hold buffers, share of area      2.3%                   2.7%
SLVT cells                       11.9%                  11.7%
Utilization of the spine         51.8%                  52.5%
Slew, capacitance, fanout        no violator            no violator
(flow extraction)
Global route overflow, DRC       1 edge, 0              3 edges, 0
===============================  =====================  =====================

The project's flat timing and flat clock report were run on the flow's own extraction of T22
and B10 (one SPEF per level, the SS extraction, read at SS and FF; not the sign-off exports) and
passed: +60.2 ps setup inside the top at SS, +318.6 ps partition to top, +91.0 ps top to partition,
+408.4 ps on the transmit lanes, +102.6 ps hold on the receive lanes at FF in the functional mode
and +54.8 ps in shift mode; core_clk insertion 535.5 ps (functional) and 547.5 ps (shift) at SS,
skew across the hierarchy 87.6 ps. The worst register path inside the top at SS runs in the
ingress, from an input buffer's role select (``u_ingress.g_port[2].u_buffer.role_select[3]``) to
a write arbiter's word register; in T22c it started in a slot buffer's word multiplexer
(``u_egress.gen_port[2].u_port.second_select_q``), with +33.6 ps.

The sign-off runs W12a and W12 on T22 (``release.rst``, section 12) ended the top's ``rtl`` check
with an error: the Yosys session that reads the RTL for the check was stopped by the machine's
out-of-memory killer at about 26 GB. The slot buffer's position function wrapped its sum with a
32-bit modulo by ``EG_SLOTS``, and the check maps each of the 32 modulo operators of a port to
gates before it optimizes: one port came to 980,098 gates in a session of 3.2 GB (the check's
own commands on that module alone), against 12,994 gates in 96 MB once the sum is wrapped by one
subtraction. The positions and offsets lie below ``EG_SLOTS``, so the two functions agree on
every reachable value.

Layout T23: the slot buffer without dividers
============================================

T23 is the top of the RTL with the position function wrapped by a subtraction, on the flow of
e1c393c and the partition B10. Synthesis gives 115,293 cells of 15,691.8 um2 (17,248.0 um2 with
scan flops); the spine is 198.720 um (736 rows) and the die 239.112 x 427.140 um (102,134 um2).

===============================  =====================  =====================
Figure                           T23                    T22
===============================  =====================  =====================
Setup slack, func, SS            -16.0 ps (tx lanes)    -19.4 ps (tx lanes)
Hold slack, func, SS and FF      -19.4, -39.2 ps        -19.3, -39.2 ps
                                 (rx lanes)             (rx lanes)
Hold slack, shift, SS and FF     +28.2, +21.9 ps        +34.3, +21.8 ps
Setup slack, shift, SS           +765.0 ps              +771.4 ps
Cells, cell area                 140,035, 19,400.1 um2  142,243, 19,435.7 um2
Hold buffers, share of area      1.6%                   2.3%
SLVT cells                       14.0%                  11.9%
Utilization of the spine         51.9%                  51.8%
Slew, capacitance, fanout        no violator            no violator
(flow extraction)
Global route overflow, DRC       2 edges, 0             1 edge, 0
===============================  =====================  =====================

The project's flat timing and flat clock report on the flow's own extraction of T23 and B10 (as
for T22) passed: +65.1 ps setup inside the top at SS (a queue's lookup address register),
+310.3 ps partition to top, +50.3 ps top to partition, +408.0 ps on the transmit lanes, +102.5
ps hold on the receive lanes at FF in the functional mode and +49.7 ps in shift mode; core_clk
insertion 513.5 ps (functional) and 524.8 ps (shift) at SS, skew across the hierarchy 90.1 ps.
