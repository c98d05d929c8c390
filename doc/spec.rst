===========================
Elazig-NR specification
===========================

1 Design
========

Elazig-NR is one of the two net relays of an FPGA-prototyping interconnect chip, built on ASAP7 with a
1.0625 GHz core clock. It serves eight FPGA links. Each link carries 64-bit slot words, made of 48 net bits
(``word[47:0]``) and a 16-bit timestamp (``word[63:48]``), with a 3-bit domain number and a 3-bit output-port
number beside each word. A domain is a user clock domain of the prototype and is known to the relay only by its
number and its timestamps.

The relay writes each received word into the buffer of its domain, queued by output port, and sends it on its
output link in a slot that the route table of that port gives to the domain. Each link moves one word per
tx_clk cycle in each direction, so the eight links carry 400 Gb/s (8 x 64 bits x 781.25 MHz).

The design has two levels. Their ports and registers are listed in the interface specification.

The hierarchy is given in the following table.

============  ===========================  ===========================  ===========================================
Level         Module                       Cells                        Contents
============  ===========================  ===========================  ===========================================
partition     ``nr_port`` (``u_port0`` to  13,100 each after synthesis  receive path, transmit path, receive and
              ``u_port7``)                 (run B11), 15,595 after the  transmit elastic FIFOs, port registers
                                           back end (run B11)
top           ``elazig_nr``                120,884 after synthesis      ingress buffers and write arbiters, 8
                                           (run T25), 148,049 after     domain buffers and their queue managers,
                                           the back end (run T25)       egress ports and read arbiters, 8 route
                                                                        tables, register port
============  ===========================  ===========================  ===========================================

The partition figures are taken at ``FIFO_DEPTH`` = 24. The back end adds the clock trees, the hold buffers and the
``scan_en`` buffers. The top is synthesized with the partitions as black boxes. Its first synthesis, with static
queues of 16 entries, one for each domain and output port, gave 40,525 cells (run S3) and 49,747 after the back
end (run T6). In that synthesis the ingress held about 32,500 cells, in the eight input buffers (13,300), the
eight write arbiters with the 8 x 64-bit write crossbar (12,500) and the comparison rows (6,100), and the egress
about 8,600. The shared queues of section 7 raise the synthesized count to 81,941 cells, and the windows of
section 6 raise it from 81,941 to 90,366. The slot buffers of section 8.2, with a second word multiplexer per
port, raise it to 115,293 (run T23).

The plan sized the partition at 22,000 cells and the top at 16,000. Both sizes are corrected to the counts
measured at RTL freeze, 13,300 cells for the partition at ``FIFO_DEPTH`` = 24 and 81,941 cells for the top with the
shared queues. The cell ceilings of the limits are twice the corrected sizes.

The shared sizes are held in the package ``nr_pkg`` and are listed in the next table.

==================  =======  ============================================================================
Constant            Value    Meaning
==================  =======  ============================================================================
``FIFO_DEPTH``      24       entries of each elastic FIFO, any even number from 16 to 24
``IG_DEPTH``        6        words held at the top per input port, head and next word included
``ARRIVAL_W``       8        bits of the arrival counter that orders equal timestamps (section 6.2)
``EG_SLOTS``        6        slots of each output port's slot buffer (section 8.2)
``DOMAIN_ENTRIES``  128      entries of each domain buffer, shared by its eight queues (section 7.1)
``QUEUE_RESERVE``   4        entries of each queue that no other queue can take
``QUEUE_CAP``       32       largest length of a queue
``WORD_W``          64       bits of a slot word
``STAMP_W``         16       bits of the timestamp in ``word[63:48]``
``DOMAINS``         8        domains
``PORTS``           8        link ports
==================  =======  ============================================================================

``FIFO_DEPTH`` is 24. The first synthesis of the partition at 16 (run S1) gave 11,599 cells (4,653 of them
registers, at SS before scan flops), below the planned 22,000, so the depth was set to the largest accepted value,
24, which brings the partition nearest 22,000. At 24 it gives 13,303 cells, 5,789 of them registers, and 48 clock
gates (run S2). A depth under 16 is not allowed, because the transmit credit loop is about 10 tx_clk
cycles (cycle model) and the credits beyond the loop must cover the read collisions of section 8.2. The five
domain-limit runs of section 9.1 pass at 16 and at 24.

2 Line format
=============

2.1 Line words and lanes
------------------------

One 80-bit line word is sent in each tx_clk cycle on two 40-bit lanes. Lane bit 0 is first in time. Each lane
is aligned separately, so each lane carries a separate unscrambled 2-bit sync header in bits [1:0]. Bits [39:2]
are 38 payload bits ``p[37:0]``, scrambled per lane.

The header values are given in the following table, written as ``{bit1, bit0}``.

===========  ===========================================
Header       Meaning
===========  ===========================================
``2'b01``    data slot
``2'b10``    idle slot (scheduled or underrun)
others       header error
===========  ===========================================

The payload fields of each lane before scrambling are given in the next table.

=============  ===============  ===============================
Payload bits   Lane 0           Lane 1
=============  ===============  ===============================
``p[31:0]``    ``word[31:0]``   ``word[63:32]``
``p[34:32]``   domain           output port
``p[35]``      frame start      frame start
``p[37:36]``   CRC bits         CRC bits
=============  ===============  ===============================

Idle slots carry word, domain and port as zeros, with frame start and CRC bits as in any other line word.
Words sent by the relay carry port field 0, because the relay does not choose the next hop and endpoints ignore
the field.

2.2 Frames and CRC
------------------

The framer numbers line words with a free-running 8-bit counter that advances in each tx_clk cycle,
underrun idles included. A frame is 256 line words. Line word 0 of each frame has frame start set on both
lanes, and all other line words have it clear. The frame is independent of the route-table frame and of
``SCHED_LEN``.

The CRC is CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF at line word 0, no reflection and no
final inversion. Each line word contributes the 71 bits ``{data_flag, port[2:0], domain[2:0], word[63:0]}``, fed
most significant bit first. The flag is 1 for a data slot. An idle slot contributes 71 zeros. The side bits
(frame start and CRC bits) are not covered.

The CRC of frame F is sent in line words 1 to 8 of frame F+1, four bits per line word, as the next table shows
for line word k. CRC bits are 0 in all other line words.

======  ==============================  ==============================
Lane    Payload bits                    CRC bits carried in line word k
======  ==============================  ==============================
0       ``p[37:36]``                    ``crc[4(k-1)+1 : 4(k-1)]``
1       ``p[37:36]``                    ``crc[4(k-1)+3 : 4(k-1)+2]``
======  ==============================  ==============================

2.3 Scrambling
--------------

Each lane has a separate self-synchronizing scrambler, x^58 + x^39 + 1, over its 38 payload bits in time order
(lane bit 2 first). The scrambled bit is ``s[n] = p[n] ^ s[n-39] ^ s[n-58]``. The state is the last 58
scrambled bits of the lane and resets to all ones. The descrambler computes ``p[n] = s[n] ^ s[n-39] ^ s[n-58]``.
Headers are neither scrambled nor part of the state. Because the shortest tap (39) is longer than the 38
payload bits of a line word, no bit of a line word depends on another bit of the same word, and each lane is
scrambled in one cycle without a chain through the word.

Frame start and CRC bits are per lane and readable after each lane is descrambled alone, so the lanes can be
deskewed after descrambling.

3 Receive path
==============

The receive path runs on rx_clk. It is a pipeline of input registers, a per-lane barrel shifter and header lock
machine, a per-lane descrambler, lane deskew, frame lock and CRC check, and the slot parser, which writes the
receive FIFO.

3.1 Alignment and header lock
-----------------------------

Each lane has a 40-position barrel shifter over the current and previous input words and a lock machine. While
unlocked, the machine counts consecutive good headers (``01`` or ``10``). A bad header slips the bit offset by one
(modulo 40) and clears the count. Headers are ignored for 2 cycles after a slip while the pipeline refills, and for
3 cycles after reset. After 64 consecutive good headers the lane is locked. While locked, bad headers are counted
in consecutive windows of 64 headers, and 16 or more bad headers in one window unlock the lane.

3.2 Deskew and frame lock
-------------------------

Each lane is descrambled alone and then passes a delay line of up to 4 line words. Using the frame-start bits
of the two lanes, the earlier lane is delayed until both frame-start bits arrive in the same line word, matched
to the nearest frame start in the other lane. A link skew of up to 3 words either way is corrected. After bit
alignment, 3 whole words plus a difference of bit offsets can appear as 4 words, and the delay line covers that.
The delays are set only while frame lock is lost.

