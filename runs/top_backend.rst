==============================================
Runs T1 to T6 and F4: top to GDS and sign-off
==============================================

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
