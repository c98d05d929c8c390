=====================================
Runs M1 to M3: testbench and mutants
=====================================

The first sign-off mutant run of the top (M1, at ``FIFO_DEPTH`` 16) met both bars with
seven survivors. After the depth became 24 and the ``cfg_ack`` fix, the partition's run
(M2) caught 25 of 30 in the full draw, below the 85% bar, and the top's 25 of 30 as well.

The survivors pointed at gaps in the testbench. Link resets had always landed while the
transmit FIFO held 16 or more slots, so the credit return for a partly filled FIFO was never
exercised. No run checked the exact time from a link reset to the first line word, the lock
time after a late bad header, a counter through a reset, or the counters' top bits.

The bench now lands link resets while the transmit FIFO refills (11 to 14 slots), checks the
credit total through equal underrun counts on every port, and checks those times and counts
exactly. The draw, the seed and the RTL are unchanged.

The table gives the figures of the last run (M3).

==========  ===================  ===================
Level       Full draw (bar 85%)  Control (bar 70%)
==========  ===================  ===================
nr_port     26 of 30             18 of 20
elazig_nr   29 of 30             18 of 20
==========  ===================  ===================

The twelve runs take 22.8 s together in the sign-off bench. The survivors left, and why no
test reaches them:

- ``window_count_q`` bit 5 inverted (top): equivalent, because the count reaches 63 at the
  64th header either way and the lock writes it.
- Lane 1 of port 4 never unlocks (top, control): no run takes that lane out of lock.
- Reset hold of 3 cycles becomes 1 (top, control): the pipe is full at release unless the
  receive clock stops in reset, which only port 5's does.
- Receive FIFO read-pointer and reader-alive reset values (partition): they move the first
  usable cycle by one or two receive cycles, and no slot can arrive within 64 cycles of an rx
  reset.
- Transmit ``writer_ready`` compare without bit 4 (partition): the core side always rewinds
  first, because a tx reset lasts longer than one core cycle.
- Frame match bit 0 inverted (partition): frames are 256 words, so the toggling bit holds the
  same value at every expected start.
- ``ig_domain`` loads when not sending (partition, control): visible only on the partition's
  pins, which the top bench cannot see.
- Receive FIFO ready without the pointer-seen guard (partition, control): needs core_clk
  stopped in reset, which never happens.

Unit tests for the survivors
----------------------------

The sign-off mutant runs at the frozen RTL left four survivors at the top and six at the
partition, all in the partition's RTL and out of reach of the top testbench. Each is answered
in the partition's unit tests, which run in both simulators, or shown to change no output.

The table lists the survivors by run and number in the draw, with the behaviour each changes
and the case that catches it.

=========  ========================================  ========================================  ==============================
Mutant     Change                                    Behaviour changed                         Caught by
=========  ========================================  ========================================  ==============================
Top 6      ``nr_rx_align.sv`` line 66, bit 5 of the  None (see below)                          Proof ``align_equivalence``
           window count's next value inverted
Top 92     ``nr_gray_crossing.sv`` line 40, the      RX_DROPS reads 0 after drops              ``tb_port``, stalled top
           RX_DROPS crossing never loads
Top 94     ``nr_rx_align.sv`` line 74, lock kept as  A lane keeps header lock through 16 bad   ``tb_line +test=unlock``
           the next state while locked               headers in one window
Top 108    ``nr_elastic_fifo.sv`` line 158, full     A full receive FIFO writes over unread    ``tb_rx_fifo_16``, ``tb_port``
           compare stuck at 1                        slots and drops nothing
Part. 5    ``nr_sync.sv`` line 20, receive FIFO      A stale read pointer drops a write that   ``tb_rx_fifo_24``, rewind
           read pointer stage 0 not reset            fits after a writer reset                 check and half-way reset
Part. 26   Receive FIFO reader alive, last stage     ``reader_alive`` of the receive FIFO is   ``tb_rx_fifo_24``, alive check
           resets to 1                               high in a write side reset