Frame lock is gained when frame start is seen on both lanes in the same line word at 256-word spacing three
times in a row. While the lock is searched, a missing frame start clears the count and a frame start on one lane
only is ignored. Once locked, line word 0 without a frame start on both lanes is a miss, and so is any other line
word with a frame start on either lane. A frame start on both lanes at line word 0 clears a miss, and a second miss
before that unlocks. Loss of header lock on either lane drops frame lock at once. The line word that completes the
lock is delivered, and the line word that breaks it is dropped.

3.3 CRC check and slot parser
-----------------------------

The receiver computes the CRC of each frame as the framer does and compares it with the CRC carried in line words 1
to 8 of the next frame. A line word that is not a data slot on both lanes counts as 71 zero bits. The comparison is
made only when frame lock held over the whole frame and over those 8 words. A mismatch adds one to ``CRC_ERRORS``
after line word 8 of the next frame. Words are not held back for the CRC, which arrives a frame later. When the bit
offset of a locked lane moves on the line, the lane keeps its offset, and its words pass as received until the lane
or the frame loses lock.

The first frame after a transmit reset carries zeros in line words 1 to 8, so the first CRC check of a receiver
after a reset of its partner may fail once and add one to ``CRC_ERRORS``.

While frame locked, a line word with header ``01`` on both lanes is a data slot. The slot parser writes
``{port, domain, word}`` (70 bits) into the receive FIFO. A line word whose lanes carry different headers is
dropped and adds one to ``HEADER_ERRORS``. Data slots that arrive while frame lock is lost are dropped without a
count.

3.4 Drops and error counts
--------------------------

A word that arrives while the receive FIFO is full, or while its core side is not usable (section 5.3), is dropped
and adds one to ``RX_DROPS``, because a link cannot be held back. ``HEADER_ERRORS`` adds one for each line word in
which a locked lane has a bad header or, while frame locked, the lanes carry different headers. It counts line
words after the deskew and adds at most one per line word. ``RX_DROPS``, ``CRC_ERRORS`` and ``HEADER_ERRORS`` are
counted at rx_clk.

4 Transmit path
===============

In each tx_clk cycle the framer pops one slot ``{data_flag, domain, word}`` from the transmit FIFO if the FIFO is
not empty and sends it, with header ``01`` for a data slot and ``10`` for a scheduled idle slot. If the FIFO is
empty it sends an underrun idle (header ``10``) and adds one to ``TX_UNDERRUNS``, counted at tx_clk. The line-word
counter sets frame start and the CRC positions, and each lane is then scrambled. ``tx_lane0`` and ``tx_lane1``
come straight from registers. While the transmit side is in reset both lanes are driven to zero.

An underrun idle is not a slot of the route table. The schedule slips by one slot, and no word is lost. The
frame and CRC are not affected, because they follow the line-word counter.

5 Elastic FIFOs
===============

5.1 Structure
-------------

Each partition has two elastic FIFOs of ``FIFO_DEPTH`` entries, listed in the next table.

=========  ======================  =======  ================================================
FIFO       Writer to reader        Width    Entry
=========  ======================  =======  ================================================
receive    rx_clk to core_clk      70       ``{port[2:0], domain[2:0], word[63:0]}``
transmit   core_clk to tx_clk      68       ``{data_flag, domain[2:0], word[63:0]}``
=========  ======================  =======  ================================================

Storage flops hold payload only and are not reset. Each entry has a clock gate.

5.2 Pointer code
----------------

Pointers count ``i = 0 .. 2*FIFO_DEPTH-1``. They cross in a cyclic code that changes one bit per step at each even
depth from 16 to 24. The code is ``code(i) = gray(i + 32 - FIFO_DEPTH)``, 6 bits wide, where ``gray(n) = n ^ (n >>
1)``. This is a symmetric slice of the 64-value reflected Gray code, so the wrap from the last value to the first
changes only bit 5. A plain Gray counter is not used, because at depth 24 it changes three bits at its wrap. The
entry address is ``i mod FIFO_DEPTH``. The FIFO holds ``(wptr - rptr) mod 2*FIFO_DEPTH`` entries.

In the RTL each pointer is kept as a binary position from ``32 - FIFO_DEPTH`` to ``31 + FIFO_DEPTH`` and sent as
``gray(position)``. The receiving side decodes the synchronized code into a register. Each pointer also keeps a
one-hot entry select. The FIFO is full when the write position equals a registered limit.

5.3 Alive levels and synchronizers
----------------------------------

Each side sends its alive level to the other. The alive level of a side is the output of that domain's reset
synchronizer, which clears without a clock, so a stopped clock still reads as not alive on the other side.
Alive levels cross through 2-stage synchronizers and pointers through 3-stage synchronizers, so a pointer path
is one stage longer than the alive path beside it and a pointer reset never reaches the other side before the
fall of alive.

A side counts as usable only when its alive level is seen, its rewound pointer has been seen back at position 0,
and the observing side's own reset is released. A side whose clock was stopped in reset can show alive a cycle
before its cleared pointer arrives, and the old pointer must not count as reads or writes.

A side's alive level must stay low until the other side has seen it. The minimum reset lengths of section 12.4
ensure this.

The rewind rules are as follows:

* When the reader sees the writer not alive, it treats the FIFO as empty and rewinds its read pointer to 0.
* When the writer sees the reader not alive, it rewinds its write pointer to 0 and drops what it is given.

5.4 Transmit credits
--------------------

The top sends a slot to a partition only with an egress credit. The core side of the transmit FIFO keeps a count of
credits owed to the top. The count adds one for each read seen through the pointer synchronizer, one for each slot
dropped while the reader is not alive, and, in the cycle in which the reader's synchronized alive level falls, the
number of outstanding entries (``wptr - rptr_sync``). ``eg_credit`` is 1 in each cycle in which the count is not
zero, and the count then falls by one. Each slot that the top sends thus gets one credit back, across any number of
retrains. The credits are summed in a register, so ``eg_credit`` follows a read seen through the synchronizer by
about 2 core cycles, and the whole transmit credit loop takes about 10 tx_clk cycles (cycle model).

Slots dropped while the transmit side is not alive add one to ``TX_DROPS`` (core_clk), data and idle slots alike.
Entries flushed at the fall of alive are credited but not counted.

The core side also gives the top the transmit side's alive level as seen through its synchronizer, on
``eg_alive``. The top uses it to rank the port's read requests (section 8.2).

5.5 Receive credits
-------------------

The receive FIFO's read side feeds the ``ig_`` interface. The partition starts with ``IG_DEPTH`` credits after
reset, sends a word only with a credit, and gains one credit in each cycle in which its captured ``ig_credit`` is
1. When ``PORT_CTRL.RX_EN`` is 0 the read side still reads the FIFO but discards the words, which do not reach the
top and are not counted in ``RX_WORDS``.

6 Ingress arbitration
=====================

6.1 Input buffers
-----------------

For each input port the top holds a buffer of ``IG_DEPTH`` words. The oldest word is the head and the second oldest
is the next word, and the two form the port's window. The ``ig_`` inputs are captured at edge 1 (section 10) in an
input register. Its word is compared there and stands in for an empty head or next place, so the input register
adds no cycle. The partition's ``IG_DEPTH`` credits cover the input register and the buffer together. A word leaves
the buffer when it is granted or dropped, and the head and the next word can leave in the same cycle, to two
domains. The remaining words keep their order. ``ig_credit`` comes from a register and returns one credit for each
word that left, at most one per cycle, from the cycle after the word left.

6.2 Age order
-------------

In each cycle each port offers each domain d at most one word, its first word of domain d in the window. The head
offers its domain. The next word offers its domain when the head is of another domain, so a domain takes the words
of one port in their order. A word offers only when it was a head or next word in the previous cycle, because its
comparisons are made there (section 6.3), so a word that moves up from behind the window offers from its second
cycle in it. For each domain d, the requesters are the ports whose offered word has domain d and whose queue (d,
word port) is admitted (section 7.3). The winner is the oldest requester. Age is a total order, decided by the
timestamp first and by the wait second:

* The distance of a word is ``dist = (timestamp - ref_d) mod 2^16``, and a smaller distance is older.
* ``ref_d = (last timestamp written into domain d - 2^15) mod 2^16``. Its reset value is 0x8000, as if the last
  written timestamp were 0. The reference is loaded at the grant edge and the comparisons are made a cycle ahead
  of the grant that uses them, so in a run of grants of one domain, grant k orders its requesters by the
  timestamp of grant k - 2.
