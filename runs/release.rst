=======================================================
Runs W1 to W11: sign-off from a clean checkout
=======================================================

Release 1.0 (run W3), release 1.1 (run W6, section 5) and release 1.2 (run W9, section 9) each
come from one whole ``make signoff``
run in a fresh clone of the repository, with
``build/`` a link to an empty folder. The target synthesizes and lays out the partition and
writes its final views, synthesizes and lays out the top, builds the hand-off folder with its
manifest, runs the sign-off command on both levels side by side (four threads each), and then
the project's own checks, which read both sign-off runs' layout exports and parasitics. Three
such runs were started for release 1.0; the third, W3, is that release.

1 Runs W1 and W2
================

W1 ran on commit 6dd729c, whose ``make signoff`` did not synthesize the top first (its first
attempt, on ea97cbd, stopped at the top's floorplan for want of the netlist). Its top showed four
max-slew misses at its final stage, and W1 was stopped, the ECO stage changed (run T17 in
``top_backend.rst``) and W1 started again from an empty folder on commit 33e2bd5. That W1 built
the layouts B9 and T17, and the partition's sign-off run passed (SIGNOFF PASS, 28 checks). The
top's run failed ``ir`` only on a stale pending row: the row of the static drop, whose removal
had not been committed, had nothing failing under it. Its ``ir`` figures are 2.26% on VDD and
1.98% on VSS. The own checks, run by hand on W1's layouts and exports, found the scan shift
check's fault described in ``own_checks.rst``, section 7. W1 was stopped while its timing audit
ran.

W2 ran on commit 1afee2f, with the pending rows brought to the layout. It rebuilt B9 and T17
with the same figures, and was stopped once W3 had started, since the scan shift check that its
own checks would have run was known to be wrong.

2 Run W3
========

W3 ran on commit ff8019a from 03:34 UTC to 06:59 UTC (3 hours 25 minutes, 12,292 s). It rebuilt the partition
(layout B9: 16,113 cells, 3,223.0 um2, setup +77.2 ps and hold +20.1 ps at its final stage) and
the top (layout T17: 100,076 cells, 14,222.1 um2, setup -9.0 ps on transmit lane outputs and
hold -18.2 and -39.7 ps on receive lane inputs at SS and FF, both from the ideal edge), the
same figures as W1 and W2. The clone's work tree stayed clean through the build, since the
layout pictures it writes are stripped of their dates, and the manifest records the commit.

The next table gives the verdict of each check at both levels. The summary lines of both runs
are in ``signoff_nr_port.txt`` and ``signoff_elazig_nr.txt``.

===========  =====================  =======================
Check        nr_port (B9)           elazig_nr (T17)
===========  =====================  =======================
rebuilt      N/A                    N/A
frozen       N/A                    N/A
lock         PASS, 2 of 2, 0 s      PASS, 2 of 2, 0 s
size         PASS, 2 of 2, 26 s     PASS, 2 of 2, 51 s
structure    PASS, 7 of 7, 28 s     PASS, 7 of 7, 76 s
antenna      N/A                    N/A
design       PASS, 14 of 14, 46 s   PASS, 14 of 14, 95 s
placement    PASS, 4 of 4, 282 s    OPEN, 3 of 4, 229 s
crossings    PASS, 12 of 12, 301 s  PASS, 12 of 12, 266 s
equiv        PASS, 5 of 5, 101 s    PASS, 6 of 6, 552 s
bench        PASS, 18 of 18, 532 s  PASS, 26 of 26, 764 s
grid         PASS, 7 of 7, 298 s    PASS, 7 of 7, 886 s
lvs          PASS, 7 of 7, 89 s     PASS, 7 of 7, 967 s
coverage     PASS, 3 of 3, 638 s    PASS, 3 of 3, 1012 s
rtl          PASS, 6 of 6, 257 s    PASS, 7 of 7, 1526 s
electrical   PASS, 13 of 13, 217 s  PASS, 13 of 13, 1533 s
parasitics   PASS, 3 of 3, 217 s    PASS, 3 of 3, 1537 s
slack        PASS, 36 of 36, 218 s  OPEN, 38 of 42, 1541 s
corners      PASS, 11 of 11, 218 s  PASS, 11 of 11, 1541 s
power        PASS, 5 of 5, 586 s    PASS, 13 of 13, 1854 s
ir           PASS, 2 of 2, 686 s    PASS, 2 of 2, 2154 s
macros       N/A                    PASS, 15 of 15, 3287 s
gatesim      PASS, 24 of 24, 978 s  PASS, 24 of 24, 3670 s
routing      PASS, 6 of 6, 281 s    PASS, 6 of 6, 4351 s
drc          PASS, 3 of 3, 964 s    PASS, 3 of 3, 7792 s
mutants      PASS, 2 of 2, 1198 s   PASS, 2 of 2, 8328 s
exceptions   PASS, 3 of 3, 453 s    PASS, 3 of 3, 10814 s
clocks       PASS, 16 of 16, 452 s  PASS, 10 of 10, 10814 s
constrained  PASS, 19 of 19, 452 s  OPEN, 18 of 19, 10814 s
sdc          PASS, 25 of 25, 453 s  PASS, 33 of 33, 10815 s
levels       N/A                    PASS, 1 of 1, 0 s
goals        PASS, 1 of 1, 0 s      PASS, 3 of 3, 0 s
faults       N/A                    N/A
record       PASS, 17 of 17, 0 s    OPEN, 0 of 1, 0 s
===========  =====================  =======================

The build took 9 minutes (03:34 to 03:43), the partition's sign-off 20 minutes and the top's 3
hours (to 06:44), of which the top's timing audit in the functional mode took about 2 hours 32
minutes (04:11 to 06:44) and the one in shift mode about 2 hours 13 minutes. Run D1 had predicted 5.4 hours
for the functional one on the machine of that time; on this machine it ended within the
command's three-hour time-out, so every check of both levels gave its verdict.

The partition gave SIGNOFF PASS, with the figures of run F9 within 2% (``record``): setup
+82.0 ps and hold +19.4 ps, 6.92 mW, coverage 100.0% of lines and 99.4% of branches, 26 of 30
mutants and 18 of 20 control mutants caught. The top gave SIGNOFF OPEN: 26 checks passed and
four were open, each under a pending row:

- ``slack``: -7.8 ps setup at 6 transmit lane outputs (TNS -29.9 ps) and hold down to -39.7 ps
  at FF on the receive lane inputs, all counted from the ideal edge (rows marked 'tool:').
- ``placement``: the command's placement session stopped with the range error of F10
  ('tool:').
- ``constrained``: in shift mode ``scan_out[3]`` to ``scan_out[10]`` are unconstrained
  endpoints. The row that the pending file of ff8019a held for ``constrained`` expected a
  time-out and named another cause; the cause is the partition's functional-mode timing view
  (the pending file now says so). Every other item of ``constrained`` passed, the functional
  mode's output delays included.
- ``record``: ``runs/signoff.csv`` has no row for the top.

The rows of ff8019a for ``clocks``, ``sdc`` and ``exceptions``, which expected a time-out, had
nothing under them, since the three checks passed; the command did not flag them, and they were
removed after W3. The top's other figures: coverage 99.8% of lines and 99.4% of branches, 29 of
30 mutants and 17 of 20 control mutants caught, 400.000 Gb/s in the workload and burst runs,
220.1 mW, static drop 2.26% on VDD and 1.98% on VSS, die 92,257 um2, 0 routing and DRC
violations.

3 Hand-off views
================

The hand-off folder was built within W3 by ``make views`` from the same layouts. The manifest
check passed: 22 files of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF under each corner's name, SDC of both modes) with their sha256, on commit ff8019a with the
work tree clean, and the partition files equal to those that the top's final stages read. At
that point the top's layout figures were in no run record, so the manifest names its source run
as unrecorded; the partition's is named B8, whose figures B9 repeats. After the records of W3
were committed, ``make handoff`` ran again in the same clone on commit 2a7277c, rebuilt nothing,
and wrote the manifest again with the same files, naming B8 and B9 for the partition and T17 for
the top; it is kept in ``handoff_manifest.txt``.

4 Own checks
============

``make own-checks`` ran last within W3, on the layouts and both sign-off runs' exports of W3,
and passed: every one of its 14 checks, both levels. Flat timing found both exports the same
layouts as the final DEFs, and its table of worst slacks per path class is the one of section 7
of ``own_checks.rst`` line for line. The scan shift check of the top, fixed in ff8019a, found
all eleven chains whole with no wrong bit. The clock reports give 328 of 350 ps and 23 of 80 ps
in the partition, 583 of 595 ps, a pin offset of 25 of 100 ps and 63 of 100 ps of skew at the
top, and 585 of 595 ps, 28 of 100 ps and 67 of 100 ps flat. The hold tables give 2.83% and
3.52% of cell area, and the SLVT share is 0.3% and 7.3%. The whole ``make signoff`` ended with
exit status 0.

5 Runs W4 to W6: release 1.1
============================

After W3 the partition's timing views were written in shift mode too (commit 267f4ff), so that the
top's shift mode reads views whose receive chain is clocked from the ``scan_clk`` pin, and the top's
sign-off configuration times the shift mode at three corners of its own (``SS_shift``,
``TT_shift``, ``FF_shift``) that read them. A view session relates every arc of a clock to the first
pin of that clock's source list, so the shift-mode view constraints define one clock for each of the
partition's three clock pins (``scan_clk``, ``scan_clk_core``, ``scan_clk_tx``, all of the same
period); the view target fails if that split does not happen. ``make signoff`` takes
``SIGNOFF_FLAGS``, so that a whole run can record its figures with ``--record``. Each view is
written in a session with one corner loaded, as before.

