=================================================
Own checks on the final layouts F3 and F5
=================================================

The partition's final layout of run F3 and the top's final layout of run F5 were measured by
three of the project's own checks: flat timing across the hierarchy, the hold-buffer table and
the clock report. Sign-off does not measure these figures. Each check is a make target in
``mk/checks.mk`` and is seen to fail on a bad input kept under ``tests/cases``.

1 Results
=========

The table gives each check's verdict on F3 and F5 with its worst figure.

=======================  ==========================  =======  =================================================
Check                    Target                      Verdict  Worst figure
=======================  ==========================  =======  =================================================
Flat timing              ``flat-timing``             FAIL     hold -25.6 ps, shift, FF, partition synchronizers
Hold buffers, partition  ``hold-table-nr_port``      PASS     5.80% of the cell area, limit 8%
Hold buffers, top        ``hold-table-elazig_nr``    PASS     2.29% of the cell area, limit 10%
Clocks, partition        ``clock-report-nr_port``    PASS     rx tree 330.4 ps of 350, skew 22.7 ps of 80
Clocks, top alone        ``clock-report-elazig_nr``  PASS     core sinks 563.5 ps of 595, skew 69.3 ps of 100
Clocks, flat             ``clock-report-flat``       PASS     core 572.3 ps of 595, skew 77.7 ps of 100
=======================  ==========================  =======  =================================================

The flat runs read each level's netlist from a sign-off run of its layout, and the top's
parasitics of sign-off run F5. Sign-off's extraction of F3 had been replaced by a later
sign-off run of the partition before the recorded session, so the partition's parasitics were
extracted again from the F3 layout with the kit's rules, as the partition's finish stage does.
An earlier session on sign-off's own F3 parasitics, before the scan_out budgets changed, failed
on the same paths, and its other figures were within 6 ps. The constraints were those of the
work tree, with functional scan_out budgets of 0 ps. The top's hold table and clock report used
the partition's F3 LEF and timing views.

The six flat sessions ran one after another with four threads. The table gives their times.

===========  =======  =======  =======
Mode         SS       TT       FF
===========  =======  =======  =======
func         75 s     59 s     61 s
shift        34 s     25 s     25 s
===========  =======  =======  =======

The level clock reports took 12 s (partition) and 16 s (top) for four sessions, and the hold
tables 6 s and 17 s.

2 Flat timing
=============

2.1 Method
----------

The router links the top with its eight partition copies, reads the top's parasitics and
each copy's with ``read_spef -path``, marks the trees as built and propagates every clock,
and then reads the mode's constraints. The helper that the constraints source then takes the
mean clock arrival over the flattened registers, so every port budget counts from the
register nearest that mean, as the specification defines it. The check writes the
constraints as the timer holds them and fails on any port delay without a reference pin.
The references lie inside the partitions wherever the registers do: the receive lanes of
port N count from ``u_portN/u_rx_fifo.u_fifo.g_entry[5].entry_q[14]`` and the transmit
lanes from ``u_port6/u_tx_fifo.u_fifo.u_read_pointer.select[14]``. The functional mode adds
the partitions' 940 ps bounds on the link clocks' crossings, under the top's clock names.

One corner is loaded per session. Setup is judged at SS, hold at SS, TT and FF. Each path is
classed by its start and end: inside one partition, inside the top, between the partitions
and the top in either direction, between two partitions, or by the port group that it starts
or ends at. Each query has one set of starts, so every endpoint falls in one class and its
worst path is the worst of that class. A class that the mode times and that holds no path
fails. The functional mode holds scan_in and scan_en by case analysis, and the resets have no
hold check.

2.2 Figures
-----------

The table gives the worst slack in ps of each class.

======================  ========  =======  =======  =======  ========  =======  =======  =======
Class                   func      func     func     func     shift     shift    shift    shift
                        SS setup  SS hold  TT hold  FF hold  SS setup  SS hold  TT hold  FF hold