* Among requesters of equal distance (equal timestamps), the word with the longer wait is older.
* Among requesters of equal distance and equal wait, the winner is the first port at or after the domain's
  round-robin pointer, in port order. The pointer moves to the port after the winner at each grant of the domain,
  and starts at port 0 after reset.

The wait is counted by an arrival counter of ``ARRIVAL_W`` = 8 bits on core_clk, which is cleared by ``rst_n`` and
advances in every cycle. Each word is tagged with the counter's value when it enters the input register, and its
wait is ``(counter - tag) mod 256``. All waits behind one grant are taken with the counter of the cycle in which
the comparisons are made (section 6.3), so words that entered the input registers in the same core cycle have
equal waits. A wait of 256 cycles or more wraps and ranks as a short one. This can change the order only among
equal timestamps, never the order of different timestamps. Every word is ranked by the pair of its distance and
its wait, both taken against one reference and one counter value, and the order stays transitive.

A domain with at least one requester therefore grants in each cycle, whatever the timestamps and waits.

6.3 Precomputed comparisons
---------------------------

For each pair of ports, the comparisons head against head, head against next, next against head and next against
next are computed a cycle ahead and registered. Each row holds the age order of section 6.2 for its pair of words,
the timestamps first and the waits on equal timestamps. Each uses the reference and the arrival counter of the cycle
in which it was computed, so all comparisons behind one grant use one reference and one counter value. Each
comparison uses a flag per timestamp that is set when the timestamp is at or above the reference, which is
equivalent to comparing distances (proved formally on the ingress). A word that stays the head, and a next word that
becomes the head at a grant edge, take the comparison made for the place they held, so a port can be granted in each
cycle. A word that arrives into an empty head or next place was compared while it waited in the input register, so
it is ready as it is written. The grant and the allocation of the entry in the next-free register complete in one
cycle. The entry index and the word are registered at the grant edge, and the buffer is written at the next edge
(section 7.2).

6.4 Drops and order
-------------------

A head that offers a word whose queue is not admitted is dropped (popped) in that cycle and adds one to
``INGRESS_DROPS`` of its input port. A queue that is not admitted therefore does not hold up the other domains of
that input port. A next word whose queue is not admitted does not request and waits until it becomes the head.
The admit flags are registered from the state at the start of the previous cycle (section 7.3), so a head is
dropped when the admission length of its queue was then at least ``QUEUE_CAP`` - 1, or at least ``QUEUE_RESERVE``
- 1 while fewer than 2 shared entries were free or the next-free register was not valid. A queue refuses words
only in these cases. The drop counter of an input port adds at most one per cycle, because only heads are dropped.

The order of the words written into a queue is guaranteed as follows:

* Words from one input port keep their order within each domain, and so within each queue.
* Among the words offered to a domain in one cycle, the oldest timestamp is written first. Of equal timestamps,
  the word that entered the top first is written first, as long as its wait is below 256 cycles, and words
  that entered in the same core cycle are served round robin.
* Words from different input ports that are offered to a domain in different cycles are written in the order in
  which they are offered. Timestamp order across ports is not guaranteed in that case.

7 Domain buffers
================

7.1 Structure
-------------

Each domain has one two-port ``fakeregfile_128x64`` macro with both clocks on core_clk and the write mask tied to
all ones. Its 128 entries are shared by the eight queues of the domain, one per output port. Each queue is a linked
list of entry indices, kept by the queue manager of the domain (``nr_domain_queues``) in flops beside the macro. The
sizes of the queues are given in the next table.

==================  =======  ===================================================================
Constant            Value    Meaning
==================  =======  ===================================================================
``DOMAIN_ENTRIES``  128      entries of a domain buffer, shared by its eight queues
``QUEUE_RESERVE``   4        entries of each queue that no other queue can take
``QUEUE_CAP``       32       largest length of a queue
==================  =======  ===================================================================

Eight reserves hold 32 entries, which leaves 96 shared entries. A queue that holds ``QUEUE_CAP`` words uses 28 of
them. The values were set with the cycle model (the reference and protocol models, section 2.1).

The state of one queue manager is given in the next table.

=======================  ========================  ==============================================================
State                    Reset                     Contents
=======================  ========================  ==============================================================
head, per queue          none                      oldest entry of the queue
next head, per queue     none                      entry after the head, so that a queue can be read in every
                                                   cycle
tail, per queue          none                      newest entry of the queue
length, per queue        0                         0 to ``QUEUE_CAP``
next-entry table         none                      128 x 7 bits, the entry that follows each entry in its queue
free map                 all ones                  one bit per entry that is free
next-free register       valid bit 0               the entry that the next write takes, with a valid bit
free count               128                       entries in the free map and the next-free register
release register         empty                     the entry read at the last edge, on its way to the free map
tail link register       empty                     the link from an old tail to a new entry, written into the
                                                   next-entry table one edge after the write grant
admit flags              0                         one per queue, read by the write arbiter
=======================  ========================  ==============================================================

Heads, tails and links hold no meaning while their queue is empty and are not reset. After ``rst_n`` every entry is
free and every queue is empty. The first edge after the reset loads the next-free register and the admit flags.

7.2 Writes
----------

The write arbiter of a domain grants at most one word per cycle (edge 3 of section 10). The granted word takes the
entry in the next-free register, which becomes the tail of its queue, and the length of the queue rises by one at
that edge. The entry index is registered as the buffer write address at edge 3, and the word is written at
edge 4. The link from the old tail to the new entry is written at edge 4. A read that needs the link before then
takes the new entry from the next-head register, so a queue can be written and read in consecutive cycles.

The next-free register is reloaded at each edge at which a write takes it, and at each edge while it is not valid,
with the lowest entry of the free map. It is not valid only while the free map is empty or has just received its
first entry. Which free entry a word takes is not visible at the ports.

7.3 Admission
-------------

The write arbiter reads one admit flag per queue. Each flag is registered at an edge from the state at the start of
the cycle that the edge ends, and is used in the cycle after it, so it does not see the write of the cycle in which
it is computed. For queue o the flag is computed as follows:

* The admission length ``L_o`` is the length of the queue, plus one while the release register holds an entry read
  from the queue.
* The held count is the sum over the eight queues of ``max(0, QUEUE_RESERVE - L_o)``, the entries that the
  reserves still hold.
* The shared free count is the free count less the held count.
* The queue is admitted when ``L_o <= QUEUE_RESERVE - 2``, or when ``L_o <= QUEUE_CAP - 2``, the next-free register
  is valid and the shared free count is at least 2.

A domain writes at most once per cycle, so the one entry of slack covers the write that the flag does not see. The
resulting limits of a queue that is not read are given in the next table.

=================================================  ===========================================================
Case                                               Result
=================================================  ===========================================================
queue written in consecutive cycles                stops at ``QUEUE_CAP`` (32), or at ``QUEUE_RESERVE`` (4)
                                                   when no shared entry is free
queue written with gaps of a cycle or more         stops at ``QUEUE_CAP`` - 1 (31), or ``QUEUE_RESERVE`` - 1
                                                   (3) when no shared entry is free
any queue, whatever the others hold                reaches at least ``QUEUE_RESERVE`` - 1 (3) words
shared entries                                     taken until the shared free count is 0, never from the
                                                   reserve of another queue
=================================================  ===========================================================

A ready head of domain d whose queue is not admitted is dropped (popped) and counted in ``INGRESS_DROPS`` of its
input port (section 6.4).

7.4 Reads and release
---------------------

The egress requests domain d for queue (d, p) only when the registered length of the queue is not zero, so a word
granted at edge 3 can be read-granted at edge 5 at the earliest. The read grant takes the head entry of the granted
queue as the buffer read address, registered at edge 5, moves the head to its next entry and lowers the length at
the same edge. One queue can therefore be read in consecutive cycles.

The entry read is held in the release register for one cycle, in which it counts in the admission length of its
queue. It enters the free map and the free count at edge 6, the edge at which the buffer reads it, and can be loaded
into the next-free register from edge 7. A freed entry is therefore written again at edge 9 at the earliest, three
edges after its read, and a word is written at least two edges before its read. A write and a read never address one
entry at one edge.

7.5 Resets
----------

Only ``rst_n`` resets the queue managers. ``cfg_rst_n`` and the link resets do not flush the queues. The egress of a
port whose link is in reset keeps consuming its schedule, the partition drops its slots with their credits, and its
queues drain at the rate given in section 8.3. Words for that port keep being admitted by the rule of section 7.3.

7.6 Rules for verification
--------------------------

The following rules hold in every cycle for each domain:

