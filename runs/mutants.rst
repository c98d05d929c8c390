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