W4 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 267f4ff. It rebuilt B9 and T17
with W3's figures; the partition passed (``SIGNOFF PASS``, 27 checks, ``record`` not applicable
since it recorded), and the top's shift mode was timed at its three new corners with every scan
output constrained (``scan_out[3]`` at +4,727.9 ps of setup and +185.6 ps of hold at
``SS_shift``). Its top run failed ``constrained`` (19 of 20) and ``record`` (0 of 1) only on the
pending rows of 267f4ff for those two items, which had nothing failing under them any more: the
command fails a row that matches nothing. The rows were removed (commit 50cc790). W4's records
and logs were lost with the machine's build folder; only its ``runs/signoff.csv`` survived, and
its figures are those of W6.

W5, the same run on 50cc790, was cut when the machine was shut down, after the partition's
sign-off and before the top's ended. W6 is that run again.

W6 ran on commit 50cc790 from 14:24 to 17:27 UTC (3 hours 3 minutes, 10,951 s of make). It rebuilt the partition
(layout B9: 16,113 cells, 3,223.0 um2, setup +77.2 ps and hold +20.1 ps at its final stage) and
the top (layout T17: 100,076 cells, 14,222.1 um2), the same layouts as W3, and wrote the
partition's functional and shift-mode views at SS, TT and FF, one corner a session.

The build took 7 minutes (14:24 to 14:31). Both sign-off runs then started side by side (four
threads each): the partition's ended after 958 s, and the top's after 9,760 s, at 17:13. The top's
timing audit took about 2 hours 20 minutes in the functional mode (14:54 to 17:13) and 2 hours 2
minutes in shift mode (14:55 to 16:56); every check of both levels gave its verdict. The
verdicts of both levels are given in the next table, and the summary lines of both runs are in
``signoff_nr_port.txt`` and ``signoff_elazig_nr.txt``.