* Each of the 128 entries is in exactly one place: the free map, the next-free register while it is valid, the
  release register, or the list of exactly one queue. A list starts at its head and follows the next-entry table
  for length entries to its tail. In the cycle after a write the link to the new entry is still in the tail link
  register, and the list follows it there.
* The eight lengths, the free count and the entry in the release register add up to 128.
* No length exceeds ``QUEUE_CAP``, and the shared free count is not negative.
* A write takes place only while the next-free register is valid and its queue is admitted.
* Words leave each queue in the order in which they were written.

8 Egress
========

8.1 Route tables
----------------

Each output port has a route table in one single-port ``fakeram7_256x32`` macro. The fields of an entry are given
in the next table.

=========  =========  ====================================================
Bits       Field      Meaning
=========  =========  ====================================================
[3]        enable     1 gives the slot to the domain, 0 makes it idle
[2:0]      domain     domain served in the slot
[31:4]     (none)     stored and read back, not used
=========  =========  ====================================================

``SCHED_LEN`` is the last slot index of the route-table frame, common to all tables, so a frame has ``SCHED_LEN +
1`` slots.

8.2 Slot sequence
-----------------

For each output port a slot counter runs from 0 to ``SCHED_LEN`` and wraps to 0. Entries are read ahead into a
prefetch of two registers, with the route table's held output as a third stage. Without that third stage a port
manages only 0.67 slots per cycle. A register read of a table drops the entry waiting at its output, and the entry
is fetched again.

The entries are taken in order into a slot buffer of ``EG_SLOTS`` slots, one per cycle while it has room, without
waiting for egress credits. A slot of a disabled entry is a scheduled idle slot. A slot of an enabled entry for
domain d waits until it is read or becomes an idle slot:

* The oldest waiting slot of each domain may request, so the words of queue (d, p) are read in slot order. If the
  queue is empty by its registered length (section 7.4) when the slot is the oldest waiting slot of its domain,
  the slot becomes a scheduled idle slot, with no buffer read. That decision falls up to ``EG_SLOTS`` - 1 slots
  before the slot is sent, and a word that arrives after it waits for the queue's next slot.
* The two oldest requesting slots of the port take its two read lanes, so a port may request the read ports of
  two domains in one cycle and be granted both. Words of different domains may thus be read out of slot order;
  the words of one queue are not.
* Each domain grants one port per cycle, the requesting port with the highest urgency. Among ports with equal
  urgency the first at or after the domain's pointer wins, and the pointer moves past the winner. The read grant
  takes the head entry of the granted queue as the buffer read address (section 7.4). A slot that loses requests
  again in the next cycle.

The urgency of a port is registered in each cycle from its alive level, its credits and its slot buffer, as the next
table shows. The alive level is the partition's ``eg_alive``, the transmit FIFO's reader-alive level synchronized
into core_clk (the level read as ``PORT_STATUS.TX_ALIVE``), registered once more in the top.

===========================  ===================================================================================
Port state                   Urgency
===========================  ===================================================================================
transmit side alive          ``EG_SLOTS`` plus the egress credits less the slots ahead of the first requesting
                             slot in the buffer, at most ``EG_SLOTS`` + 1 (1 to 7)
transmit side not alive      0
===========================  ===================================================================================

A live port reaches the top urgency with one credit to spare. A live port that must wait for credits before it
can send the word ranks below one that can send it at once, and live ports with a credit to spare rank equal,
among them a port whose link has just come back. A port whose transmit side is not alive ranks below every live
port. It still takes a read whenever no live port requests the domain, so its schedule keeps running (section
8.3).

The read address is registered, the buffer is read, and the word multiplexer of the lane puts the word into its
slot. Slots leave the buffer in slot order, one per cycle, each with an egress credit, once the slot is an idle
slot or its word has come back; a word that comes back for the first slot leaves in the same cycle. The ``eg_``
register launches the slot, so each port sends its slots in the order of its schedule. Idle slots carry
``eg_domain`` 0 and ``eg_word`` 0.

The egress credit counter of each port starts at ``FIFO_DEPTH``, falls by one for each slot sent and rises by one
for each captured ``eg_credit``. ``CTRL.EGRESS_EN`` = 0 stops the egress. It empties the prefetch, holds the
slot counters at 0 and makes every waiting slot an idle slot, while slots already granted still leave in order, so
every port starts again at slot 0 when the bit is set. The bit resets to 0 because the
route tables power up unknown.

A new ``SCHED_LEN`` applies from each port's next route-table read. A current slot above the new value wraps to 0
at the next fetch.

8.3 Idle slots, underruns and dead links
----------------------------------------

A scheduled idle slot is sent as an idle slot and is not counted. When a transmit FIFO runs empty the framer
adds an underrun idle outside the table (section 4). A port whose link is in reset keeps consuming its schedule,
because the partition drops its slots and returns their credits (section 5.4), so a dead link does not fill the
domain buffers. Because the partition returns these credits without waiting for tx_clk, such a port takes up to one
slot per core cycle, and its queues drain at up to that rate. Its due words are lost and counted in ``TX_DROPS``. Its
read requests have urgency 0 while ``eg_alive`` is low (section 8.2), so it is read only in cycles in which no live
port requests the same domain, and a live port that waits for credits is never held back by it. When its link
comes back with an empty transmit FIFO, the port ranks with the other live ports that have a credit to spare and
takes turns with them.

9 Full-rate conditions
======================

9.1 Arbiter capacity
--------------------

The windows of two words per port and one write per domain per cycle form an input-queued 8 x 8 arbiter. core_clk
is 1.36 times tx_clk, so full rate needs 1 / 1.36 = 0.735 words per port per core cycle at the ingress and one read
per slot at the egress. The relay must sustain 400 Gb/s when the traffic follows route-table schedules that meet
the rules of section 9.2, each queue meets the margin of section 9.3, and the timestamps follow section 9.4, with
no drop and no underrun. Where a table has disabled entries, 400 Gb/s means that no underrun idle is sent. The
RTL meets this in all seven runs below, at ``FIFO_DEPTH`` 16 and 24.

At the limit of section 9.2 a domain takes 1.25 / 1.36 = 0.92 of its write port and of its read port, and four
rules carry that load. At the ingress a word that waits for its domain holds up only later words of that domain
from its port, because the next word offers another domain beside it (section 6.2). Words of equal timestamps are
written in the order of their wait, so a link that carries more than an equal share of a domain while the
timestamp stands still is not held to one grant per round (section 9.4). At the egress a slot that waits for one
domain holds up only later slots of that domain. The slot buffer lets the port's two lanes read later slots of
other domains meanwhile (section 8.2), so the waits of five domains near the limit do not chain. The read grant
ranks a port that must wait for credits below one that can send at once, live ports with a credit to spare take
turns, and a port whose transmit side is not alive ranks below every live port. A port whose link has just come
back therefore takes no more than its turn of a domain's reads, and a port whose link is in reset takes only the
reads that no live port requests (section 8.3).

The testbench holds the relay to two sets of tables at that limit, at ``FIFO_DEPTH`` 16 and 24, as the next
table shows. In line word n, link p sends a word for output port q = (n + p) mod 8, whose domain is that of slot
(8k + p) mod (``SCHED_LEN`` + 1) of table q for the k-th such word, or an idle when the entry is disabled, so the
eight links together offer each queue exactly its slots. One word in 2,048 of each link and queue is left out as
an idle, which keeps the margin of section 9.3 at +100 ppm, and every timestamp comes from one clock per domain.
Before the egress starts, each queue with slots holds 4 + 12 x (its share of its table's slots) words. Each run
takes four sets of link phases and offsets.

========================  =============  ============================================  ==========================
Run                       ``SCHED_LEN``  Load                                          Checked
========================  =============  ============================================  ==========================
``domain_limit_egress``   31             domain 0 holds 40 slots (1.25 x 32)           no underrun from 500 to
                                                                                       4,500 tx_clk cycles after
                                                                                       the start, no drop
``domain_limit_ingress``  24             domains 2 and 6 hold 31 slots each (of        no drop in 6,000 tx_clk
                                         31.25)                                        cycles, no underrun after
                                                                                       the first 500
========================  =============  ============================================  ==========================

Three further runs send upstream schedules, which the rules of section 9.2 also bind. Link p sends the schedule
of an upstream table U\ :sub:`p` with the relay's ``SCHED_LEN``: in line word n a word of the domain of entry (n +
f\ :sub:`p`) mod (``SCHED_LEN`` + 1), or an idle where that entry is disabled, where f\ :sub:`p` is the link's own
frame phase. For each domain, the places that the upstream tables give it are dealt to the output ports in
proportion to the slots that the relay tables give it, so each queue gets at most its slots in each frame, and
exactly its slots where the upstream tables give the domain as many places as the relay tables give it slots. One
word in 128 of each queue is left out as an idle. Each run takes at least 16 sets of link phases, frame phases and
offsets, at ``FIFO_DEPTH`` 16 and 24, and the runs are part of the project's bench at both depths. They are given
in the next table.