======================  ========  =======  =======  =======  ========  =======  =======  =======
inside a partition      148.3     34.3     18.7     7.1      9038.5    -8.6     -17.9    -25.6
inside the top          21.6      31.8     18.9     12.4     9070.6    21.0     18.9     12.4
partition to top        352.7     88.2     57.4     39.6     9401.6    88.1     57.4     39.6
top to partition        155.1     106.5    57.4     29.3     9204.0    106.4    57.4     29.2
partition to partition  177.6     267.7    171.8    116.9    9226.6    267.7    171.8    116.9
rx lane inputs          289.1     171.9    114.2    74.1     8998.3    66.6     32.4     6.3
tx lane outputs         434.0     136.7    84.6     55.8     9116.4    85.6     44.5     19.8
cfg inputs              4606.2    86.2     57.3     38.1     4583.9    87.4     79.5     71.8
cfg outputs             4601.2    192.6    125.0    86.4     4529.2    97.1     36.4     1.2
scan_in                 -         -        -        -        4271.1    32.9     20.9     13.8
scan_en                 -         -        -        -        2781.8    112.5    79.7     60.9
scan_out                416.0     144.9    94.7     66.0     4326.8    98.6     37.0     1.6
resets                  706.0     -        -        -        938.4     -        -        -
======================  ========  =======  =======  =======  ========  =======  =======  =======

The lanes meet in both modes. The top's sign-off run F5 counts the same budgets from the ideal
edge and reads -66.5 ps of setup on the transmit lanes and -69.2 ps of hold on the receive
lanes. Counted from the mean, as the specification does, they have +434.0 ps and +171.9 ps
at SS in the functional mode. The former misses of the flat check on scan_in (-429.1 ps) and
cfg_wdata (-376.9 ps) came from the same ideal edge and are gone.

2.3 Failure
-----------

Shift mode misses hold inside the partitions: 13 endpoints at SS (-8.6 ps, all in u_port4),
79 at TT (-17.9 ps) and 189 at FF (-25.6 ps, 21 to 27 in every partition). Every failing
endpoint is the first stage of a synchronizer fed straight from a register of another tree,
for example ``u_port4/u_tx_underruns_counter.count_gray[9]`` into
``u_port4/u_tx_underruns_crossing.u_count_sync.stage_q[0][9]``. The table counts them by path.

==========================================================================  =========
Launch register to synchronizer at FF                                        Endpoints
==========================================================================  =========
``u_tx_underruns_counter.count_gray`` to ``u_tx_underruns_crossing``         121
``u_tx_fifo.u_fifo.u_write_pointer.code`` to its pointer synchronizer        39
``u_tx_fifo.u_fifo.u_read_pointer.code`` to its pointer synchronizer         21
``u_rx_fifo.u_fifo.u_read_pointer.code`` to its pointer synchronizer         8
==========================================================================  =========

In the functional mode these are crossings with no hold check. In shift mode scan_clk drives
every tree, and the scan flop's hold check on D times them. The partition's shift constraints
start all three trees together at its pins, and there the partition meets hold (+7.7 ps at
FF in F3). In the flat view the trees part at the top's root multiplexers, about 175 ps
before the partition pins at FF, so the 5% derates act on separate branches. At FF the core
tree also reaches u_port4's core_clk pin 14.1 ps after its tx_clk pin, the widest offset of
the eight. The shift-mode margin that the partition leaves on these paths does not cover the
top's part of the trees.

3 Hold-buffer table
===================

Hold repair names every buffer that it inserts holdN, and the table counts those. A buffer is
classed by the ends of the repeater chain that holds it: the pins that the chain feeds and
the pin that drives it. A chain that ends on a stitched SI pin or a scan port is scan, one
that ends on an SRAM pin is macro, one that ends on a port of the level or a partition pin is
cross-boundary, in that order, and any other is register to register. The repair ran at all
scenes together (SS and FF in both modes), so the layout does not record the corner at which
a buffer was needed. The chain's ends are the same at every corner. No buffer was left
unclassed at either level.

The table gives the hold buffers of each level against its cell area (6,865.4 um2 at the
top, 3,324.2 um2 in the partition).

=======================  =========  ========  ======  =========  ========  ======
Paths fixed              F3 cells   um2       share   F5 cells   um2       share
=======================  =========  ========  ======  =========  ========  ======
scan (shift paths)       1,202      87.7      2.64%   1,939      113.3     1.65%
macro (SRAM pins)        0          0.0       0.00%   271        17.1      0.25%
cross-boundary           1,195      101.6     3.06%   49         3.0       0.04%
register to register     48         3.5       0.11%   329        23.5      0.34%
all hold buffers         2,445      192.7     5.80%   2,588      156.9     2.29%
limit                                         8%                           10%
=======================  =========  ========  ======  =========  ========  ======