===========  =====================  ======================
Check        nr_port (B9)           elazig_nr (T17)
===========  =====================  ======================
rebuilt      N/A                    N/A
frozen       N/A                    N/A
lock         PASS, 2 of 2, 0 s      PASS, 2 of 2, 0 s
size         PASS, 2 of 2, 23 s     PASS, 2 of 2, 39 s
structure    PASS, 7 of 7, 24 s     PASS, 7 of 7, 47 s
antenna      N/A                    N/A
design       PASS, 14 of 14, 40 s   PASS, 14 of 14, 127 s
placement    PASS, 4 of 4, 36 s     OPEN, 3 of 4, 147 s
crossings    PASS, 12 of 12, 196 s  PASS, 12 of 12, 188 s
equiv        PASS, 5 of 5, 109 s    PASS, 6 of 6, 196 s
grid         PASS, 7 of 7, 146 s    PASS, 7 of 7, 394 s
coverage     PASS, 3 of 3, 591 s    PASS, 3 of 3, 412 s
rtl          PASS, 6 of 6, 559 s    PASS, 7 of 7, 699 s
lvs          PASS, 7 of 7, 61 s     PASS, 7 of 7, 725 s
bench        PASS, 18 of 18, 587 s  PASS, 26 of 26, 1183 s
macros       N/A                    PASS, 15 of 15, 1348 s
electrical   PASS, 13 of 13, 222 s  PASS, 13 of 13, 1390 s
parasitics   PASS, 3 of 3, 222 s    PASS, 6 of 6, 1395 s
slack        PASS, 36 of 36, 222 s  OPEN, 38 of 42, 1397 s
corners      PASS, 11 of 11, 222 s  PASS, 14 of 14, 1397 s
power        PASS, 5 of 5, 380 s    PASS, 13 of 13, 1431 s
ir           PASS, 2 of 2, 474 s    PASS, 2 of 2, 2221 s
gatesim      PASS, 24 of 24, 779 s  PASS, 24 of 24, 2312 s
routing      PASS, 6 of 6, 285 s    PASS, 6 of 6, 3627 s
drc          PASS, 3 of 3, 799 s    PASS, 3 of 3, 6356 s
mutants      PASS, 2 of 2, 958 s    PASS, 2 of 2, 6948 s
exceptions   PASS, 3 of 3, 527 s    PASS, 3 of 3, 9757 s
clocks       PASS, 16 of 16, 527 s  PASS, 10 of 10, 9758 s
constrained  PASS, 19 of 19, 527 s  PASS, 19 of 19, 9758 s
sdc          PASS, 25 of 25, 528 s  PASS, 33 of 33, 9760 s
levels       N/A                    PASS, 1 of 1, 0 s
goals        PASS, 1 of 1, 0 s      PASS, 3 of 3, 0 s
faults       N/A                    N/A
record       N/A                    N/A
===========  =====================  ======================

The partition gave ``SIGNOFF PASS`` with 27 checks passed and ``record`` not applicable, since the
run wrote its figures: setup +82.0 ps and hold +19.4 ps, 6.92 mW, 3,223.0 um2, the figures of W3
and W4. The top gave ``SIGNOFF OPEN`` with 27 checks passed and two open, each under a 'tool:' row
of the pending file, both tried again with the command's version 1.6d:

- ``slack``: -7.8 ps setup at 6 transmit lane outputs (TNS -29.9 ps) and hold of -18.2, -30.8 and
  -39.7 ps at SS, TT and FF on the receive lane inputs, all counted from the ideal edge, as in
  W3. Every other item of ``slack`` passed; in shift mode, at ``SS_shift``, ``TT_shift`` and
  ``FF_shift``, setup is at least +741.7 ps, hold at least +23.2 ps (FF_shift) and output hold at
  least +87.6 ps, and the worst scan output has +4,376.0 ps of setup.
- ``placement``: the command's placement session stopped with the range error of F10 and W3.

``constrained`` passed all 19 items: in shift mode no endpoint is unconstrained, so the 8 scan
outputs that W3 reported are closed by the shift-mode views, and the top counts 93,006 timed
endpoints against W3's 92,326. ``corners`` passed 14 items with the three shift corners, and
``parasitics`` 6. ``record`` wrote the top's 15 figures to ``signoff.csv`` for the first time.
The other figures of the top are W3's: coverage 99.8% of lines and 99.4% of branches, 29 of 30
mutants and 17 of 20 control mutants caught, 400.000 Gb/s in the workload and burst runs (raw
8,189 to 8,191 words in 8,192 slots in the four burst sets), 220.1 mW, static drop 2.26% on VDD
and 1.98% on VSS, die 92,257 um2, 0 routing and DRC violations.

The hand-off folder was built within W6 by ``make views`` and its manifest check passed: 25 files
(the partition's shift-mode Liberty views at SS, TT and FF added to W3's 22), on commit 50cc790
with the work tree clean, kept in ``handoff_manifest.txt``. Every file but the two GDS files has
the sha256 of W3's manifest; the GDS writer puts the time of writing into the library header,
so the GDS files' checksums differ from build to build, and W3's GDS files were no longer on the
machine to compare.

The own checks ran last. Thirteen of 14 passed; ``hold-table-elazig_nr`` failed with "hold report
build/signoff/elazig_nr/timing/shift/SS/hold.rpt is missing", since the top's sign-off now names
its shift corners ``SS_shift``, ``TT_shift`` and ``FF_shift``, and ``make signoff`` ended with exit
status 2 at 17:27. The check was given each mode's corners in commit 8f267d9, with a self-test
case that fails on a corner without a report. ``make own-checks`` was then run again on 8f267d9 in
W6's clone, which rebuilt nothing and read W6's layouts and sign-off runs (17:33 to 17:37): all
14 passed, both levels. The top's hold table gives 3.52% of cell area in hold buffers and the
worst hold outside the lane ports of +23.2 ps at FF and at FF_shift; the partition's gives 2.83%.
Flat timing found both exports the same layouts as the final DEFs, with W3's table of worst slacks
line for line, and the clock reports give W3's figures (328 of 350 ps and 23 of 80 ps in the
partition; 583 of 595 ps, 25 of 100 ps and 63 of 100 ps at the top; 585 of 595 ps, 28 of 100 ps and
67 of 100 ps flat). No whole ``make signoff`` has run on 8f267d9 itself.

