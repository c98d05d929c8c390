=============
Elazig-NR runs
=============

Every run that decided something is listed in the table below, with the stage it reached.
Slack is at SS with 5% derates and the stated uncertainty (hold also at FF). Figures at
placement use estimated wires and ideal clocks. A dash marks a figure that the run did not
produce.

======  ==========  ================  ==========  ==========  ==========  ========  =====  =========  ==========================
Run     Level       Stage reached     WNS (ps)    TNS (ps)    Hold (ps)   Overflow  DRC    Area um2   Record
======  ==========  ================  ==========  ==========  ==========  ========  =====  =========  ==========================
S1      nr_port     synthesis         -           -           -           -         -      2,106.8    synthesis_depth.rst
S2      nr_port     synthesis         -           -           -           -         -      2,516.0    synthesis_depth.rst
P1      nr_port     placement, d. 16  +173.8      0           -           -         -      -          synthesis_depth.rst
P2      nr_port     placement, d. 24  +152.7      0           +17.4       -         -      3,067.0    synthesis_depth.rst
S3      elazig_nr   synthesis         -           -           -           -         -      5,578      synthesis_depth.rst
P3      elazig_nr   placement         +38.4       0           -           -         -      5,615      top_placement.rst
B1      nr_port     final             +65.9       0           +5.3        0         0      3,279      partition_backend.rst
F1      nr_port     sign-off          +34.8       0           +4.9        0         0      3,279      partition_backend.rst
G1      both        gate simulation   -           -           -           -         -      -          gatesim_cfg_ack.rst
B3      nr_port     final             +103.1      0           +7.7        0         0      3,324.2    partition_backend.rst
F3      nr_port     sign-off (PASS)   +103.1      0           +7.7        0         0      3,324.2    partition_backend.rst
T6      elazig_nr   final             -66.5       -34,790     -69.2       0         4      6,865      top_backend.rst
F4      elazig_nr   sign-off, cut     -66.5       -34,790     -69.2       0         0      6,865      top_backend.rst
F5      elazig_nr   sign-off (open)   -66.5       -34,790     -69.2       0         0      6,865      top_backend.rst
======  ==========  ================  ==========  ==========  ==========  ========  =====  =========  ==========================

The testbench and mutant runs are recorded in ``mutants.rst``. ``signoff.csv`` holds the
partition's figures as recorded by its sign-off run F3, and ``signoff_nr_port.txt`` the
summary lines of that run.