Part. 27   ``nr_elastic_fifo.sv`` line 213, bit 4    Transmit FIFO delivers old slots after a  ``tb_tx_fifo_restart``
           of the ready compare stuck at 0           writer restart from a stopped core_clk
Part. 31   ``nr_rx_frame.sv`` line 92, bit 0 of the  Frame lock one frame early after the      ``tb_line +test=unlock``
           match count inverted                      lanes relock
Part. 98   ``nr_port_ingress.sv`` line 51,           ``ig_domain`` changes without             ``tb_port_ingress``, hold check
           ``ig_domain`` loads in every cycle        ``ig_valid``
Part. 101  ``nr_elastic_fifo.sv`` line 149, receive  Writes taken before the rewound read      ``tb_rx_fifo_24``, rewind check
           ready without the pointer-seen guard      pointer is seen, core_clk stopped
=========  ========================================  ========================================  ==============================

Top mutant 6 sits on the output of the reset multiplexer, so it inverts bit 5 of every next
value of ``window_count_q``, the hold included. The count is read only at line 93, while the
lane is locked. The lock and unlock edges (lines 83 and 91) load 32 in place of 0, and from
there the changed count reads 63 exactly when the true count does, so every window still ends
after 64 headers. An unbounded proof of the copy against the RTL (``align_equivalence``, reset
for four cycles, then the aligned word, lock and bad-header outputs equal) confirms this in
under a minute. The same proof finds the difference of top mutant 94 at step 209.

The ``unlock`` line test locks both lanes on generated frames and then makes lane 0 headers
bad in bursts. 15 bad headers in every 64 keep the lock and give exactly 300 header errors in
1,280 words. Bursts of 8 in every 32 put 16 in any window, so lane 0 loses its lock, eight
times in all, while lane 1 never does. After each relock the frame position still matches the
line, and frame lock must return between 513 and 776 words later (636 to 753 are seen). With
partition mutant 31 the match count starts from 1 when the lanes relock at an odd distance
from the next frame start, and lock returns after 435 to 487 words.

The partition testbench ``tb_port`` now ends with the top holding back its ingress credits
while the egress sends at 90%. The receive FIFO fills and drops, and RX_DROPS must equal the
words that never reach the top (1,487 at seed 1). The elastic FIFO testbench already failed on
top mutant 108, but no top test fills port 0's receive FIFO. Its new fill case checks that
exactly ``DEPTH`` writes enter an empty FIFO whose reader is stopped.

Three more checks in the elastic FIFO testbench cover the partition's FIFO survivors. The
half-way case resets the receive FIFO's writer while both pointers stand ``DEPTH`` to
``DEPTH`` + 3 entries past the start, and the next fill must take ``DEPTH`` writes in one run.
An alive check requires each side to see the other as not alive from the first edge of its
own reset. Partition mutant 26 changes only the receive FIFO's ``reader_alive`` output, which
``nr_port.sv`` leaves open (line 122), so at the partition it changes no output. The rewind
check takes no write after a reader restart until the writer's synchronized read pointer has
shown the rewound value, which the resets with a stopped reader clock exercise. A new check
in ``tb_port_ingress`` requires the ``ig_`` slot outputs to hold between words.

Partition mutant 27 drops bit 4 of the synchronized write pointer from the compare that
makes the transmit FIFO's reader count the writer as ready. At depth 24 the rewound pointer has
the code 001100, and the only other code that passes the changed compare is 011100, which is
position 23, 15 slots past the first. The copy therefore differs only when the writer comes
back from a reset with core_clk stopped while its old pointer stands at position 23. If the
reader then sees the old pointer beside the alive level at two edges in a row, the copy counts
the writer as ready, finds the FIFO not empty and pops old entries, over 40 per restart.