6 Run W7: the channel rows of T18 (not a release)
=================================================

W7 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 5a9de43 in a fresh clone with
``build/`` a link to an empty folder, from 20:50 UTC. The commit's floorplan puts short rows,
each with a tap and under hard placement blockages, in the channels between partitions
(``top_backend.rst``, layout T18), so that the command's legality check finds a row at every
height. W7 rebuilt the partition (layout B9, the figures of W3 and W6) and the top (layout T18:
104,981 cells, 14,492.9 um2; its final DEF is byte for byte the one that the stage-by-stage
build of T18 wrote), and wrote the partition's views of both modes at SS, TT and FF, one corner
a session. The build took 11 minutes (20:50 to 21:02), and the hand-off manifest check passed
(25 files). Both sign-off runs then started side by side (four threads each); a clean-clone
trial of continuous integration on the same commit ran beside them from 21:11 to 21:33 and
passed 21 of 21.

The partition's run ended at 21:34 with ``SIGNOFF PASS``, 27 checks passed and ``record`` not
applicable (setup +82.0 ps, hold +19.4 ps, 6.92 mW, 3,223.0 um2, the figures of W3 and W6). In
the top's run, ``placement`` passed all 4 items on T18: ``check_placement`` gave a clean verdict
where on T17 it stops with a range error. ``slack`` stayed open under its 'tool:' rows, with
-13.7 ps setup at 8 transmit lane outputs (worst ``p6_tx_lane1[29]``, TNS -62.5
ps) and the receive lanes' hold of -18.2, -30.8 and -39.7 ps at SS, TT and FF from
the ideal edge. Lock, size, structure, design, crossings, grid, equiv, coverage, bench, lvs, rtl, power,
electrical, parasitics, corners, ir, macros, gatesim, routing, drc (after 12,641 s), mutants,
levels and goals passed, 24 checks in all. The top's timing audits of both modes started at
21:54, and the functional one had not ended when the command's time-out of 180 minutes
(patience 3) stopped it at 00:54; so ``clocks``, ``sdc``, ``constrained`` and ``exceptions``
gave no verdict, and the top's run ended at 01:03 with ``SIGNOFF FAIL``: 24 passed, those four
failed, ``slack`` open. In W3 and W6 the same audit took about 2 hours 32 and 2 hours 20
minutes. In W7 it ran beside two DRC windows throughout, the continuous-integration trial
(21:11 to 21:33), and the project's own checks and a flat timing session on W7's exports
(23:37 to 23:49). The top's configuration now sets patience 4 (240 minutes); no run has used
it yet. W7's ``record`` wrote T18's figures into the clone's
``runs/signoff.csv``; they are not committed, since T18 is not kept.

W7's own checks ran last (01:06 to 01:23) and gave ``own-checks: FAIL flat-timing``: 13 of 14
passed, ``hold-table-elazig_nr`` among them in a whole run for the first time since its corner
names were fixed, and flat timing failed on the scan link above. ``make signoff`` ended with
exit status 2 at 01:23, after 4 hours 32 minutes.

The project's flat timing, run on W7's exports while its audit went on, failed on T18: the scan
link from ``u_port3`` to ``u_port4`` misses setup at SS in the functional mode by 23.8 ps at its
SI pin (``top_backend.rst``, layout T18). T18 is therefore not released, and the commit after
5a9de43 takes the channel rows out of the flow again, so that the top builds T17 as in W6.
Release 1.1 (section 5) stands.

7 Run W8: scan links timed and channel rows (not a release)
===========================================================

W8 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 1328935 in a fresh clone with ``build/``
a link to an empty folder, from 02:50 UTC, with nothing else running on the machine after its
first 20 minutes (a clean-clone trial of continuous integration and a partial sign-off of B10
ran beside its build). The commit times the partition's scan ports in the functional mode
(``partition_backend.rst``, run B10) and puts the channel rows back in the top's floorplan
(``top_backend.rst``, layout T19). W8 rebuilt the partition (layout B10: 16,021 cells, 3,220.0
um2) and the top (layout T19: 107,289 cells, 14,668.0 um2); both final DEFs are byte for byte
those of the stage-by-stage builds of B10 and T19. The build took about 10 minutes, the
hand-off manifest check passed (25 files), and both sign-off runs then started side by side
(four threads each). The summary lines of both runs are in ``signoff_w8_nr_port.txt`` and
``signoff_w8_elazig_nr.txt``.

The partition gave ``SIGNOFF PASS`` after 1,702 s, with 27 checks passed and ``record`` not
applicable since the run recorded: setup +88.0 ps at SS, hold +19.3 ps at FF, 6.89 mW, static
drop 0.32%, 3,220.0 um2, 29,447 timed endpoints and 17 exceptions (one fewer than B9, the case
analysis on ``scan_in``). ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` passed with
the scan ports' budgets.

The top gave ``SIGNOFF FAIL``: 24 checks passed, ``slack`` open under its two 'tool:' rows,
and ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` without a verdict.

- ``placement`` passed 4 of 4 items on T19, ``check_placement`` clean: the range error of T17
  is gone with the channel rows.
- ``slack``: -5.8 ps setup at 4 transmit lane outputs (worst ``p4_tx_lane1[29]``, 15.6 ps in
  all) and hold of -19.3, -31.7 and -39.2 ps at SS, TT and FF on the receive lane inputs (538,
  640 and 640 of them), all counted from the ideal edge. The worst register path has +15.1 ps
  of setup at SS, and every failing hold path starts at a receive lane port. Shift mode: setup
  at least +771.0 ps, hold at least +22.5 ps (FF_shift).
