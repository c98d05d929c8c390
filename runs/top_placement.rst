==============================
Run P3: top placement
==============================

The first timing-driven placement of the top with the partition's placed views missed
core_clk by 68.4 ps at SS with derates. The worst path ran through one weak buffer
(an ``xp`` size) that the placer's repair had put on a long spine net, which alone added
134 ps.

Weak cells (``*xp*``, ``*x1p*``) were barred from the top's repairs, as in the partition.
The next placement met every clock.

The table gives the worst setup slack before and after, at SS with 5% derates, the stated
uncertainty, ideal clocks and estimated wires.

=========  ==========  ==========
Clock      Before      After
=========  ==========  ==========
core_clk   -68.4 ps    +38.4 ps
tx_clk     not read    +275.8 ps
p*_rx_clk  not read    +275.9 ps
cfg_clk    not read    +756.4 ps
=========  ==========  ==========

The spine came out 102.6 um tall instead of the planned 64.5 um, because the top's cell area
is 5,615 um2 rather than 1,900. The die is 212.544 x 293.220 um. Utilization as the plan
defines it (cells and SRAMs over the spine) reads 55.8% after placement, against 52% at
sizing. A trial global route (not part of the flow) showed 255 overflowing edges, 0.2% of the
die above 100%.