With exact synchronizers this cannot happen. The restarted clock clears the pointer one core
edge before the reset synchronizer raises the alive level, and the pointer's synchronizer is
one stage longer, so the rewound pointer arrives at most one read edge after the alive level.
The copy then sets its ready register one edge early, when the pointer already shows the
rewound code, and no output changes. The sign-off bench runs with exact synchronizers and
cannot catch it. The mutant is not equivalent, however. A second edge opens when the pointer
bit is captured one edge late while the alive level, which changes after it, is captured on
time. Both crossings are bounded to 940 ps and the core period is 941 ps, so with a slow
pointer path and a fast alive path both changes can reach the reader inside the metastable
window of one read edge.

The synchronizer model of the four-state runs (``jitter.f``) captures a bit that changed
within 300 ps of an edge one edge late at random. Its window holds both core edges only when
they are less than 300 ps apart, which stands for a pointer path nearly one core cycle slower
than the alive path. The new testbench ``tb_tx_fifo_restart`` repeats the restart 40 times.
Each round sends 15 slots and reads them, stops core_clk, resets the writer and releases the
reset with the clock stopped. core_clk then restarts at a 200 ps period, its first edge 210
to 290 ps ahead of a read edge, and returns to 940 ps after its second edge. The FIFO must stay
empty until new slots are sent, deliver them in order and return every credit. At least one
round must show the old pointer beside the alive level at two read edges, which 4 of the 40
rounds do at seed 1 in Verilator and 5, 12 and 10 do at seeds 1 to 3 in the four-state runs.
On the copy the reader pops an entry with no slot outstanding in the first such round. With
the exact synchronizer (``tests/cases/tx_fifo_restart_exact.f``) the case fails, because the
old pointer is never seen beside the alive level. ``make unit-port`` runs the case in the
four-state simulator, and ``make unit-mutant-cases`` builds it with ``jitter.f`` in Verilator.

``make unit-mutant-cases`` applies each script in ``tests/cases/mutants`` to a copy under
``build/mutant_tests`` and requires the named unit test to pass on the RTL and fail on the
copy, or the proof to hold for a script named ``equivalent``. Where a mutant lies in one
instance, its script confines the change to it: top mutant 92 ties that crossing's load
condition low in ``nr_port.sv``, the receive FIFO scripts change the 70-bit FIFO alone, and
the transmit FIFO script changes the 68-bit one.
The table gives the results at seed 1.

=====================================  =============================================================
Script                                 Result
=====================================  =============================================================
``equivalent.window_count_bit5``       Proved equal to the RTL
``line_unlock.lock_kept``              ``tb_line +test=unlock`` fails, the proof finds a difference
``line_unlock.match_bit0_inverted``    ``tb_line +test=unlock`` fails, frame lock after 435 words
``port.rx_drops_held``                 ``tb_port`` fails, RX_DROPS reads 0
``port_ingress.domain_loads_always``   ``tb_port_ingress`` fails, slot outputs change
``rx_fifo_16.full_ignored``            ``tb_rx_fifo_16`` fails, an entry is lost
``rx_fifo_24.alive_stage_set``         ``tb_rx_fifo_24`` fails, ``reader_alive`` high in reset
``rx_fifo_24.pointer_stage_kept``      ``tb_rx_fifo_24`` fails, a write is taken before the rewind
``rx_fifo_24.ready_unguarded``         ``tb_rx_fifo_24`` fails, a write is taken before the rewind
``tx_fifo_restart.ready_bit4_stuck``   ``tb_tx_fifo_restart`` fails, an old entry is read
=====================================  =============================================================

The scripts in ``tests/cases/mutants/bad`` each fail the target: one changes nothing, one
changes only a comment, and one claims equivalence for top mutant 94.

Runs Q1 and Q2: the testbench on the shared queues
==================================================

With the shared queues in the RTL, the bench lists the burst and flood runs in place of
random_domains and fifo_wrap, which stay in the project's own bench targets. Run Q1 ran the
sign-off command's design, bench and coverage checks on the top, and Q2 its mutant check.
The partition's own whole run F9 repeats all three on the same RTL. Mutants were drawn in
the new logic too: fourteen of the top's draw fell in the queues, the write and read arbiters
and the egress ports, and every one was caught (by burst, flood, workload, lanes, contention
or hotspot).