The top also holds 12 output port buffers that are HB2 delay cells. Hold repair did not insert
them, and they are not counted.

Hold with these buffers is taken from the sign-off runs of the same layouts (the check
compares each run's DEF with the layout's). The table gives the worst hold slack in ps of
each mode and corner. At the top, the lane ports are left to the flat timing, because
sign-off counts their budgets from the ideal edge (section 2.2).

=====  ======  ==========  ==========  ===============================
Mode   Corner  F3          F5          F5 lane ports, sign-off / flat
=====  ======  ==========  ==========  ===============================
func   SS      +33.9       +31.8       -69.2 / +171.9
func   TT      +18.7       +18.9       -61.4 / +114.2
func   FF      +7.7        +12.4       -64.6 / +74.1
shift  SS      +33.9       +26.2       not listed / +66.6
shift  TT      +18.7       +18.9       not listed / +32.4
shift  FF      +7.7        +12.4       not listed / +6.3
=====  ======  ==========  ==========  ===============================

4 Clock report
==============

Insertion is the late arrival at each sink, from the chip pin for core_clk and from the
partition pin for the link clocks. The core tree is judged flat, with the partitions'
registers and the SRAM clock pins. The SRAM pins are tapped early on purpose, within the
100 ps core skew, so they are shown on their own row and counted in the total. In shift mode
every tree is driven by scan_clk, and each row names the tree that it measures.

The table gives the flat figures in ps against the caps.

==========================  =====  =========  =========  =========  =========  =====
Tree and sinks              Mode   SS min     SS max     FF min     FF max     Cap
==========================  =====  =========  =========  =========  =========  =====
core, all registers         func   532.7      563.4      287.2      322.6
core, SRAM clock pins       func   485.7      519.2      260.9      283.9
core, all sinks             func   485.7      563.4      260.9      322.6      595
core, all sinks             shift  494.6      572.3      265.5      327.2      595
tx, from partition pin      func   244.8      250.5      129.0      136.1      350
rx, from partition pin      func   279.1      301.8      159.1      178.2      350
rx, from partition pin      shift  308.2      333.1      183.2      204.2      350
cfg, top sinks              func   543.2      545.9      274.5      275.8
==========================  =====  =========  =========  =========  =========  =====

Skew of the core tree across the hierarchy is 77.7 ps at SS and 61.7 ps at FF, against
100 ps, in both modes. It runs from ``u_route2.u_ram.u_macro/clk``, the earliest SRAM pin,
to ``u_port4/u_tx_fifo.u_fifo.g_entry[16].entry_q[55]`` (SS) and
``u_port4/u_tx_fifo.u_fifo.g_entry[2].entry_q[2]`` (FF). Without the SRAM pins the
registers spread 30.7 ps at SS and 35.4 ps at FF. The latest core sink sets the insertion,
572.3 ps in shift mode at SS. Within a partition the skew is 12.0 ps on the core tree,
6.4 ps on the transmit tree and 22.7 ps on the receive tree, against 80 ps. The receive tree
sets the link figure, 333.1 ps at ``u_port4/u_rx_fifo.u_fifo.g_entry[8].entry_q[65]`` in
shift mode, where scan_clk enters the partition 0.7 to 22.7 ps ahead of the core tree.

The partition alone (F3, clocks ideal at its pins) and the top alone (F5, partitions as
blocks) pass as well. The partition's receive tree reaches 330.4 ps in shift mode at SS with
22.7 ps of skew. The top's own core sinks reach 563.5 ps with 69.3 ps of skew.

5 Running the checks
====================

The checks run on the layouts that the closure runs end with, after their sign-off runs:

.. code-block:: sh

   make flat-timing clock-report-flat
   make hold-table-nr_port hold-table-elazig_nr clock-report-nr_port clock-report-elazig_nr
   make own-checks
   make own-checks-selftest