========================  =============================================  ====================================
Run                       Tables and traffic                             Checked
========================  =============================================  ====================================
``domain_limit_five``     every entry enabled, five domains at 38 to 40  no underrun and no drop from an empty
                          slots, two table sets                          start over 12,000 tx_clk cycles
``domain_limit_retrain``  table 1 all domain 0 (40 slots in all), the    no underrun on the other seven ports
                          upstream tables spread domain 0 over all       while link 1 is held in reset for
                          links, prefilled queues                        1,500 tx_clk cycles and after it
                                                                         relocks
``domain_limit_start``    the tables of ``domain_limit_egress``,         no underrun from 500 to 4,500 tx_clk
                          prefilled queues                               cycles after the start, no drop
========================  =============================================  ====================================

Two more runs hold the ordering rules of sections 6.2 and 8.2 to the limit. In the first, the user clocks that stamp
the words have periods of 100 to 250 ns, so each timestamp stands still for over 100 core cycles. In the second,
a live port that waits for credits contends for a domain's read port with a port whose link is in reset. The runs
are given in the next table.

============================  ==============  =====================================  ================================
Run                           ``FIFO_DEPTH``  Traffic                                Checked
============================  ==============  =====================================  ================================
``domain_limit_slow_clocks``  16 and 24       the tables of ``domain_limit_five``    no underrun and no drop
                                              and a third five-domain set, 18 sets
                                              with user clocks of 100 to 250 ns
``domain_limit_collision``    16 and 24       prefilled queues, table 4 all domain   no underrun on the live ports,
                                              0, link 4 held in reset for 1,500      no drop
                                              tx_clk cycles, 28 sets with slow
                                              user clocks
============================  ==============  =====================================  ================================

The cycle model (the reference and protocol models, section 2) has the earlier egress, which takes each port's
slots in order and grants a domain's read to the requesting port with the most credits, not the slot buffer of
section 8.2. It runs the tables of ``domain_limit_egress`` and ``domain_limit_ingress`` with no drop and no
underrun, and with rotated tables it grants 0.7351 words per port per core cycle (399.9 Gb/s). Its transmit credit
loop is also shorter than the RTL's, so its margins at the limit are not those of the RTL, and the testbench runs
carry the evidence there.

With domains drawn independently at random for each word, head-of-line blocking within the windows limits the
ingress to 0.691 words per port per core cycle, 376 Gb/s in all (cycle model, seed 1, random scenario). The excess
is dropped at the receive FIFOs and counted in ``RX_DROPS`` (20,751 of 352,837 words), and queues that fill in the
meantime refuse 510 words, counted in ``INGRESS_DROPS``.

9.2 Route-table rules
---------------------

Route tables of the relay and of the upstream relays must follow these rules:

* All tables use the same ``SCHED_LEN``.
* Within each table, the slots of one domain are evenly spaced around the frame. The distances between
  successive slots of a domain, cyclically, differ by at most one.
* Summed over the eight tables, a domain holds at most 1.25 x (``SCHED_LEN`` + 1) slots (320 slots when the frame
  has 256), against the 1.36 reads per tx_clk cycle that its read port can serve. The remaining 0.11 absorbs
  the collisions of the eight ports, with the slot buffer and the read grant of section 8.2 (section 9.1).

When a table breaks these rules (for example, domain d holding slots 32d to 32d+31 of all eight tables), read
collisions delay slots, the transmit FIFOs run empty and the framer sends underrun idles, counted in
``TX_UNDERRUNS``. The queues of the over-subscribed domain then fill, and words for queues that are not admitted are
dropped at the ingress and counted in ``INGRESS_DROPS``. No word is reordered. With these block tables the cycle
model (seed 1, blocks scenario) counts 1,380 underruns per port in 172 frames and carries 350.1 Gb/s, and no word
is lost or reordered after the write. The underruns last as long as the tables, because the queues of each domain
fill between its blocks, so most slots of a block need a read and the eight ports collide on one read port.

9.3 Per-queue margin
--------------------

rx_clk may run 100 ppm faster than tx_clk. For each (domain, output port) queue, arrivals must stay at least one
in 4,096 below its scheduled slots. In any interval in which table p gives domain d 4,096 slots, at most 4,095
words may arrive for queue (d, p). One in 4,096 is 244 ppm, which covers the 100 ppm offset. This is stronger
than the link-level rule that a partner leaves one idle slot in 4,096, because the idle slots of a link may all
fall in the traffic of other queues.

A partner that runs fast must spread its idle slots over the domains, at least one idle in 4,096 of each queue's
own words. Idles that always replace the words of one domain let every other queue of that link grow. In the cycle
model (seed 1, fast scenario, run at a scaled offset and scaled back), a partner 100 ppm fast whose idles always
fall on domain 7 makes queue (0, 0) grow by 9,741 words/s, so it reaches ``QUEUE_CAP`` after 3.3 ms. With the idles
spread over the domains nothing is dropped.

When the margin is broken, queue (d, p) grows to ``QUEUE_CAP``, or one below when its words arrive with gaps
(section 7.3). Further words for it are dropped at the ingress as heads of their input ports and counted in
``INGRESS_DROPS``. The queue then holds 28 shared entries at most, so the other seven queues of the domain keep
their reserves and the other 68 shared entries, and only words of the flooded queue are lost. No word is reordered.
In the cycle model (seed 1, flood scenario), link 0 runs fast with every idle on domain 7 and sends all its words
to port 0, at an offset scaled to 12,800 ppm with one idle in 32 so that the queues reach the cap within the run,
while links 1 to 7 send bursts of four words per output port to ports 1 to 7. Queues (0, 0) to (6, 0)
stop at 31 entries, 518 words are dropped, all of them words of those queues, and every other word is delivered.
Without the cap, the flooded queues grow to 43 entries and 2,520 words of the other queues are dropped.

9.4 Timestamps
--------------

The full-rate figure of section 9.1 holds for timestamps taken from the domain's user clock, common to all links.
The rate of the user clock is not bounded. A slow user clock holds its timestamp over many core cycles, and the
words of a domain that carry one timestamp are ordered by their wait in the input buffers (section 6.2). The
rate of the user clock therefore does not matter to the full rate.

A younger head loses every collision in its domain, so a link whose timestamps run ahead of the others falls
below line rate and drops words at its receive FIFO (counted in ``RX_DROPS``). The relay does not correct this.

9.5 Bursts
----------

Sections 9.2 and 9.3 bound rates, not bursts. Any link may send several words for one queue in a row, and every link
may do so at once. The reference case is four words per output port in turn on all eight links: each link sends
each domain every eighth slot and moves to the next output port every 32 slots, and all links address the same
output port at the same time. Queue (d, p) then receives 32 words in 32 slots while table p serves domain d 4
times, so it gains 28 words and drains over the following 224 slots. A domain holds up to 112 words in its eight
queues, 84 of them in shared entries.

This traffic must be carried at 400 Gb/s with no word dropped. The cycle model (seed 1, burst scenario) carries
400.0 Gb/s with no drop. The longest queue reaches 29 entries and a domain uses at most 117 of its 128 entries,
because the link phases and offsets add to the arithmetic above. A cap of 29 drops 1,761 words in the same run,
so ``QUEUE_CAP`` = 32 leaves two entries above the smallest cap that carries the case.

A queue that drains to empty between its bursts can miss one slot when the first word of a burst is written too
late for it, for example when that word loses the write grant of its domain to an older word of the previous burst.
The queue then holds one word more through every later burst and misses no further slot. When this happens depends
on the phase of core_clk against the link clocks, which moves by 0.225 core cycles in each round of 256 slots, so it
may come many rounds after the start.

The testbench carries the case at one fixed and three seeded sets of link and domain phases. Each set starts from
empty queues, and its rate is measured over 1,024 tx_clk cycles from the time every queue has sent a word. The one
missed slot of each queue is left out of the measured slots. A second idle slot of any queue is an error, and so is
a set in which more than 16 of the 64 queues miss a slot. The lowest rate of the four sets is reported as
``burst_egress_gbps``.

When a burst would take its queue past ``QUEUE_CAP``, or its domain past its 128 entries, the excess is dropped at
the ingress and counted in ``INGRESS_DROPS``. No word is reordered.

10 Latency
==========