- The command's timing audits started at 03:39 (functional) and 03:49 (shift mode). The
  functional one searches from the top's ports one at a time; at 07:39 it had taken 1,354 of
  them (the last ``p7_tx_lane1[23]``) when the command's time-out of 240 minutes (patience 4)
  stopped both, so the four checks that wait on it failed with "openroad had not finished
  after 240 minutes". On T17 the same audit took 2 hours 20 minutes (W6). The configuration
  now sets patience 6 (360 minutes); no run has used it yet.
- Lock, size, design, structure, crossings, equiv, grid, bench, coverage, lvs, rtl, electrical,
  parasitics, corners, macros, power, ir, gatesim, routing, drc (12,488 s), mutants, levels and
  goals passed. Power 220.55 mW; static drop 2.16% on VDD and 2.24% on VSS; coverage 99.8% of
  lines and 99.4% of branches; 29 of 30 mutants and 17 of 20 control mutants caught; 400 Gb/s
  in the workload and burst runs.

``record`` wrote the top's 11 figures that W8 produced; the four that the audit counts
(timed endpoints, exceptions, excepted endpoints, longest maximum delay) were not written, and
``signoff.csv`` keeps W6's values for them.

The command's early run on T19's final DEF (run F18) stands in for ``sdc``, ``constrained``
and ``exceptions`` (section 8), and the project's clock reports for ``clocks``; each of the four
has a 'tool:' row in ``signoff/pending`` with what W8 showed.

W8's own checks ran last (07:40 to 08:13) and all 14 passed (``own_checks.rst``, section 8).
``make signoff`` ended with exit status 2 at 08:13, after 5 hours 23 minutes, from the top's
sign-off alone. W8 is not a release: its top run ended ``SIGNOFF FAIL``, with four checks
without a verdict, and release 1.1 (section 5) stands.

8 Run F18: early run on T19's final layout
==========================================

F18 ran the command's early run (``--early``, ideal clocks and no parasitics) on T19's final
DEF, on commit 1328935, from 07:41 to 07:55 UTC, while W8's own checks ran. It passed every
check that it makes: ``sdc`` 33 of 33, ``constrained`` 19 of 19, ``exceptions`` 3 of 3 (after
816 s) and ``placement`` 2 of 2 (taps, with every one of the 107,289 cells on a row). Its
figures: 93,021 timed endpoints, 14 exceptions, 244 excepted endpoints and a longest maximum
delay of 0.94 ns, against 93,006, 14, 244 and 0.94 ns that W6 recorded on T17. It stands in for
the top's ``sdc``, ``constrained`` and ``exceptions`` of W8, which gave no verdict; it does not
judge propagated clocks or extracted wires, which only the whole run's audit does.

9 Run W9: release 1.2
=====================

W9 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit ddef4d6 in a fresh clone with
``build/`` a link to an empty folder, from 09:01:52 to 15:06:17 UTC on 2026-12-23 (6 hours 4
minutes; at most 16.6 GB resident in one process), and ended with exit status 0. The commit
builds the layouts of commit 1328935 and takes the four 'tool:' rows of W8's audit time-out out
of the pending file; the top's patience is 6 (360 minutes). W9 rebuilt the partition (layout
B10) and the top (layout T19); both final DEFs are byte for byte those of W8. The build took
about 16 minutes, and the hand-off manifest check passed: 25 files, on commit ddef4d6 with the
work tree clean (kept in ``handoff_manifest.txt``). Both sign-off runs then started side by
side at 09:18 (four threads each). Nothing else ran on the machine but probe D2 (one thread,
11:39 to 11:54; ``top_audit.rst``, section 4) and, from about 10:00 to 11:30, three sessions
of an uncommitted first version of that probe, two of which stopped on faults of the script. The summary lines of both runs are in
``signoff_w9_nr_port.txt`` and ``signoff_w9_elazig_nr.txt``.

The partition gave ``SIGNOFF PASS`` at 09:54, with 27 checks passed and ``record`` not
applicable since the run recorded; its figures are those of W8 (setup +88.0 ps at SS, hold
+19.3 ps at FF, 6.89 mW, 3,220.0 um2, 29,447 timed endpoints, 17 exceptions).

The top gave ``SIGNOFF OPEN`` at 14:36, with 28 checks passed and ``slack`` open under its two
'tool:' rows; no check failed.

- The command's timing audits started at 10:21. The shift-mode one ended at 14:10 (3 hours 49
  minutes) and the functional one at 14:36 (4 hours 15 minutes), which is past the 240 minutes
  of patience 4 that stopped it in W8 and within the 360 minutes of patience 6. Its first port
  census ended at about 12:32 and its second at about 14:30.
- ``clocks`` passed 10 of 10 items, ``sdc`` 33 of 33, ``constrained`` 19 of 19 and
  ``exceptions`` 3 of 3 on T19, the first verdicts on them since W6 on T17. The audit counts
  93,021 timed endpoints, 14 exceptions, 244 excepted endpoints and a longest maximum delay of
  0.94 ns, as the early run F18 did.
- ``slack``: 38 of 42 items passed; -5.8 ps setup at 4 transmit lane outputs (worst
  ``p4_tx_lane1[29]``, 15.6 ps in all) and hold of -19.3, -31.7 and -39.2 ps at SS, TT and FF on
  the receive lane inputs (538, 640 and 640 of them), counted from the ideal edge, as in W8.
- Lock, size, design, structure, placement (4 of 4), crossings, equiv, bench, grid, lvs,
  coverage, power, rtl, ir, electrical, parasitics, corners, macros, gatesim, routing, drc
  (13,818 s), mutants, levels and goals passed, with W8's figures: 220.55 mW, static drop 2.16%
  on VDD and 2.24% on VSS, coverage 99.8% of lines and 99.4% of branches, 29 of 30 mutants and
  17 of 20 control mutants caught, 400 Gb/s in the workload and burst runs.

``record`` wrote the top's 15 figures into the clone's ``runs/signoff.csv``; against the
committed file only the timed endpoints changed (93,006 of W6 to 93,021), and the file is now
W9's for both levels.

W9's own checks ran last (14:37 to 15:06) and all 14 passed, with W8's tables line for line
(``own_checks.rst``, section 9).