Flat timing fails when a level's sign-off run is of another layout, when a session ends
without its report or runs past 1,800 s, and on any line of a report that it cannot read.
The self tests (``flat-timing-selftest``, ``hold-table-selftest``,
``clock-report-selftest``) run each check on its bad cases and expect the failure: a lane
hold miss and a budget counted from the ideal edge, a hold-buffer share over the cap and a
sign-off hold miss at FF, and a partition skew of 95 ps and SRAM pins tapped 160 ps early.
``make own-checks`` was not run in full on F3 and F5, because the work tree's final layouts
of both levels were being replaced by the closure runs while these checks were written.

Flat timing and the hold tables accept a sign-off run only if its export and the level's
final DEF hold the same layout. Both DEF files are read as streams and compared item by item
under their names. Components are compared by master, placement status, place and
orientation, and nets and special nets by their sets of instance pins and ports, their use
and rule, and their sets of wire segments. Pins, regions and the members of groups are
compared as well. The order of items and of list entries does not count, nor do line breaks,
spacing or the ``*`` shorthand of wire paths. Rows, tracks, vias and blockages are not
compared. A check whose layouts differ fails and names the first eight differences, for
example ``component hold1: place PLACED ( 1944 540 ) N in the sign-off export, PLACED ( 1998
540 ) N in the final DEF``. ``python3 scripts/compare_layouts.py EXPORT DEF`` runs the
comparison on its own. Its self test (``compare-layouts-selftest``) passes on one small
layout written in two orders and formats and fails on it with one cell moved by one site,
and the flat-timing and hold-table self tests each fail on a sign-off run of such a layout.

6 Second pass: layouts B7 and T13
=================================

``make own-checks`` ran in full on the final layouts of the second pass: the partition of run
B7 (sign-off run F9) and the top of run T13 (partial sign-off run F10, whose export and
parasitics flat timing reads). The top's layout was taken from a copy of its final files, and
the sign-off export of it differs from that copy only in the order of the members of its one
placement group. The checks then compared the two byte for byte, so flat timing was pointed
at the copy (``FLAT_LAYOUT_elazig_nr``) after the two were compared with that group sorted.
The checks now compare layouts (section 5) and find the two the same, as the last table of
this section shows. The next table gives each check.

========================  =======  ==============================================================
Check                     Result   Figures
========================  =======  ==============================================================
clock-report-nr_port      PASS     insertion 329 of 350 ps, skew 23 of 80 ps
clock-report-elazig_nr    PASS     insertion 579 of 595 ps, pin offset 21 of 100 ps, skew 65 of 100 ps
flat-timing               FAIL     shift FF hold -3.0 ps inside the partitions, 14 endpoints
clock-report-flat         PASS     core_clk insertion 576.9 of 595 ps (shift, SS), core skew 62.9 of
                                   100 ps, rx tree 333.7 of 350 ps
hold-table-nr_port        PASS     2.41% of cell area (0.80% scan, 1.41% cross-boundary)
hold-table-elazig_nr      PASS     3.11% (2.62% scan, 0.12% macro, 0.10% cross-boundary, 0.26%
                                   register to register), 7,401 buffers
slvt-nr_port              PASS     0.3% of 15,875 cells
slvt-elazig_nr            PASS     7.5% of 99,590 cells
channels-elazig_nr        PASS     5.96 to 6.01 um, spine 51.9% with taps
legal-elazig_nr           PASS     the router's check_placement finds the T13 layout legal
scan-shift-nr_port        PASS     three chains, 0 wrong bits
xsim-nr_port              PASS     no control output unknown after reset
scan-shift-elazig_nr      PASS     eleven chains, 0 wrong bits
xsim-elazig_nr            PASS     no control output unknown after reset
========================  =======  ==============================================================

Flat timing meets in every class but one. The lanes, which the top's own timing counts from
the ideal edge, meet from the mean arrival over the flattened lane registers: transmit lane
outputs +408.5 ps of setup at SS and at least +29.5 ps of hold, receive lane inputs +186.1 ps
of setup and at least +53.4 ps of hold (shift mode, FF). The miss is shift-mode hold at FF on
14 synchronizer first stages of the transmit FIFO write pointer, two in each of u_port0 to
u_port6 (worst ``u_port0/u_tx_fifo.u_fifo.u_write_pointer.code[0]`` to its first sync stage,
-3.0 ps). In shift mode scan_clk reaches each partition's core and transmit trees through the
top's separate trunks, and the derates act on each branch, which the partition's own run,
with all its trees starting together at its pins, does not see. The hold table of the top
read the sign-off export of T13 for the same reason as flat timing.

