=====================================================
Run D1: why the top's timing audit does not end
=====================================================

In run F5 the whole sign-off run of the top gave no verdict on ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record``. These wait on the
timing audit, one session of the timer for each mode at SS, which had run 48 minutes when the
run was cut. The partition's audit sessions end in about ten minutes.

Run D1 repeated the functional-mode audit session of F5 on F5's layout, parasitics and
constraints, as the sign-off command had written it, with one line added before each step and
before each port to print the time. Nothing else in the session was changed. A second session
timed single searches from chosen ports on the same database.

1 What was seen
===============

The session spends its time in two places. The census of paths between each pair of clocks
took 36 minutes (697 s from ``core_clk``, 338 s from ``tx_clk``, 144 s from ``cfg_clk`` and
126 to 150 s from each receive clock). The census of ports then traces each port alone, with
one search from it (inputs) or to it (outputs). The sign-off command groups the bits of a bus
only in its early runs, so the top's 1,409 ports are each searched once before the exceptions
are applied and once after.

The next table gives the time of single searches on the F5 database (one thread, SS, func).

==========================================  =========  ========================
Search                                      Paths      Time
==========================================  =========  ========================
full timing update                          all        297 s
from ``p0_rx_lane0[5]``                     2          9.7 s
from ``p0_rx_lane0[6]``                     2          10.0 s
from ``cfg_wdata[3]`` (reference pin)       2          10.7 s
from ``p0_link_rst_n``                      2          10.0 s
through ``p0_rx_lane0[7]``                  2          12.7 s
to ``p0_tx_lane0[5]``                       2          0.006 s
==========================================  =========  ========================

A search from an input costs about 10 s whether or not its input delay has a reference pin,
so the known case of a clock selected ahead of the reference pin is not the cause here. The
top has 713 inputs that are not clocks (640 receive lane bits, the register port, scan
inputs, resets and link resets), which makes about two hours for each of the two port censuses, and about 5.4
hours for the session with the clock-pair censuses. In D1 the cfg ports and the first 160
receive lane bits took 10 to 14 s each, as the single searches predicted. The session was
stopped at the 280th port.

2 Result
========

The audit of a top with this many input ports does not end within the sign-off command's
time-out (three hours at ``patience = 3``). No design or constraint causes it: each search
returns two paths, and its cost follows the size of the timing graph. The items that wait on
the audit are listed in ``signoff/pending`` as faults of the command, and stand-ins cover
them: the early run of the sign-off command on the final layout (``sdc``, ``constrained`` and
``exceptions``, with the bits of a bus traced together) and the project's clock reports (the
insertion, skew and sinks behind ``clocks``).

3 In run W3
===========

In the whole sign-off W3 (version 1.6d of the command, on the machine of that run) the top's
functional-mode audit session ran from 04:11 to about 06:44 UTC, about 2 hours 32 minutes, and
the shift-mode one about 2 hours 13 minutes, both within the three-hour time-out. The session
still searches each port alone (its list of alike ports is empty, as in D1); what made it
shorter was not looked into. ``clocks``, ``sdc`` and ``exceptions`` passed, and
``constrained`` gave its first verdict on the top's final layout, with eight shift-mode scan
outputs unconstrained (``release.rst``).

4 Probe D2 on T19
=================

W8's functional-mode audit on T19 ran past its 240-minute time-out; its output file shows that
it had finished the census before the exceptions and reached port 1,354 of 1,361 in the census
after them. Of those ports, 688 are inputs that are not clocks and 673 are outputs.

D2 timed single searches on W8's database and SS parasitics, with the constraints of commit
1328935 and every clock propagated, on one thread, with ``scripts/port_search_probe.tcl``
(11:39 to 11:54 UTC on 2026-12-23, beside the audit session of run W9):

==========================================  =========  ========================
Search                                      Paths      Time
==========================================  =========  ========================
full timing update                          all        251 s
from each of 32 inputs (receive lanes,      2 each     7.1 s on average
register port, link resets, a clock)                   (5.6 to 10.0 s)
to each of 30 outputs                       2 each     3 ms on average
                                                       (at most 14 ms)
==========================================  =========  ========================

As in D1, a search from an input costs about a whole arrival update of the graph, whatever the
input's fan-out, and a search to an output costs almost nothing. With 688 inputs this makes
about 80 minutes for each of the two port censuses on this machine, and more with other runs
beside it. The time that the audit takes therefore follows the number of input ports, the size of the timing graph and the load of the
machine; no single port or constraint dominates it. Why W3 and W6 ended in about 2 hours 30
minutes was not found.