W9 is release 1.2: one whole ``make signoff`` from a clean checkout in which every check of
both levels gave its verdict, the partition signed off and the top open only on the two
'tool:' rows of the lane budgets, whose stand-in, the project's flat timing, passes.
``signoff run --release`` was not used, since those items are open at the top.

10 Run W10: commit 18e74c4 in partial runs
==========================================

Commit 18e74c4 changes the top's RTL for full rate at the domain limit (ingress windows and
credit-first read grants) and holds the partition's core-side ports to 565 ps in its sign-off
configuration. A whole ``make signoff`` takes about six hours, more than was left for it, so W10
ran the same steps from a fresh clone (``build/`` a link to an empty folder) in parts. The build
(``final-nr_port``, ``views-final-nr_port``, ``synth-elazig_nr``, ``final-elazig_nr`` and
``views``) took 7 minutes, from 03:05 to 03:12 UTC on 2026-12-24, and gave B10 again (netlist
and views byte for byte those of W9) and the new top layout T20 (``top_backend.rst``). The hand-off
check passed with 25 files; the work tree differed from the commit only in the layout picture,
which the top's flow writes. Four runs of the command then went side by side:

=====================================================  ==============  ===========================
Run                                                    Time            Verdict
=====================================================  ==============  ===========================
partition, whole (``make signoff-nr_port``, --record)  03:12 to 03:32  ``SIGNOFF PASS``, 27 passed
top, every check but DRC, the audit and ``levels``     03:13 to 04:02  ``SIGNOFF PARTIAL``, 22
(--record)                                                             passed, ``slack`` open
top, ``drc``                                           03:12 to 04:19  passed, 3 of 3 items
top, ``clocks``, ``sdc``, ``constrained``,             03:13 to 06:48  stopped, no verdict
``exceptions`` (--record)
=====================================================  ==============  ===========================

The partition's figures are those of W9 (setup +88.0 ps at SS, hold +19.3 ps at FF, 6.89 mW,
3,220.0 um2) but for the random run's 369.6 Gb/s (338.0 in W9), which the ingress windows raise;
its sign-off configuration now checks the core-side and scan budgets at 565 ps, and they pass.
On the top ``slack`` is open only under its two 'tool:' rows: -25.7 ps setup at 103 transmit lane
outputs (worst ``p6_tx_lane1[29]``, 424.1 ps in all; -5.8 ps at 4 in W9) and hold of -19.3,
-31.7 and -39.2 ps at SS, TT and FF on the receive lane inputs, counted from the ideal edge;
register paths meet with +63.7 ps of setup at SS and at least +23.6 ps of hold. The other
checks passed: IR drop 2.20% on VDD and 2.05% on VSS, 222.5 mW, coverage 99.8% and 99.5%, 29 of
30 and 17 of 20 mutants, 400 Gb/s in the workload and burst runs, die 94,323 um2 within the
goal. DRC took 66 minutes on 192 of the die's 960 windows. In the audit run the functional-mode
session ran from 03:34 to 06:35 (3 hours 1 minute), and only then did the shift-mode session
start; the run was stopped at 06:48, since the shift-mode session (3 hours 49 minutes on T19 in
W9) could not end in the time left, so T20 has no verdict on those four checks. The summary lines are in
``signoff_w10_nr_port.txt`` and ``signoff_w10_elazig_nr.txt``, and ``record`` wrote both levels'
figures into ``signoff.csv``.

The own checks ran at 04:06 to 04:22 on W10's exports: 12 of 14 passed, and the top's and the
flat clock reports failed on the 595 ps core_clk insertion cap in shift mode (603.3 ps;
``own_checks.rst``, section 10). T20 is therefore no candidate for a release; T21 pads the top's
flops earlier (section 11).

11 Run W11: commit aa72aa6 (layout T21) in partial runs
=======================================================

Commit aa72aa6 pads the top's flops 12 ps earlier in the clock-tree stage (layout T21,
``top_backend.rst``). W11 built both levels from a fresh clone in about 7 minutes (04:26 to
04:33 UTC); the partition came out as B10 again, its final DEF byte for byte that of W10. The
runs of the command are given in the next table.

=====================================================  ==============  ===========================
Run                                                    Time            Verdict
=====================================================  ==============  ===========================
top, every check but DRC, the audit and ``levels``     04:38 to 05:31  ``SIGNOFF FAIL``: 21
(--record), with W10's partition run                                   passed, ``electrical``
                                                                       failed, ``slack`` open
top, ``drc``                                           04:46 to 05:59  passed, 3 of 3 items
partition, whole                                       05:31 to 05:55  ``SIGNOFF PASS``, 28 passed
top, ``power``, ``ir``, ``levels`` (--record), with    05:56 to 06:21  3 passed
this partition run
=====================================================  ==============  ===========================

``slack`` is open only under the two 'tool:' rows: -10.2 ps setup at 8 transmit lane outputs
(52.8 ps in all) and the receive lanes' hold of W10, with register paths at +48.2 ps of setup
at SS. ``electrical`` failed on slew at SS in both modes: 3 pins over the 320 ps limit, worst
``rebuffer27448/A`` at 324.3 ps and ``_096877_/B1`` at 321.3 ps, which the flow's own
extraction had under it; the row now stands in the pending file. Every other check passed, with
the figures of W10 (coverage, mutants, gatesim, equivalence) and a die of 94,323 um2. The first
run took the partition's run of W10, whose layout is this build's but whose GDS differs in its
bytes, so ``power`` counted the partitions by their Liberty alone (167.7 mW); the partition's
own run of W11 and a second run of ``power``, ``ir`` and ``levels`` followed, which counted
each partition with the 6.893 mW of that run: 222.8 mW, a static drop of 2.20% on VDD and 2.06%
on VSS, and ``levels`` passed. ``record`` wrote W11's figures of the top into ``signoff.csv``.
The timing audit was not run on T21. The summary lines are in ``signoff_w11_elazig_nr.txt``.