The layout comparison was run on both levels with two worker processes. The table gives
each pair with its run time and the peak memory of one worker.

=========  ============  ================================================  ===========  ======  ======
Level      Sign-off run  Items of the export                               Result       Time    Memory
=========  ============  ================================================  ===========  ======  ======
nr_port    F9            98,392 components, 390 pins, 16,543 nets          same layout  4.4 s   29 MB
elazig_nr  F10           760,917 components, 1,411 pins, 102,784 nets,     same layout  19.5 s  81 MB
                         one placement group
=========  ============  ================================================  ===========  ======  ======

Within the checks, flat timing with both comparisons took 31.6 s on the reports of this
section and failed only on the hold miss above. The hold tables took 9.9 s (partition) and
43.1 s (top, 600 MB, most of it for the netlist), with the figures of the table above. A
copy of the top's final DEF with one component removed, one net pin and one wire segment
changed and one group member dropped failed in 27.6 s on those four items.

7 Release layouts: B9 and T17
=============================

``make own-checks`` first ran on the layouts B9 and T17 of the whole sign-off W1 (commit
33e2bd5), with the exports and parasitics of W1's sign-off runs, in 14 minutes 48 seconds.
Every check passed but ``scan-shift-elazig_nr``, which found 8 of the top's 11 chains broken at
their ends, while its shift simulation moved every chain's bits to its scan output without a
wrong bit. On T17, repair at global route had put a pair of inverters on the scan_mode net
between its port buffer and the scan-output ANDs, and the check took scan_mode through
buffers alone, so it counted the ANDs as blocking. The check now follows scan_mode through
buffers and inverters and counts a net as scan_mode with an even number of inversions
(commit ff8019a). Its self-test case ``scan_held`` has one gate fed through two inverters,
which must pass, and one fed through a single inverter, which must be reported broken; it
is. On T17 the fixed check finds all 11 chains whole, with 0 wrong bits.

The next table gives each check on B9 and T17.

========================  =======  ==============================================================
Check                     Result   Figures
========================  =======  ==============================================================
clock-report-nr_port      PASS     insertion 328.5 of 350 ps (rx, shift, SS), skew 22.8 of 80 ps
clock-report-elazig_nr    PASS     insertion 583 of 595 ps, pin offset 25 of 100 ps, skew 63 of
                                   100 ps
flat-timing               PASS     both layouts the same as the exports; worst hold +19.5 ps (FF,
                                   inside a partition, both modes)
clock-report-flat         PASS     core_clk insertion 584.5 of 595 ps (shift, SS), core skew 67.3 of
                                   100 ps, rx tree 332.6 of 350 ps
hold-table-nr_port        PASS     2.83% of cell area (0.75% scan, 1.62% cross-boundary, 0.46%
                                   register to register), 1,297 buffers
hold-table-elazig_nr      PASS     3.52% (2.58% scan, 0.41% macro, 0.18% cross-boundary, 0.34%
                                   register to register), 8,225 buffers
slvt-nr_port              PASS     0.3% of 16,113 cells
slvt-elazig_nr            PASS     7.3% of 100,076 cells
channels-elazig_nr        PASS     6.01 um, spine 52.1% with taps
legal-elazig_nr           PASS     the router's check_placement finds the T17 layout legal
scan-shift-nr_port        PASS     three chains, 0 wrong bits
xsim-nr_port              PASS     no control output unknown after reset
scan-shift-elazig_nr      PASS     eleven chains, 0 wrong bits (after the fix above)
xsim-elazig_nr            PASS     no control output unknown after reset
========================  =======  ==============================================================

Flat timing meets in every class. The lanes, which the top's own timing counts from the
ideal edge, meet from the mean arrival over the flattened lane registers: transmit lane
outputs +411.1 ps of setup at SS and at least +27.0 ps of hold (shift mode, FF), receive
lane inputs +185.7 ps of setup and at least +56.3 ps of hold (shift mode, FF; +100.9 ps in
the functional mode). Shift-mode hold inside the partitions is +19.5 ps at FF, where T13 and
B7 missed by 3.0 ps.

