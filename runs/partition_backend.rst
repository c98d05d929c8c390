=================================================
Runs B1 to B3 and F1 to F2: partition to sign-off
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
