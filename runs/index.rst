==============
Elazig-NR runs
==============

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
S4      elazig_nr   synth., queues    -           -           -           -         -      11,460.8   top_backend.rst
Q1      elazig_nr   bench, coverage   -           -           -           -         -      -          mutants.rst
Q2      elazig_nr   mutants           -           -           -           -         -      -          mutants.rst
B4      nr_port     final             +85.8       0           +18.1       0         0      3,391.3    partition_backend.rst
B5      nr_port     final             +80.6       0           +16.6       0         0      3,205.2    partition_backend.rst
B6      nr_port     final             +56.7       0           +22.4       0         0      3,355.0    partition_backend.rst
B7      nr_port     final, ECO        +62.6       0           +20.1       0         0      3,209.1    partition_backend.rst
F6      nr_port     sign-off (fail)   -           -           -           -         -      3,209.1    partition_backend.rst
F7      nr_port     sign-off, cut     -           -           -           -         -      3,209.1    partition_backend.rst
F8      nr_port     sign-off (fail)   +88.2       0           +19.3       0         0      3,209.1    partition_backend.rst
F9      nr_port     sign-off (PASS)   +88.2       0           +19.3       0         0      3,209.1    partition_backend.rst
T7      elazig_nr   final (old RTL)   +10.0       0           -39.8       0         0      7,257.0    top_backend.rst
T8      elazig_nr   placement         -67.0       -           -           -         -      13,721.2   top_backend.rst
T9      elazig_nr   routed            -13.9       -           -39.7       0         19     -          top_backend.rst
T10     elazig_nr   final             -15.1       -           -40.0       0         0      14,306.4   top_backend.rst
T11     elazig_nr   routed            -18.6       -           -40.0       0         0      -          top_backend.rst
T12     elazig_nr   routed            -18.0       -           -40.0       0         0      -          top_backend.rst
T13     elazig_nr   final, ECO        -14.7       -61.0       -39.9       0         0      14,153.3   top_backend.rst
D1      elazig_nr   audit session     -           -           -           -         -      -          top_audit.rst
F10     elazig_nr   partial sign-off  -17.1       -89.7       -39.9       0         0      14,153.3   top_backend.rst
B8      nr_port     final, ECO        +77.2       0           +20.1       0         0      3,223.0    partition_backend.rst
F11     nr_port     sign-off (PASS)   +82.0       0           +19.4       0         0      3,223.0    partition_backend.rst
T14     elazig_nr   final, ECO        -21.8       -           -39.7       0         0      14,431.5   top_backend.rst
F12     elazig_nr   partial, cut      -18.2       -           -39.7       0         -      14,431.5   top_backend.rst
T15     elazig_nr   final, ECO        -13.0       -           -39.7       0         0      14,482.9   top_backend.rst
F13     elazig_nr   partial, cut      -           -           -           -         -      14,482.9   top_backend.rst
T16     elazig_nr   final, ECO        -14.5       -           -39.7       0         0      14,348.4   top_backend.rst
B9      nr_port     final, ECO        +77.2       0           +20.1       0         0      3,223.0    release.rst
T17     elazig_nr   final, ECO        -9.0        -           -39.7       0         0      14,222.1   top_backend.rst
W1      both        whole, stopped    -7.8        -29.9       -39.7       0         -      14,222.1   release.rst
W2      both        whole, stopped    -           -           -           -         -      14,222.1   release.rst
W3      nr_port     whole (PASS)      +82.0       0           +19.4       0         0      3,223.0    release.rst
W3      elazig_nr   whole (OPEN)      -7.8        -29.9       -39.7       0         0      14,222.1   release.rst
W4      nr_port     whole (PASS)      +82.0       0           +19.4       0         0      3,223.0    release.rst
W4      elazig_nr   whole (OPEN)      -7.8        -29.9       -39.7       0         0      14,222.1   release.rst
W5      both        whole, cut        -           -           -           -         -      -          release.rst
W6      nr_port     whole (PASS)      +82.0       0           +19.4       0         0      3,223.0    release.rst
W6      elazig_nr   whole (OPEN)      -7.8        -29.9       -39.7       0         0      14,222.1   release.rst
F14     elazig_nr   partial sign-off  -           -           -           -         -      14,472.3   top_backend.rst
T18     elazig_nr   final, ECO        -15.1       -           -39.7       0         0      14,492.9   top_backend.rst
F15     elazig_nr   partial sign-off  -           -           -           -         -      14,492.9   top_backend.rst
W7      nr_port     whole (PASS)      +82.0       0           +19.4       0         0      3,223.0    release.rst
W7      elazig_nr   whole (FAIL)      -13.7       -62.5       -39.7       0         0      14,492.9   release.rst
B10     nr_port     final, ECO        +62.6       0           +20.1       0         0      3,220.0    partition_backend.rst
T19     elazig_nr   final, ECO        -8.0        -           -39.1       3         0      14,668.0   top_backend.rst
F16     elazig_nr   partial sign-off  -           -           -           -         -      14,668.0   top_backend.rst
F17     nr_port     sign-off (fail)   +88.0       0           +19.3       0         0      3,220.0    partition_backend.rst
W8      nr_port     whole (PASS)      +88.0       0           +19.3       0         0      3,220.0    release.rst
W8      elazig_nr   whole (FAIL)      -5.8        -15.6       -39.2       3         0      14,668.0   release.rst
F18     elazig_nr   early, final DEF  -           -           -           -         -      14,668.0   release.rst
D2      elazig_nr   search probe      -           -           -           -         -      -          top_audit.rst
W9      nr_port     whole (PASS)      +88.0       0           +19.3       0         0      3,220.0    release.rst
W9      elazig_nr   whole (OPEN)      -5.8        -15.6       -39.2       3         0      14,668.0   release.rst
Q3      elazig_nr   bench (fail)      -           -           -           -         -      -          mutants.rst
Q4      elazig_nr   bench             -           -           -           -         -      -          mutants.rst
T20     elazig_nr   final, ECO        -26.7       -           -39.1       3         0      15,607.9   top_backend.rst
W10     nr_port     whole (PASS)      +88.0       0           +19.3       0         0      3,220.0    release.rst
W10     elazig_nr   partial runs      -25.7       -424.1      -39.2       3         0      15,607.9   release.rst
T21     elazig_nr   final, ECO        -10.2       -           -39.1       3         0      15,619.3   top_backend.rst
W11     nr_port     whole (PASS)      +88.0       0           +19.3       0         0      3,220.0    release.rst
W11     elazig_nr   partial runs      -10.2       -52.8       -39.2       3         0      15,619.3   release.rst
Q5      elazig_nr   bench (fail)      -           -           -           -         -      -          mutants.rst
Q6      elazig_nr   bench             -           -           -           -         -      -          mutants.rst
T22     elazig_nr   final, ECO        -19.4       -           -39.2       1         0      19,435.7   top_backend.rst
W12a    both        whole (stopped)   -           -           -           -         -      19,435.7   release.rst
W12     both        whole (stopped)   -19.0       -154.1      -39.2       1         0      19,435.7   release.rst
T23     elazig_nr   final, ECO        -16.0       -           -39.2       2         0      19,400.1   top_backend.rst
W13     nr_port     whole (PASS)      +88.0       0           +19.3       0         0      3,220.0    release.rst
W13     elazig_nr   whole (FAIL)      -16.1       -94.1       -39.2       2         0      19,400.1   release.rst
W13b    elazig_nr   power, ir (FAIL)  -           -           -           -         -      19,400.1   release.rst
B11     nr_port     final, ECO        +51.2       0           +20.1       0         0      3,188.5    partition_backend.rst
T24a    elazig_nr   final, ECO        -79.8       -           -88.8       1         47     20,060.4   top_backend.rst
F19     elazig_nr   power, ir (FAIL)  -           -           -           -         -      20,060.4   top_backend.rst
T24b    elazig_nr   final, ECO        -98.5       -           -88.3       1         87     20,041.9   top_backend.rst
F20     elazig_nr   power, ir         -           -           -           -         -      20,041.9   top_backend.rst
T24     elazig_nr   final, ECO        -76.2       -           -88.5       -         0      20,315.2   top_backend.rst
T25     elazig_nr   final, ECO        -80.4       -           -88.5       1         0      20,269.3   top_backend.rst
Q7      elazig_nr   bench             -           -           -           -         -      -          mutants.rst
W14     both        whole (stopped)   -           -           -           -         -      -          release.rst
W15     nr_port     whole (PASS)      +79.7       0           +19.0       0         0      3,188.5    release.rst
W15     elazig_nr   whole (FAIL)      -79.1       -35,010.0   -88.9       -         0      20,269.3   release.rst
======  ==========  ================  ==========  ==========  ==========  ========  =====  =========  ==========================

The testbench and mutant runs are recorded in ``mutants.rst``, and the project's own checks in
``own_checks.rst``. ``signoff.csv`` holds the
figures of both levels as recorded by run W15 (B11 and T25), which later runs are compared
with. ``signoff_w15_*.txt`` hold the summary lines of W15, ``signoff_w13_*.txt`` hold the summary lines of W13 and ``signoff_w13b_elazig_nr.txt`` those of W13b, ``signoff_w12_elazig_nr.txt`` those of the top in W12 up to its stop, ``signoff_w10_*.txt`` and ``signoff_w11_*.txt`` the summary lines
of the partial runs of W10 and W11, ``signoff_w9_nr_port.txt`` and ``signoff_w9_elazig_nr.txt``
those of both levels' sign-off in W9 (release 1.2), ``signoff_nr_port.txt`` and ``signoff_elazig_nr.txt`` those of
run W6 (release 1.1), and ``signoff_w8_nr_port.txt`` and ``signoff_w8_elazig_nr.txt`` those of
run W8. The top's hold figures from T7 on are the receive lane inputs, counted
from the ideal edge; register paths meet there. The W rows give the top's sign-off figures, and
W1's are those of its top run before it was stopped.