Within run W3 (``release.rst``) the own checks ran again on the same layouts, with W3's
exports, and all 14 passed with the figures of the table above.

Within run W6 (``release.rst``, section 5) 13 of the 14 passed on the same layouts and
``hold-table-elazig_nr`` failed: it looked for the top's shift-mode hold reports under the
functional corners' names, while the top's sign-off now times shift mode at ``SS_shift``,
``TT_shift`` and ``FF_shift``. Once the check took each mode's corners (commit 8f267d9, with a
self-test case for a corner without a report), ``make own-checks`` ran again on W6's layouts and
sign-off runs and all 14 passed, with the figures of the table above.

8 Layouts B10 and T19 (run W8)
==============================

Within run W8 (``release.rst``, section 7) the own checks ran on B10 and T19 with W8's
exports, and all 14 passed; both exports are the same layouts as the final DEFs. Flat timing,
worst slack per class: inside the top +14.8 ps of setup at SS; partition to partition +175.4 ps
(the scan link from ``u_port3`` to ``u_port4``, -23.8 ps on T18), with its hold at least
+130.6 ps at FF; transmit lane outputs +411.8 ps of setup at SS and at least +26.1 ps of hold
(shift mode, FF); receive lane inputs +184.4 ps of setup and at least +58.5 ps of hold (shift
mode, FF; +101.6 ps in the functional mode); shift-mode hold inside the partitions +19.3 ps at
FF. Clock reports: 330 of 350 ps and 23 of 80 ps in the partition; 591 of 595 ps, 21 of 100 ps
and 78 of 100 ps at the top; 592 of 595 ps, 22 of 100 ps and 85 of 100 ps flat. Hold buffers:
2.71% of the partition's cell area and 4.20% of the top's (3.30% on shift paths). SLVT 0.3% and
9.0%; channels 5.96 to 6.01 um; the top's final DEF legal by the router's ``check_placement``;
every scan chain of both levels shifts without a wrong bit; no watched output of either level
is unknown after reset in the four-state simulation.

The same checks, run once more on the stage-by-stage builds of B10 and T19 with W8's exports
while W8's top sign-off went on, gave the same tables.

9 Layouts B10 and T19 (run W9)
==============================

Within run W9 (``release.rst``, section 9) the own checks ran on B10 and T19 with W9's
exports, and all 14 passed; both exports are the same layouts as the final DEFs. Every table
(clock reports, flat timing, hold tables, SLVT share, channels, legality, scan shift and the
four-state simulation) is the one of section 8 line for line: flat timing inside the top
+14.8 ps of setup at SS, partition to partition +175.4 ps, transmit lane outputs +411.8 ps,
receive lane hold at least +101.6 ps (functional) and +58.5 ps (shift) at FF; clocks 330 of
350 ps and 23 of 80 ps in the partition, 592 of 595 ps and 85 of 100 ps flat.

10 Layouts B10 and T20 (run W10)
================================

Within run W10 (``release.rst``, section 10) the own checks ran on B10 and T20 with the exports
of W10's partition run and of its top run without DRC and the timing audit; both exports are
the same layouts as the final DEFs. Twelve of the 14 passed, and both clock reports of the top
failed on the core_clk insertion cap in shift mode at SS, as the next table shows.

===========================  =======================================  ========================
Check                        W10 on B10 and T20                       W9 on B10 and T19
===========================  =======================================  ========================
clock report, top            FAIL: 603.3 of 595 ps (shift, SS), skew  592 of 595 ps
                             76 of 100 ps
clock report, flat           FAIL: 600.2 of 595 ps (shift, SS), skew  592 of 595 ps, 85 of
                             84 of 100 ps                             100 ps
clock report, partition      330 of 350 ps, 23 of 80 ps               the same
flat timing                  inside the top +59.7 ps setup at SS;     +14.8 ps; +175.4 ps;
                             partition to partition +243.4 ps; tx     +411.8 ps; +101.6 and
                             lanes +410.9 ps; rx lane hold +101.5     +58.5 ps
                             (functional) and +48.0 ps (shift) at FF