The own checks ran at 05:17 to 05:35 on W11's top export and W10's partition export, and all 14
passed (``own_checks.rst``, section 11): the core_clk insertion is 583.4 ps flat in shift mode
at SS, within the 595 ps cap.

12 Runs W12a and W12: commits e1c393c and 8c8b5a7 (layout T22), stopped
=========================================================================

W12a ran ``make signoff SIGNOFF_FLAGS=--record`` on commit e1c393c in a fresh clone with
``build/`` a link to an empty folder, from 18:23 UTC on 2026-12-24, beside a continuous-integration
trial limited to 6 cores. The build gave B10 and T22 (final DEF byte for byte that of the
stage-by-stage build). The top's ``rtl`` check ended with an error after 495 s: its Yosys session
that reads the RTL was stopped by the machine's out-of-memory killer (about 26 GB resident), and
its second reader cannot parse the SystemVerilog. Two more Yosys sessions of the runs were killed
in the same minutes. The run and the trial were stopped.

W12 ran the same on commit 8c8b5a7 (the same build inputs, one test case more) from 18:48 UTC,
with no other run beside it. The top's ``rtl`` check was killed again, after 475 s. The partition
gave ``SIGNOFF PASS`` (27 checks passed). The top's run was stopped at 19:55 once the cause was
found (``top_backend.rst``, the end of the T22 section), after these verdicts: ``lock``, ``size``,
``design``, ``structure``, ``equiv``, ``crossings``, ``bench``, ``coverage``, ``placement``,
``grid``, ``lvs``, ``gatesim``, ``parasitics``, ``corners`` and ``power`` passed; ``slack`` was
open only under its two 'tool:' rows (-19.0 ps at 16 transmit lane outputs, receive lane hold
-19.4 to -39.2 ps); ``electrical`` failed only because nothing failed under its pending slew
row any more, so the slew of the ECO stage's 5% margin met the limit in sign-off; the timing
audit, ``drc``, ``mutants``, ``ir``, ``macros``, ``routing``, ``levels`` and ``goals`` had not
ended. These runs sign off nothing.

13 Run W13: commit 8513136 (layouts B10 and T23), whole run
============================================================

W13 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 8513136 in a fresh clone with
``build/`` a link to an empty folder, from 19:56:32 to 23:41:44 UTC on 2026-12-24 (3 hours 45
minutes), with a continuous-integration trial limited to 6 cores beside it until 21:14 and
another from 21:41 to 22:58. The build gave the partition B10 (netlist, DEF and GDS byte for
byte those of W9 to W12) and the top T23 (final DEF byte for byte that of the stage-by-stage
build; GDS at 20:04), and both sign-off runs started at 20:06, four threads each. ``make
signoff`` ended with exit status 2.

- The partition: ``SIGNOFF PASS nr_port: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record``, with W10's figures (setup +88.0 ps, hold +19.3 ps, 26 of 30
  and 18 of 20 mutants, lines 100%, branches 99.4%) but for the random run's 369.51 Gb/s and
  6.892 mW, which ``record`` wrote into ``signoff.csv``.
- The top: ``SIGNOFF FAIL elazig_nr (not signed off): 27 passed; failed: ir; open: slack; not
  applicable: frozen, antenna, rebuilt, faults, record``. Seconds from its start: ``lock``,
  ``size`` (73), ``design`` (81), ``structure`` (119), ``equiv`` (350), ``crossings`` (371),
  ``coverage`` (761; 99.8% of lines, 99.3% of branches), ``bench`` (859), ``lvs`` (1,182),
  ``rtl`` (1,189), ``placement`` (1,295), ``power`` (2,034; 234.2 mW, each partition with the
  6.892 mW of its own run), ``gatesim`` (2,084), ``electrical`` (3,457), ``parasitics``,
  ``corners``, ``grid`` (3,554), ``drc`` (7,612, 0 violations), ``mutants`` (7,860; 29 of 30 and
  16 of 20 control, one more proved equivalent), ``macros`` (11,246), ``exceptions``,
  ``constrained``, ``clocks`` and ``sdc`` (the timing audit, 11,933), ``routing`` (12,645),
  ``levels`` and ``goals`` passed. ``slack`` (3,472) was open only under its two 'tool:' rows:
  -16.1 ps setup at 10 transmit lane outputs (94.1 ps in all), receive lane hold -19.5 ps at SS
  (544 inputs), -31.7 ps at TT and -39.2 ps at FF (640 each), with the register paths at +55.2
  ps of setup at SS. ``electrical`` passed with the slew row taken out of the pending file, so
  the slew of T21 is mended. ``ir`` failed on VDD: 2.5744% (18 mV) at
  ``u_ingress.g_domain[2].u_arbiter.buffer_data[36]`` (93.2, 215.2 um), against 2.5%; VSS 2.29%.
  ``record`` wrote the top's figures into ``signoff.csv``.
- The timing audit's two sessions (functional and shift mode at SS) ran from about 21:02 to
  23:25, side by side, each with 1,361 port searches before and after its changes (W10's
  functional session alone took 3 hours 1 minute on T20).

The configuration's power sources were those of the earlier die, nine bump rows, while T23's
die carries ten (the integration notes, section 2), so W13's ``ir`` fed 27 points per net of 30.
Run W13b (``--only power,ir`` on the build of commit 70b27b8, T23, with all ten rows, 23:21 to
23:45) failed as well: VDD 2.5609% (17.9 mV) at a clock buffer at (93.0, 215.2 um); its
``power`` counted the partitions by their Liberty alone (179.1 mW). The drop in the middle of
the spine is a miss of the layout: T23's slot buffers raise the power by 11.4 mW over T21's on
a spine 32.6 um taller, on the same grid. It stands in the pending file as a design miss, and
the mend (a denser grid over the middle of the spine) needs a new layout and sign-off run.