A word takes 8 core cycles from the partition's ``ig_`` output register to the destination partition's ``eg_``
input register, without contention. The edges are counted from the launch at the ``ig_`` register, as the next
table shows.

======  ===============================================================================
Edge    Stage
======  ===============================================================================
0       partition ``ig_`` output register launches
1       ingress input register captures the ``ig_`` pins, its word is compared there
2       age comparisons registered, the word is grantable in the next cycle
3       grant and allocation, length and tail updated, entry index and word registered
4       domain buffer written, tail link written, the egress sees the new length
5       read grant, head entry registered as the read address, head advanced, length lowered
6       domain buffer read, the read entry enters the free map
7       egress multiplexer, ``eg_`` output register
8       partition ``eg_`` input register
======  ===============================================================================

The ingress unit test measures 3 edges from the launch to the write request, and the egress unit test exactly 4
cycles from edge 3 to edge 7.

Each signal between a partition and the top is registered on both sides, with no logic between. Flow control
is credit based in both directions and sized for the round trip.

11 Clocking
===========

11.1 Clocks
-----------

All clocks are asynchronous to one another, and each has a separate tree. The clocks are given in the next table.

==================  ===================================  =====================  ===========  =================================
Clock               Source                               Period                 Setup/hold   Insertion cap
                                                                                uncertainty
==================  ===================================  =====================  ===========  =================================
``core_clk``        top pin, west edge                   941 ps (1.0625 GHz)    30 / 8 ps    595 ps, top pin to any sink
``tx_clk``          top pin, west edge, shared           1280 ps (781.25 MHz)   40 / 8 ps    350 ps from the partition pin
``pN_rx_clk``       top pin at partition N's outer edge  1279.8 ps (+100 ppm)   40 / 8 ps    350 ps from the partition pin
``cfg_clk``         top pin, west edge                   10 ns                  40 / 8 ps    none
``scan_clk``        top pin, west edge                   10 ns                  40 / 8 ps    balanced to core_clk at the
                                                                                             partition pins
==================  ===================================  =====================  ===========  =================================

The roots of ``core_clk``, ``tx_clk`` and ``cfg_clk`` at the top each have a clock multiplexer that selects
``scan_clk`` when ``scan_mode`` is 1, and each of these clock ports drives an SLVT clock buffer ahead of its
multiplexer. The partitions receive the multiplexed core and transmit clocks, so in shift mode ``scan_clk``
reaches them through the functional trees. Each partition has one multiplexer, on ``rx_clk``, fed from its
``scan_clk`` pin. The top delivers ``scan_clk`` to that pin at the arrival of the core tree at the partition's
``core_clk`` pin. ``pN_rx_clk`` runs straight to its partition pin, with no buffer and no tree at the top.

The partitions' clock pins lie on both edges of the spine along its whole length. The top therefore reaches them
through a trunk on the upper signal layers, from the west edge to a buffer in the middle of the spine, central to
the partitions. That buffer drives one buffer for each pair of neighbouring partitions, placed beside their pins.
``tx_clk`` has this structure from run T7 on, with its root multiplexer at the far end of the trunk. ``core_clk``
and the ``scan_clk`` feed of the partitions' ``scan_clk`` pins have it from run T10 on.

11.2 Insertion and skew budgets
-------------------------------

The core_clk cap of 595 ps is split as 300 ps for the top tree to the partition pin, 250 ps inside the partition,
and 45 ps of margin. The top balances its sinks to the arrival at the partition registers, about 550 ps.
Skew is held to 80 ps within a partition and to 100 ps for core_clk across the hierarchy. The tx and rx trees
inside a partition target 250 ps, within their 350 ps cap.

The top's tx_clk tree is made as short as the floorplan allows, so that the transmit lanes meet their budget of
section 11.3 even where it is counted from the ideal clock edge at the top pin.

The scan flop has an unconditional hold check on D, so all paths between trees and across the boundary are timed
in shift mode as well. In shift mode ``scan_clk`` reaches the partition's ``tx_clk`` pin through the tx_clk root
multiplexer and the short functional tree. The partition keeps +118.1 ps of hold at SS and +47.7 ps at FF on its
transmit-to-core paths in shift mode, with its transmit sinks 10 ps ahead of its core sinks at SS (run B11), and
its shift-mode hold repair allows for the spread of the top's arrivals at its three clock pins (run B8). That
margin holds only while ``scan_clk`` reaches the ``tx_clk`` pin not much earlier than the ``core_clk`` pin. The delay
taken out of the functional tx_clk tree is therefore put back on the ``scan_clk`` inputs of the tx_clk root
multiplexer, so that in shift mode the partitions' ``tx_clk`` pins arrive no earlier than their ``core_clk`` pins
(the design review, row R18). The ECO stage measures both arrivals on the extracted wires and adds delay there as
needed. Section 11.4 gives the arrivals of the final layout.

11.3 Timing budgets
-------------------

The budgets derived from the clocks and port delays are given in the next table. Lane budgets are counted from
the mean clock arrival at the lane registers. SRAM figures rest on typical-only macro models.

==============================================  ==========================================================
Path                                            Budget
==============================================  ==========================================================
core_clk, within one level                      941 - 30 = 911 ps, less skew
``ig_``, ``eg_`` and ``reg_`` boundary          941 - 30 - 100 = 811 ps for clock to Q, wire and setup
scan links between partitions, functional mode  as the ``ig_`` boundary, on the chain's clock (the scan
                                                input keeps its check while ``scan_en`` is 0)
receive lanes (input delay 576 ps)              1279.8 - 576 - 40 = 664 ps from the pin to the register
transmit lanes (output delay 512 ps)            1280 - 512 - 40 = 728 ps from the register to the pin
register port (5 ns each way)                   10 - 5 - 0.04 = 4.96 ns
clock-domain crossings                          0.94 ns maximum data-path delay (one core_clk period)
domain buffer read to ``eg_`` register          218 ps access, about 480 ps of the 911 ps in all (est.)
egress request and read grant loop              about 850 ps of 911 ps (est.)
SRAM setup and hold                             50 ps each (est.), hold absorbed by early-tapped SRAM
                                                clocks within the 100 ps core skew
==============================================  ==========================================================

No crossing is declared a false path. Each is bounded by the maximum delay above.

11.4 Measured insertion and skew
--------------------------------

In the partition every tree is aimed at about 250 ps after routing, so that the trees stay balanced in shift mode.
The rx tree uses low-Vt buffers to reach that aim behind the receive clock multiplexer and its port buffer. The
mean arrivals at SS, from the partition pin to the sinks, are given in the next table (run B11, final stage).

=========  ============  ================================
Tree       Mean arrival  Limit
=========  ============  ================================
core       262.7 ps      250 ps budget, 595 ps in all
tx         253.1 ps      350 ps cap
rx         264.2 ps      350 ps cap
=========  ============  ================================

The flat clock report on T25 and B11 (flow extraction) gives at most 332.8 ps of insertion inside the partition
against the 350 ps cap, on the rx tree in shift mode at SS, and at most 25.5 ps of skew against 80 ps. The core and
tx trees are the same in both modes, because their multiplexers stand at the top roots.

The arrivals at the top at SS are given in the next table, from the same flat clock report on T25 and B11. They
are measured from the top pin of each clock.

====================================  ================  ================  ============================================
Sinks                                 Functional (ps)   Shift (ps)        Target
====================================  ================  ================  ============================================
top ``core_clk`` registers            474.6 to 501.2    485.8 to 512.4    about 550 ps
SRAM clock pins                       437.3 to 510.1    448.5 to 521.2    tapped early, within the 100 ps core skew
partition ``core_clk`` pins           235.3 to 241.4    246.5 to 252.6    at most 300 ps
partition ``tx_clk`` pins             222.7 to 226.6    272.5 to 276.4    as short as the floorplan allows, and in
                                                                          shift mode no earlier than the ``core_clk``
                                                                          pins
partition ``scan_clk`` pins           -                 0.0 to 5.2 ahead  the arrival at the partition's ``core_clk``
                                                        of ``core_clk``   pin
top ``cfg_clk`` registers             486.0 to 487.7    497.4 to 499.1    none
====================================  ================  ================  ============================================

The worst insertion at the top is 521.2 ps, at an SRAM clock pin in shift mode, against the 595 ps cap. In shift
mode ``scan_clk`` reaches the partitions' ``tx_clk`` pins 21 to 26 ps after their ``core_clk`` pins at SS, and 13
to 18 ps after them at FF (``tx_clk`` 192.9 to 196.7 ps, ``core_clk`` 174.9 to 181.1 ps). The partition's own hold
repair allows for the spread of these arrivals (``add_top_tree_spread``, run B8). The ``scan_clk`` pins lie within
14.6 ps of the ``core_clk`` pins at both corners.

