=======================================
Run S1 and S2: partition size and depth
=======================================

The first synthesis of ``nr_port`` (run S1, ``FIFO_DEPTH`` = 16, slow corner, before scan
flops) gave 11,599 cells, 4,653 of them registers, and 2,106.8 um2. The plan asks for the
depth within 16 to 24 that brings the partition nearest 22,000 cells, and for a correction of
the planned size when the partition falls short of it.

The depth was set to 24 in ``nr_pkg``. Run S2 gave the figures below.

The table compares the two syntheses.

=====================  ==============  ==============
Figure                 S1 (depth 16)   S2 (depth 24)
=====================  ==============  ==============
Cells                  11,599          13,303
Registers              4,653           5,789
Clock gates            not recorded    48
Standard-cell area     2,106.8 um2     2,516.0 um2
=====================  ==============  ==============

Even at 24 the partition stays well below the planned 22,000 cells, so the specification now
carries the measured size. The top's synthesis (run S3, partitions as black boxes) gave
40,525 cells against the planned 16,000. Most of the difference lies in the ingress (eight
input buffers, the registered comparison rows and the 8 x 64-bit write crossbar).
