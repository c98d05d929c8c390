==================================================
Run G1: cfg_ack with cfg_clk stopped, gate level
==================================================

The first whole sign-off run of the partition (run F1) simulated the testbench on the
synthesized and final netlists from random start states. The ``clocks_stopped`` run failed
from every start:

::

   fail synth/test=clocks_stopped: fails from seed1, seed2, ones: BENCH FAIL: 1 errors,
   after: [43020.123 ns] BENCH ERROR: cfg_ack is 1 with cfg_clk stopped after rst_n

The register port's acknowledge came from a cfg_clk flop with a synchronous reset. With
cfg_clk held still through and after ``rst_n``, the flop never sees an edge and keeps its
power-up value. The RTL run passes because the two-state simulator starts every flop at 0.

``cfg_ack`` is now the flop ANDed with the cfg side's reset synchronizer output, which
clears without a clock. The register bridge unit tests pass, and the ``clocks_stopped`` run
passes in the four-state simulator with ``cfg_ack`` at 0.

Run G2 (the top's sign-off run F5) failed the same run in gate-level simulation from random
starts, with six errors, among them:

::

   BENCH ERROR: port 5 PORT_STATUS with its clock stopped (8504) reads 00000008, expected 00000000
   BENCH ERROR: port 5 RX_WORDS with its clock stopped (851c) reads 00000003, expected 00000000

At the top, the partitions are simulated as RTL from random flop values. The testbench held
every reset low from time zero, so a reset synchronizer that started at 1 never saw a falling
edge of its asynchronous reset and reported port 5's receive side alive with its clock stopped.
In silicon the reset acts on its level. The testbench now raises the resets at time zero and
drops them 1 ns later, so every asynchronous reset sees its falling edge, as a four-state
simulator sees the change from X to 0.