The table gives the figures of both levels.

==========  ===========================  ===================  ===================  ==========
Level       Coverage, lines / branches   Full draw (bar 85%)  Control (bar 70%)    Run
==========  ===========================  ===================  ===================  ==========
nr_port     100.0% / 99.4%               26 of 30             18 of 20             F9
elazig_nr   99.8% / 99.4%                29 of 30             17 of 20             Q1, Q2
==========  ===========================  ===================  ===================  ==========

The twelve runs take 41 to 47 s together in the sign-off bench, over the 40 s that the
sign-off command recommends, because the bench now carries the two longer
burst and flood runs. The survivors of Q2 and F9 are answered by the unit tests of the section
above.

Runs Q3 and Q4: full rate at the domain limit
=============================================

The runs ``domain_limit_egress`` and ``domain_limit_ingress`` (the specification, section 9.1)
were added first and run on the RTL of commit 97f7b5f (run Q3), where both failed, and then on
commit 18e74c4, whose ingress offers each domain the head or the next word of a port and whose
read ports grant the port with the most egress credits (run Q4). Each run takes four phase
sets, a fixed one and seeds 1 to 3, and ``make bench-depth16`` builds the bench at
``FIFO_DEPTH`` 16. The counts in each run's window are given in the next table.

===========================  =====  =========================  =============================  ====
Run                          Depth  Q3 underrun idles          Q3 drops (receive, ingress)    Q4
===========================  =====  =========================  =============================  ====
``domain_limit_egress``      24     136, 86, 101, 139          0, 0                           none
``domain_limit_egress``      16     505, 729, 639, 681         0, 16 to 123                   none
``domain_limit_ingress``     24     180 to 403 (ports 1, 6)    0, 118 to 317                  none
``domain_limit_ingress``     16     141 to 510                 0 to 10, 71 to 376             none
===========================  =====  =========================  =============================  ====

In Q3 the ingress tables failed at the egress as well: table 6 gives domain 2 17 of its 25
slots, half a read per core cycle, which the round-robin read port could not give port 6
against another port that kept requesting. In Q4 the whole bench passes (16 runs, 37.6 s in
Verilator) and so does its depth-16 build (workload and the two runs, 10.5 s).

The sign-off bench takes at most 12 runs, and a trial with the two runs added to its list (14
runs) failed the design check on that count while its bench, coverage and mutant checks
passed. The two runs therefore stay in the project's bench, which continuous integration runs
at both depths, beside ``random_domains`` and ``fifo_wrap``.

Run Q5: domain limit with upstream schedules
============================================

The runs ``domain_limit_five``, ``domain_limit_retrain`` and ``domain_limit_start`` (the
specification, section 9.1) drive each link with the schedule of an upstream table, at its own
frame phase, with every queue getting at most its slots (exactly its slots where the upstream
tables give the domain as many places as the relay tables give it slots) less one word in 128.
They were run in
Verilator with seed 1 on the testbench and RTL files of commit bb48d49 (the RTL of 18e74c4), at
depth 16 from the same copy of the package that ``make bench-limit`` builds. ``domain_limit_five`` takes two table sets of 16 phase sets each, the other two runs
16 phase sets each. The results are given in the next table.

=========================  =====  ============  =========================================  ======
Run                        Depth  Sets failing  Worst set: underruns, RX_DROPS,             Time
                                                INGRESS_DROPS
=========================  =====  ============  =========================================  ======
``domain_limit_five``      24     32 of 32      5,517, 0, 4,059                            110 s
``domain_limit_five``      16     32 of 32      5,675, 1, 4,158                            101 s
``domain_limit_retrain``   24     1 of 16       7, 0, 0                                    32 s
``domain_limit_retrain``   16     16 of 16      158, 0, 20                                 23 s
``domain_limit_start``     24     0 of 16       0, 0, 0                                    27 s
``domain_limit_start``     16     4 of 16       41, 0, 0                                   20 s
=========================  =====  ============  =========================================  ======