The same flat clock report, which follows each clock through the top and the partitions' trees, gives the latest
core sink of the hierarchy at 539.3 ps (shift mode, SS) against 595 ps, and a core skew of 90.8 ps across the
hierarchy against 100 ps.

12 Resets
=========

12.1 Reset domains
------------------

Three resets are inputs of the top. Each is asserted asynchronously and released through a reset synchronizer
in each clock domain that it resets, two edges of that domain's clock after it rises. The resets are given in the
next table.

===================  ============================================================  ==============================
Reset                Resets                                                        Synchronizer input
===================  ============================================================  ==============================
``rst_n``            all domains                                                   ``rst_n``
``cfg_rst_n``        the cfg_clk side of the register bridge                       ``rst_n & cfg_rst_n``
``pN_link_rst_n``    the rx_clk and tx_clk logic of port N (``link_rst_n`` in      ``rst_n & link_rst_n``
                     the partition)
===================  ============================================================  ==============================

Only the reset synchronizer flops have an asynchronous reset. Control flops use a synchronous reset from the
synchronized reset of their domain, and payload flops have none. A clock may be stopped while its reset is
asserted. The core_clk logic of the partitions and of the top is reset by ``rst_n`` alone.

12.2 Each reset alone
---------------------

``rst_n`` clears the whole relay. Afterwards all registers hold their reset values, the route tables hold unknown
values, ``CTRL.EGRESS_EN`` is 0, and all links start unlocked. With the egress stopped, each transmit side
whose link reset is released sends underrun idles, which are counted in ``TX_UNDERRUNS``.

``cfg_rst_n`` alone resets the cfg_clk side of the register bridge. ``cfg_ack`` falls, and the core side finishes
an access already started without an acknowledge and then clears its acknowledge level, so a write already
accepted takes effect. Registers, route tables and traffic are not
affected.

``pN_link_rst_n`` alone resets the receive and transmit sides of port N. Its lanes are driven to zero, its locks
are lost, and its rx_clk and tx_clk counters (``RX_DROPS``, ``CRC_ERRORS``, ``HEADER_ERRORS``, ``TX_UNDERRUNS``)
restart at 0. The core copies of those counters hold their last value while the side is not alive. The core side
of port N and the rest of the relay keep running. Words for output port N are still taken from its queues and
dropped in the partition (section 8.3), and words already at the top from input port N are delivered.

12.3 Transfers during reset
---------------------------

No port accepts a transfer while the logic behind it is in reset:

* The receive lanes are ignored while the receive side is in reset.
* The transmit lanes are driven to zero while the transmit side is in reset.
* ``eg_`` slots are written into the transmit FIFO only while the transmit side is seen alive. Otherwise they are
  dropped with their credit returned.
* ``ig_valid``, ``eg_valid``, ``reg_req`` and ``reg_ack`` are 0 while the core side that drives them is in reset.
* ``cfg_ack`` is 0 and no request is captured while the cfg side is in reset, and the cfg side starts a request
  only after it has seen the core side's acknowledge level at 0.

The outcome of each transfer that meets a reset is given in the interface specification.

12.4 Minimum reset lengths
--------------------------

Each reset must be held long enough for the alive level of every side it clears to be seen low by the other side
of each elastic FIFO or bridge. The minimum lengths are given in the next table.

===================  ===================================  ======================================================
Reset                Minimum length                       Basis
===================  ===================================  ======================================================
``rst_n``            10 ns                                about 8 cycles of the slowest link clock
``pN_link_rst_n``    10 ns                                about 8 cycles of the slowest link clock
``cfg_rst_n``        3 core_clk cycles                    the core side must see the cfg side's alive level fall
===================  ===================================  ======================================================

The message model found the hazard of a shorter reset (the reference and protocol models, section 6). If a link
reset ends before the core side has seen the receive side's alive level fall, the core reader keeps its old
pointer against the rewound writer and owns entries that the writer overwrites.

13 Floorplan
============

13.1 Sizes
----------

Utilization is counted on the final layout. In a partition it is the area of all standard cells after the clock
trees, hold repair and scan, over the core, with fill, decap, tap and other physical-only cells left out. It must
come to 58% within one point. At the top it is the same cell area plus the SRAM area over the spine, the rectangle
between the two partition rows, and it must come to 52% within one point. The outlines are therefore sized from
the growth measured between synthesis and the final layout, not from the synthesized area. Flops are counted at
the area of their scan flops, which replace them after synthesis. The channels between partitions hold no cells.

The partition outline is derived in the next table, and each measured figure names the run that gave it.

=================  ==============================================================  =====================  ======
Item               Derivation                                                      Size                   Run
=================  ==============================================================  =====================  ======
synthesized cells  13,100 cells at ``FIFO_DEPTH`` = 24, 2,507.1 um2, plus 421.6    2,928.7 um2            B11
                   um2 for scan flops
growth             3,205.2 um2 of cells on the final layout over 2,937.6 um2       1.091                  B5
final cells        2,928.7 um2 x 1.091                                             3,195.2 um2            -
core               3,195.2 / 0.58 = 5,509.0 um2 at 2:1, rounded up to 972 sites    52.488 x 105.030 um    B11
                   and 389 rows
die                core plus a margin of 1.08 um on each side                      54.648 x 107.190 um    B11
                                                                                   (5,857.7 um2)
=================  ==============================================================  =====================  ======

The outline of runs B4 and B5 was sized from the growth of the first pass (1.132, run F3), and run B4 ended at
59.1%. In run B5 the scan chains were stitched again leaf net by leaf net after the clock trees, which lowered the
hold buffers, and its growth of 1.091 sizes the outline from run B6 on. The final layout of run B11 is measured in
the utilization table below, and its die of 5,857.7 um2 meets the specification's goal of at most 6,400 um2.

The top is sized in the same way. Its synthesized netlist holds 120,884 cells of 16,512.3 um2, or 18,102.3 um2
with flops counted at the area of their scan flops (run T25). The top's floorplan script scales that area by a growth of
1.118 from synthesis to the final layout, made of the shared-queue netlist's 6.9% up to placement (run T8) and
4.6% after placement (run T7), and adds the 1,288 port buffers. The sizes of the top are given in the next table.

===================  ============================================================  ====================  ===========
Item                 Derivation                                                    Size                  Source
===================  ============================================================  ====================  ===========
domain buffer macro  ``fakeregfile_128x64``, pins on one long edge (M4)            8.36 x 33.6 um        macro view
route table macro    ``fakeram7_256x32``, pins on one long edge (M4)               8.36 x 42.0 um        macro view
SRAM area            8 x 280.9 + 8 x 351.1 um2                                     5,056.1 um2           macro view
synthesized cells    120,884 cells, 16,512.3 um2, with flops counted as scan       18,102.3 um2          run T25
                     flops
growth               1.069 up to placement x 1.046 after it                        1.118                 runs T7, T8
final cells          18,102.3 um2 x 1.118, plus the 1,288 port buffers             20,378.9 um2          run T25
spine                four partitions and three channels wide, 765 rows tall for    236.952 x 206.550 um  run T25
                     52% with the SRAMs
die                  spine, two partition rows, two buffer strips and margins      239.004 x 434.430 um  run T25
                                                                                   (103,831 um2)
===================  ============================================================  ====================  ===========

The die of run T25 meets the specification's goal of at most 107,000 um2.

The measured utilization is given in the next table.

=================  ===================================================================  ==========  ======
Figure             Definition                                                           Value       Run
=================  ===================================================================  ==========  ======
partition, final   15,595 cells, 3,188.5 um2 over the 5,512.8 um2 core                  57.8%       B11
top, final         148,049 cells, 20,269.3 um2, and 5,056.1 um2 of SRAM over the        51.7%       T25
                   236.952 x 206.550 um spine
channels           gaps between neighbouring partition outlines, as placed              6.072 to    T25
                                                                                        6.120 um
=================  ===================================================================  ==========  ======

The top figure is taken from the finish stage of the final layout. Channels between partitions are about 6 um
wide, at most 12. Each macro keeps a 2 um halo free of cells. Sizes are rounded to the 0.27 um row height and the
0.054 um site width.

The router does not accept a core lower than the hardened blocks beside it, so the top's rows reach from one buffer
strip to the other. No rows cross the partition rows, and the spine height is set by the 52%. The placement tool's
own utilization figure counts another area, so the definition above is used.

13.2 Placement and pins
-----------------------