``make signoff`` then ran the own checks: 13 of 14 passed, and the top's hold table failed at
shift FF, where the sign-off report's five paths are all receive lane ports, as in the run by
hand of section 12 of the own checks' record. Commit aeb5969 gives the table the bound of the
last listed path, and with it the table passes on W13's files (1.62%, register paths at least
+9.2 ps there). The summary lines are in ``signoff_w13_nr_port.txt``,
``signoff_w13_elazig_nr.txt`` and ``signoff_w13b_elazig_nr.txt``. W13 signs off the partition;
the top fails on ``ir`` and is open on the 'tool:' lane rows, so it is no release.

14 Runs W14 and W15: commits 6786598 and 53d0de1 (layouts B11 and T25), whole runs
===================================================================================

W14 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 6786598 in a fresh clone from 01:52
UTC on 2026-12-26 and was stopped at 02:16, after the first checks of both levels: ``bench``
failed at both levels on one run, ``contention``, whose check of equal timestamps still asked
for strict round robin ("queue (0, 0): equal time stamps not served round robin, order 3, 6, 7,
0, 1, 2, 3, 4, ..."), and ``coverage`` gave no verdict on that run. The wait order of commit
3e14f65 writes such words in the order in which they entered the top, so the check was wrong,
not the RTL (``mutants.rst``, run Q7). Every other check that had ended passed (the partition's
``slack``, ``ir``, ``lvs``, ``clocks`` and ``sdc`` among them). Commit 53d0de1 mends the check.

W15 ran ``make signoff SIGNOFF_FLAGS=--record`` on commit 53d0de1 in a fresh clone with
``build/`` a link to an empty folder, from 02:16:21 UTC on 2026-12-26; the top's sign-off run ended at about 07:26, with
continuous-integration trials limited to 4 cores beside it. The build gave the partition B11 and
the top T25 with final DEFs byte for byte those of the stage-by-stage builds in the working
tree, and both sign-off runs started at about 02:27, four threads each.

- The partition: ``SIGNOFF PASS nr_port: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record``. Setup +79.7 ps at SS (``reg_rdata[3]``), hold +19.0 ps at
  FF in both modes, 26 of 30 and 18 of 20 mutants, lines 100%, branches 99.4%, static drop 0.30%
  on VDD and 0.32% on VSS, 6.868 mW, 3,188.5 um2, 0 DRC and router violations. ``record`` wrote
  its 15 figures into ``signoff.csv``.
- The top: ``SIGNOFF FAIL elazig_nr (not signed off): 28 passed; failed: slack; not applicable:
  frozen, antenna, rebuilt, faults, record``. Seconds from its start: ``lock``, ``size`` (58), ``design`` (76), ``structure`` (114),
  ``bench`` (277, 26 of 26 items), ``coverage`` (345), ``crossings`` (420), ``equiv`` (598),
  ``rtl`` (1,010), ``placement`` (1,305), ``gatesim`` (2,421), ``grid`` (2,543), ``power``
  (2,631), ``lvs`` (3,738), ``electrical`` (4,312), ``parasitics`` (4,329), ``corners`` (4,335),
  ``ir`` (4,563), ``macros`` (4,612), ``drc`` (8,866) and ``mutants`` (9,212; 27 of 30 and 15 of
  20 control, one more proved equivalent) passed, then ``exceptions``, ``clocks``,
  ``constrained`` and ``sdc`` (the timing audit, 16,659), ``routing`` (17,852), ``levels`` and
  ``goals``. ``ir`` passed on both rails: 2.0117% on VDD and 2.1269% on VSS (14.1 and 14.9 mV at
  ``core_clk_centre36792``, 123.1, 215.7 um) against 2.5%. ``coverage`` gave 99.8% of lines and
  99.3% of branches, ``power`` 235.4 mW with each partition at its own 6.868 mW.
  ``slack`` (4,334) failed 5 of 42 items: the two 'tool:' rows' items (-79.1 ps setup at the 640
  transmit lane outputs; receive lane hold -88.9 ps at SS, -77.6 ps at TT and -73.1 ps at FF,
  640 inputs each) and ``hold/shift/FF_shift`` at -25.4 ps on 641 endpoints, which no row
  covered: the 640 receive lane inputs, counted from the ideal edge as in the functional mode,
  and one path from ``scan_in[3]`` to ``u_port0/scan_in[2]`` at -10.0 ps. W13 on T23 and B10 had
  no miss in that item (lane ports at +8.4 ps). B11's timing views ask about 103 ps of hold at
  SS at its receive lane pins and give its transmit lanes a longer clock-to-output arc than B10's
  did, so every lane figure from the ideal edge reads about 60 ps worse. The scan input path runs
  from a top port into a partition, a class that the flow's hold repair leaves out, and the
  project's flat timing gives the scan inputs +22.0 ps there; why the two differ was not found.
  The pending file now carries the item with both causes, as a design miss.
  ``record`` wrote the top's figures into ``signoff.csv``.
- The own checks, run from a second clone on W15's exports while the audit ran (``make -k
  own-checks``, 06:14 to 06:55; ``make signoff``'s own run of them had not ended when this was
  written): 13 of 14 passed. Flat timing passed (+41.0 ps setup inside the
  top at SS, +352.7 ps on the transmit lanes, receive lane hold at least +66.9 ps in the
  functional mode and +5.8 ps in shift mode at FF, scan inputs +22.0 ps at shift FF), the flat
  clock report gives 542.9 ps of core_clk insertion and 94.1 ps of skew, the partition's hold
  table 2.34%, scan shift and the four-state simulation passed at both levels. The top's hold
  table failed at shift FF (1.86% of cell area): the sign-off report's five paths there are all
  receive lane ports, so the other paths are bounded at -25.1 ps, and the scan input miss lies
  among them.

W15 signs off the partition. The top fails on ``slack``, with the lane items under their 'tool:'
rows and the shift-mode hold item a design miss, so it is no release. Layout and record lines
are in ``signoff_w15_nr_port.txt`` and ``signoff_w15_elazig_nr.txt``.