Every word is delivered in order or counted as a drop in all sets. In ``domain_limit_five`` the
fewest underruns of any set are 122. At depth 24 ``domain_limit_retrain`` fails only in set 4,
where ports 0, 5 and 7 lose 1, 1 and 5 slots while link 1 is down; the outcome moves with the
link phases. The upstream tables of that run give domains 1, 2, 3 and 6 fewer places than the
relay tables give them slots (24 against 27, 32, 31 and 23 against 26), so those queues receive
that share of their slots, while domain 0 gets exactly its 40. ``domain_limit_start`` fails the
same 4 sets at depth 16 with 24 sets drawn.

The three runs stay out of continuous integration while they fail. The existing runs pass with
the new traffic mode in the bench: the whole bench at depth 24 and the workload and two earlier
domain-limit runs at depth 16.

Run Q6: the egress slot buffer
==============================

Commit 73e8bfe gives each output port a slot buffer of ``EG_SLOTS`` = 6 slots with two read lanes
and ranks read requests by urgency (the specification, section 8.2); commit 553adad derives the
bench's latency window and the domain-limit data-word allowance from it. The whole bench was run
in Verilator with seed 1 on the files of 553adad, at depth 24 (``make bench-verilator``) and at
depth 16 (``make bench-depth16``), which both now include the three runs of Q5. Every run passed.
The three runs of Q5 gave the results in the next table.

=========================  =====  ============  =========================================  ======
Run                        Depth  Sets failing  Worst set: underruns, RX_DROPS,             Time
                                                INGRESS_DROPS
=========================  =====  ============  =========================================  ======
``domain_limit_five``      24     0 of 32       0, 0, 0                                    105 s
``domain_limit_five``      16     0 of 32       0, 0, 0                                    83 s
``domain_limit_retrain``   24     0 of 16       0, 0, 0                                    29 s
``domain_limit_retrain``   16     0 of 16       0, 0, 0                                    22 s
``domain_limit_start``     24     0 of 16       0, 0, 0                                    26 s
``domain_limit_start``     16     0 of 16       0, 0, 0                                    19 s
=========================  =====  ============  =========================================  ======

The earlier runs moved as follows. ``contention`` measures a line-to-line latency of 47.398 to
49.229 ns (40.682 to 42.515 ns before), within the window of 46.12 to 49.42 ns that now counts
``EG_SLOTS`` - 1 more slots ahead of a word. ``domain_limit_ingress`` carries 307.9 Gb/s (308.0
before) and passes with the allowance of 8 data words; run on the same RTL with the earlier
allowance of 3, it failed one port in one set at each depth (set 1 port 7 at 24, set 3 port 0 at
16), one word short, and ``contention`` failed on the earlier window.
``workload`` and ``burst`` give 400.000 Gb/s, and the burst run's rules of section 9.5 hold.

On the same files the egress unit test passed in the simulator and in Verilator (``make
unit-top``), the queue and mutant cases were all caught (``make unit-queue-cases``, ``make
unit-mutant-cases``), and the bench case ``burst.one_word_idle`` was caught by the burst run
(``make bench-cases``). A partial sign-off run of the top on commit 553adad (``--only
lock,design,bench,coverage,mutants``) is recorded with the release runs.

Commit 830c692 wraps the slot buffer's position sum by a subtraction instead of a modulo (the
same function on every reachable value). On its files the whole bench passed again at depth 24
(``domain_limit_five`` 90 s, ``domain_limit_retrain`` 26 s, ``domain_limit_start`` 21 s) and at
depth 16 (88, 26 and 18 s), with no underrun and no drop in any set; ``make
unit-top`` passed in both simulators and every queue case was caught.

Run Q7: slow user clocks and a retrain at the read grant
=========================================================