Ports 0 to 3 sit on the north edge, west to east, and ports 4 to 7 on the south edge, mirrored. Each partition
stands with its short side on the die edge. Inside it, receive runs from the outer edge to the inner edge in one
half and transmit runs back in the other, with the lane registers at the pins.

The macros form one row of back-to-back pairs, centred vertically in the spine. In each pair the left macro is
placed as drawn (R0) and the right one mirrored (MY), so their pins face the channels beside the pair. The route
tables pair by partition column, (0, 4) and (1, 5) at the west end and (2, 6) and (3, 7) at the east end, each
beside the egress logic of its ports. The two route tables of a pair stand 0.192 um apart (from run T7 on). The
domain buffers pair (0, 1), (2, 3), (4, 5) and (6, 7) in the middle, with the write multiplexers and arbiters in
the channels. The channels between pairs are twice as wide as the end channels. All macros stand with their long
side vertical, so their M4 pins leave horizontally. Macro x positions lie on the 0.048 um M5 pitch and y positions
on the M4 pitch. The register port, the clock roots and the test ports are at the west edge.

A strip of rows between each partition row and its die edge holds a buffer for each of the 1,288 lane and
link-reset ports, placed beside its partition pin in an exclusive region that keeps other cells out (from run T7
on). Each strip is 22 rows tall and holds a whole M8 supply pair (from run T10 on). The rows across the partition
rows are removed, and so is one row on either side of each partition, because a rail on its edge would touch the
partition's M1 and M2 obstructions.

The pin sides are given in the next table.

============================  ====================================================================  ========
Pins                          Side                                                                  Count
============================  ====================================================================  ========
partition link pins           outer short edge (lanes, ``rx_clk``, ``link_rst_n``)                  162
partition core pins           inner short edge (``ig_``, ``eg_``, ``reg_``, clocks, resets, test)   227
top link pins of port N       die edge beside partition N's outer edge                              162
top register port             west edge                                                             83
top clocks, resets, test      west edge                                                             30
============================  ====================================================================  ========

A partition's inner edge has about 1,140 M5 tracks (54.648 um at 0.048 um), so its 227 pins fit on one layer.

13.3 Placement results
----------------------

The setup slack after the first placements, at SS with derates and estimated wires, is given in the next table.
Both were made with the partition at ``FIFO_DEPTH`` = 16.

=============  ====================  ============================
Clock          Top placement         Partition placement
               (run P3)              (run P1)
=============  ====================  ============================
``core_clk``   +38.4 ps              +173.8 ps
``tx_clk``     +275.8 ps             +376.5 ps
``rx_clk``     +275.9 ps             +415.6 ps
``cfg_clk``    +756.4 ps             (none)
=============  ====================  ============================

In the second pass the first placement of the top's netlist with the shared queues missed the route tables' read
paths to the egress by 67 ps (run T8). In run T9 the register paths met at global route.

13.4 Sign-off results
---------------------

The current sign-off run is the whole run W15, on the partition's layout B11 and the top's layout T25. Sign-off
counts the budgets of the top's lane ports from the ideal clock edge at the top, while the specification counts
them from the mean arrival at the lane registers inside the partitions (section 11.3), so flat timing across the
hierarchy stands in for these ports. The top's shift mode reads the partition's shift-mode views, so every scan
output is timed from the ``scan_clk`` pins. The results of both levels are given in the next table. The cell counts
and shares come from the final stage of each layout.

=================================  ===============================  ================================================
Figure                             Partition (B11, W15)             Top (T25, W15)
=================================  ===============================  ================================================
sign-off verdict                   PASS (27 checks)                 FAIL on slack, 28 passed
setup slack, func, SS              +79.7 ps                         -79.1 ps (transmit lanes, ideal edge)
hold slack, func, FF               +19.0 ps                         -73.1 ps (receive lanes, ideal edge)
hold slack, shift, FF              +19.0 ps                         -25.4 ps (receive lanes), -10.0 ps (scan_in[3])
slew, capacitance, fanout          no violator                      no violator
static IR drop                     0.30% on VDD, 0.32% on VSS       2.01% on VDD, 2.13% on VSS
router violations                  0                                0
DRC                                0                                0
standard cells                     15,595                           148,049
SLVT cells                         0.3%                             11.7%
LVT cells                          2.1%                             15.3%
=================================  ===============================  ================================================

The top's slack misses are those that the sign-off configuration lists as pending. The lane ports are counted from the ideal clock
edge, which the flat timing below replaces. The shift-mode hold miss from ``scan_in[3]`` into partition 0's receive
chain is a design miss: the flow's hold repair leaves the paths from top ports into the partitions out.

The flat timing of the top with its partitions, on T25 and B11 with the flow's extraction, passes in every path
class of both modes. Its worst slacks on the lane ports, the top's registers and the paths inside the partitions
are given in the next table.

========================================  ======  =======  ==========
Paths                                     Check   Corner   Slack (ps)
========================================  ======  =======  ==========
receive lane inputs, functional mode      setup   SS       +275.1
transmit lane outputs, functional mode    setup   SS       +351.1
top registers, functional mode            setup   SS       +31.6
receive lane inputs, functional mode      hold    FF       +67.3
transmit lane outputs, functional mode    hold    FF       +79.4
receive lane inputs, shift mode           hold    FF       +11.7
inside the partitions, shift mode         hold    FF       +19.1
========================================  ======  =======  ==========

In run B11 the three scan chains of the partition hold 2,261 flops (core), 507 (tx) and 3,015 (rx). The project's
shift simulation, which moves every chain of both levels to its scan output, passes on the layouts of B11 and
T25 (own checks on the exports of W15).

Hold buffers are counted per level and split by the class of path they fix, as the next table shows (own checks on
the exports of W15). Each share is of the standard-cell area of its level (3,188.5 um2 in the partition, run B11,
and 20,269.3 um2 at the top, run T25). Delay cells that hold repair did not place, such as port buffers that repair
resized into delay cells, are not counted (183 cells in B11, 179 in T25).

=====================  ====================  ====================
Class                  Partition (run B11)   Top (run T25)
=====================  ====================  ====================
scan                   0.52%                 1.19%
macro                  0.00%                 0.19%
cross-boundary         1.41%                 0.32%
register to register   0.41%                 0.16%
all                    2.34%                 1.86%
cap                    8%                    10%
=====================  ====================  ====================

14 Power
========

The layers and supply of each level are given in the next table.

===========  ===============  ====================================================================  ==============
Level        Signal layers    Supply                                                                IR budget
===========  ===============  ====================================================================  ==============
partition    M1 to M6         M1 and M2 rails, M5 straps, M6 straps that are the supply pins        0.5% (3.5 mV)
top          M2 to M7         M1 and M2 rails, M5, M6 and M7 straps in the spine, a grid over each   2.5% (17.5 mV)
                              SRAM, M8 and M9 mesh over the die, vias from M8 down to the
                              partitions' M6 pins
===========  ===============  ====================================================================  ==============

At the top, clocks are routed on M4 to M7, and M1 is left to cell pins. The grid of the final layout (run T25) is
as follows. The spine has M5 straps of 0.216 um and M7 straps of 0.544 um at a 2.7 um pitch, and M6 straps at the
partition's 5.4 um pitch. Each SRAM has M5 straps of
0.408 um every 1.8 um, M6 straps of 0.544 um every 2.7 um and M7 straps every 2.0 um over its outline, which join
its M4 supply pins to the mesh. The M8 and M9 mesh has 2 um straps, M8 every 6.028 um and M9 every 8 um, with a VDD
and VSS pair of M9 on each 40 um bump column, and each bump lands on a slotted M9 pad of three fingers that reaches
down to the M8 straps of its net (the integration notes, section 2).

The drops of the two levels add, so their budgets make the 3% per rail allowed in all (millivolts at 0.7 V). The
3% is shared out by the measured drops: the partition, whose own drop is about 0.3%, keeps 0.5%, and the top 2.5%.
Power is taken at the typical corner from the workload run, with 4 mW for each ``fakeregfile_128x64`` macro and
2 mW for each ``fakeram7_256x32`` macro, 48 mW in all. Over the spine of 0.0489 mm2 (run T25) that is 1.0 W/mm2
from the macros alone, so the spine needs bumps close above it. The top is fed at the bumps of its
integration, whose pattern the integration notes state, and never over every strap.

The measured drops of the layouts T25 and B11 are given in section 13.4 (run W15). On the earlier layout T21 the
top's drop was 2.20% on VDD and 2.06% on VSS (run W11), within its 2.5% share. The top's figure rests on the SRAMs'
assumed power and the bump pattern of the integration notes, so it is an estimate.