hold inside the partitions   +10.8 ps (shift, FF)                     +19.3 ps
hold tables                  top 3.06% of 15,607.9 um2, partition     top 4.20%
                             as B10
SLVT share                   top 10.6%, partition 0.3%                top 9.0%
channels, legality           pass                                     pass
scan shift, four-state       pass, both levels                        pass
===========================  =======================================  ========================

The latest sink of the top in both clock reports is a flop of an ingress window
(``u_ingress.g_port[6].u_buffer.next_select[6]``). The top's flops were padded at their root to
the partitions' mean sink arrival, their tree spreads 43.6 ps at SS, and in shift mode scan_clk
reaches the root multiplexers 11.6 ps after core_clk does, so the functional mode meets (591.7
ps) and shift mode does not. The next layout pads the top's flops to a 12 ps earlier target
(``top_backend.rst``, layout T21).

11 Layouts B10 and T21 (run W11)
================================

Within run W11 (``release.rst``, section 11) the own checks ran on B10 and T21, with the
partition's export of W10 (the same layout as this build's B10, DEF byte for byte) and the top's
export of W11. All 14 passed, as the next table shows.

===========================  =======================================  ========================
Check                        W11 on B10 and T21                       W10 on B10 and T20
===========================  =======================================  ========================
clock report, top            584 of 595 ps (shift, SS), skew 79 of    603.3 of 595 ps (FAIL)
                             100 ps
clock report, flat           583.4 of 595 ps (shift, SS), skew 80.1   600.2 of 595 ps (FAIL)
                             of 100 ps
clock report, partition      330 of 350 ps, 23 of 80 ps               the same
flat timing                  inside the top +45.2 ps setup at SS;     +59.7 ps; +243.4 ps;
                             partition to partition +239.5 ps; tx     +410.9 ps; +101.5 and
                             lanes +412.2 ps; rx lane hold +101.6     +48.0 ps
                             (functional) and +48.8 ps (shift) at FF
hold inside the partitions   +17.3 ps (shift, FF)                     +10.8 ps
hold tables                  top 2.69% of 15,619.3 um2, partition     top 3.06%
                             as B10
SLVT share                   top 11.7%, partition 0.3%                top 10.6%
channels, legality           pass                                     pass
scan shift, four-state       pass, both levels                        pass, both levels
===========================  =======================================  ========================

With the top's flops padded 12 ps earlier, the latest core_clk sink comes 19 ps earlier than on
T20 in both modes, and the skew across the hierarchy stays within its 100 ps (80.1 ps flat, from
the clock pin of route table 1's SRAM to ``u_ingress.g_port[3].u_buffer.role_select[3]``).

12 Own checks on W13's exports (T23 and B10)
============================================

The own checks ran with ``make own-checks`` in the clone of run W13 (commit 8513136) from 20:35 UTC
on 2026-12-24, on the sign-off exports of T23 and B10, while W13's timing audit went on. The
hold table of the top ran again at 21:25 and, with commit aeb5969, at 21:28.

===========================  =======================================
Check                        W13 (T23 and B10)
===========================  =======================================
clock report, top            513.1 of 595 ps (shift, SS)
clock report, flat           527.9 of 595 ps (shift, SS), skew 95.3
                             of 100 ps
clock report, partition      329.7 of 350 ps, 23.4 of 80 ps
flat timing                  inside the top +80.2 ps setup at SS;
                             partition to partition +201.0 ps; top
                             to partition +55.7 ps; tx lanes +410.2
                             ps; rx lane hold +101.5 (functional)
                             and +40.4 ps (shift) at FF
hold inside the partitions   +19.3 ps (shift, FF)
hold tables                  partition 2.71%; top 1.62% of 19,400.1
                             um2: failed at 20:45 (TT report not yet
                             written) and 21:25 (shift FF lists only
                             lane ports), passed with aeb5969
SLVT share                   top 14.0%, partition 0.3%
channels, legality           pass
scan shift, four-state       pass, both levels
===========================  =======================================

The skew across the hierarchy runs from an SRAM clock pin, the earliest sink at 432.6 ps in shift
mode at SS, to the latest partition sink; T21 had 80.1 ps. The margin left is 4.7 ps.