Two runs join the bench and the test command at both depths (commit d6890df).
``domain_limit_slow_clocks`` takes the tables of ``domain_limit_five`` and a third five-domain
set, six sets of each, with one user clock per domain drawn from 100 to 250 ns for each set, so
a domain's timestamp stands still for over 100 core cycles. ``domain_limit_collision`` retrains
link 4, whose port holds every slot of domain 0, over 28 sets with slow user clocks and
prefilled queues, while the other ports wait for credits. On the RTL of 4bc7196 both failed:

==============================  =====  ============  ==========================================
Run                             Depth  Sets failing  Worst
==============================  =====  ============  ==========================================
``domain_limit_slow_clocks``    24     6 of 18       RX_DROPS 53 (37 on port 1 in set 16)
``domain_limit_slow_clocks``    16     15 of 18      RX_DROPS 379
``domain_limit_collision``      24     0 of 28       none
``domain_limit_collision``      16     2 of 28       one underrun idle on port 3 (set 1) and on
                                                     port 1 (set 27) while link 4 is in reset
==============================  =====  ============  ==========================================

On the RTL of ca4d4b7 (the wait order of commit 3e14f65 and the ``eg_alive`` rank) the five runs
with upstream schedules passed at depth 24 (``make bench-limit``: ``domain_limit_five`` 97 s,
``domain_limit_retrain`` 29 s, ``domain_limit_start`` 25 s, ``domain_limit_slow_clocks`` 62 s,
``domain_limit_collision`` 54 s) and at depth 16 (79, 26, 21, 57 and 49 s), with no underrun and
no drop in any set. Whether a collision set meets the collision depends on the clock phases that
the sets before it leave, so the run keeps its seeds in order; a set moved elsewhere may pass on
the earlier RTL as well.

The ``contention`` run checked that the eight ports' words of one timestamp into queue (d, d)
are written in strict round robin, which the wait order does not keep: the words are written in
the order in which they entered the top, as the partitions' credit loops and link phases set
it. Run W14 failed ``bench`` at both levels on that check alone. From commit 53d0de1 the run
counts each port's four words and holds the widest distance between two writes of one port to
two rounds (16 writes); it measures 11 to 14 in the eight queues. The whole bench then passed at
depth 24 and 16 on the files of 53d0de1.

Drawn sets beyond those of the test command (``make bench-limit-drawn``, outside continuous
integration) were run on the RTL of ca4d4b7:

=====================================  =====  =====  ==========================================
Run and first seed                     Depth  Sets   Result
=====================================  =====  =====  ==========================================
``domain_limit_collision``, 1000       16     120    no underrun, no drop
``domain_limit_collision``, 1000       24     60     no underrun, no drop
``domain_limit_slow_clocks``, 2000     16     42     **fail**: set 38 (third table set, seed
                                                     2038), 2 words dropped at port 1's receive
                                                     FIFO between 3,000 and 6,000 tx_clk cycles
``domain_limit_slow_clocks``, 2000     24     42     no underrun, no drop
``domain_limit_slow_clocks``, 3000     16     42     no underrun, no drop
=====================================  =====  =====  ==========================================

A copy of the RTL with a per-cycle print of port 1's input buffer in that window showed that
the top does not hold port 1 back there: its input buffer kept two words or fewer beyond its
head and next word in all 4,145 core cycles, and every word offered was granted within 2 to 8
cycles of entering the input register (3,017 grants for 3,016 words offered). Port 1 offered
0.728 words per core cycle, a little below what its link brings (about 0.730 with the queues'
idles left out), so its receive FIFO of 16 entries filled over some 4,000 cycles and dropped
two words. The limit there is the partition-to-top credit loop, whose ``IG_DEPTH`` = 6 credits
cover the loop only while the port's words wait a few cycles for their domains, and not the
order of the write grant. A trial copy of the RTL with ``IG_DEPTH`` = 8 (two more credits in each
partition and two more places in each top input buffer) ran the same 42 sets at depth 16 with
no underrun and no drop; that copy was not run through the rest of the bench, laid out or
signed off. The set stays a miss of the full-rate rule at ``FIFO_DEPTH`` 16; it is not in the
test command, and the repository's RTL keeps ``IG_DEPTH`` = 6.
