Elazig-NR reference and protocol models
=======================================

The relay has four models besides the RTL. A Python reference model gives the
slot-level behaviour that the testbench compares against. A Python cycle model
measures the throughput of the ingress and egress arbiters at core-cycle level.
Two Murphi models check the ordering, credit and reset rules (message model)
and the grant and read pipeline (pipeline model). The figures below were
produced with the commands given in each section, seed 1 unless stated.

1 Reference model
-----------------

``model/nr_reference.py`` follows the specification at slot level. It contains
the line format (lane payload packing, CRC-32 over the 71-bit fields of each
line word, the per-lane x^58 + x^39 + 1 scrambler and descrambler, frames of
256 line words with the frame start in word 0 and the previous frame's CRC in
words 1 to 8), the receive path (header lock with bit slip, lane deskew of up
to 3 words, frame lock, CRC check and slot parser), the ingress ordering rule,
the shared queues of the domain buffers and the egress schedule.

The shared queues are modelled entry by entry, one core cycle per call of
``DomainQueues.edge()``: the linked lists, the free map, the next-free register
with its valid bit, the release register and the admit flags (the
specification, section 7). ``admit_rule()`` gives the flag of one queue, and
``RelayReference`` counts drops per input port (``ingress_drops``) and per queue
(``queue_drops``), so that the drops that a testbench expects under the reserve
and the cap follow from the state of the queues. ``DomainQueues.check()`` tests
the rules of the specification, section 7.6. With ``release_delay = 0`` a read
entry joins the pool at its read-grant edge instead of one edge later, which is
the earliest timing that the design allows.

The ingress rule is the one used by every model. For domain d the distance of a
head is (timestamp - ref_d) mod 2^16, where ref_d is the last timestamp written
into domain d minus 2^15 (0x8000 after reset). The smallest distance wins. Among
equal distances the head with the longest wait wins, and equal distances with
equal waits go round robin. The wait is (counter - tag) mod 256, where the
counter is the 8-bit arrival counter (``ARRIVAL_W``), which advances at each
call of ``RelayReference.ingress()``, and the tag is the counter's value in the
cycle in which the word entered the input register. A head given without a tag
has a wait of 0. Because every head is measured against the same reference and
the same counter, the order is total: three heads at 1000, 1010 and 33773 still
give a winner, and so do two heads exactly 0x8000 apart.

The tests in ``model/tests/test_reference.py`` check the items in the table
below.

.. list-table:: Reference model tests
   :header-rows: 1

   * - Area
     - Check
   * - CRC-32
     - check value 0x0376E6E7 for "123456789", and 2,000 random 71-bit fields
       against a bitwise reference
   * - Scrambler
     - round trip, self-synchronization within two words, no bit of a line word
       depends on another bit of the same word, reset state all ones
   * - Framer
     - frame start only in word 0, CRC nibbles in words 1 to 8, idle fields zero,
       port field 0, underruns counted
   * - Receive
     - lock and error-free delivery at lane offsets (0, 0), (0, 17), (39, 5) and
       (21, 1) with skews up to 3 words, one CRC error for one flipped bit, rx
       FIFO drops
   * - Ordering
     - 1000, 1010, 33773; heads 0x8000 apart; a late word 99 after 100 beats 101;
       reset reference; round robin on equal timestamps and waits; on equal
       timestamps the longer wait beats the round-robin pointer, and an older
       timestamp beats a longer wait; equal waits take turns above a shorter
       wait; 3,000 random contests against the order of distance, wait and
       pointer
   * - Queues
     - reset state; 20,000 random cycles of writes and reads with every rule of
       the specification, section 7.6, checked in each cycle; an entry in two places is found;
       cap and reserve reached with writes in consecutive cycles and one below
       with gaps; a freed entry reaches the next-free register after 1 edge
       (release delay 0) or 3 edges (release delay 1); an exhausted pool refilled
       by reads; drop at the cap counted per port and per queue; a flooded queue
       at its cap leaves the other queues their reserves
   * - Relay top
     - oldest head written first; of two equal timestamps, the head that entered
       the top first is written first; a wait of 256 cycles ranks as a wait of 0;
       egress schedule with disabled entries and SCHED_LEN

2 Cycle model
-------------

``model/cycle_model.py`` runs the eight ports at core-cycle level with the
clocks of the specification: core_clk 941 ps, tx_clk 1280 ps shared by all
ports, and each rx_clk at 1280 ps with its own phase and an offset drawn from
-100 to +100 ppm. A pointer or read crossing becomes visible at the third edge
of the receiving clock. The delays used are listed in the table below.

.. list-table:: Cycle model delays
   :header-rows: 1

   * - Path
     - Delay
   * - rx FIFO read to top buffer
     - 2 core cycles
   * - word entering the window to its first offer
     - 1 core cycle
   * - word leaving the buffer to usable partition ingress credit
     - 3 core cycles, at most one credit per cycle
   * - egress read grant to transmit FIFO write
     - 5 core cycles
   * - transmit read seen at the partition to usable top credit
     - 3 core cycles plus the 3-stage synchronizer

The top holds IG_DEPTH = 6 words per port. The head and the next word form the
port's window. Each port offers each domain its first word of that domain in
the window, so the next word offers only when the head is of another domain,
and a word offers from its second cycle in the window. Each domain grants one
word per cycle, the oldest by the rule of section 1, with the wait counted from
the cycle in which the word entered the top's buffer (``write_winner()``). The
model takes the reference and the counter of the grant cycle, not those of the
cycle before it. The head and the next
word of one port can be written in the same cycle, to two domains. Each domain
has the shared queues of the reference model, with ``QUEUE_RESERVE`` = 4 and
``QUEUE_CAP`` = 32, admit flags registered with one entry of slack, and a read
entry that joins the free map one edge after its read grant, as the RTL does
(``--release-delay 0`` gives the earliest timing). A head whose queue is not
admitted is dropped, and a next word whose queue is not admitted waits. The
partition gets back one ingress credit per word that leaves, at one per cycle.

Route tables may have any length, ``SCHED_LEN`` + 1 entries. The egress sees a
word from the second cycle after its write grant, reads route table entries
ahead, and sends an idle slot for a disabled entry or an empty queue. Each
domain's read port grants the requesting port with the most egress credits,
round robin among equal counts. A port that loses keeps its entry. This is the
egress of the RTL before its slot buffer, which the model does not have (the
specification, section 8.2), so its egress margins are not the RTL's. It has
no link resets, so every port counts as live. Every
transmit FIFO holds FIFO_DEPTH = 16 slots, against 24 in the design, and the
credit loop is about 10 tx_clk cycles. The burst and flood scenarios check the
rules of the specification, section 7.6, every 101 cycles.

The two limit scenarios run route tables at the domain limit of the
specification, section 9.2. In ``LIMIT_EGRESS_TABLES`` (32 slots) domain 0
holds 40 slots of the eight tables, and in ``LIMIT_INGRESS_TABLES`` (25 slots)
domains 2 and 6 hold 31 each. Line word n of link p carries a word for output
port q = (n + p) mod 8 in the domain of slot (8k + p) mod (``SCHED_LEN`` + 1)
of table q, where k is n div 8, so the links together offer each queue its
slots. A disabled slot gives an idle, and so does one word in 2,048 of each link
and queue. Before the egress and the traffic start, each queue that has slots is filled
with 4 words plus 12 times its share of the table's slots, rounded up. Underruns are
counted after the first 500 tx_clk cycles. Each scenario runs four link phase
sets (seeds S to S + 3) at FIFO_DEPTH 16 and at 24.

The model's transmit credit loop is shorter than the RTL's, so its margins at
the domain limit are not those of the RTL. The testbench runs
``domain_limit_egress`` and ``domain_limit_ingress`` carry the evidence for the
RTL.

The scenarios are run with ``python3 model/cycle_model.py --scenario NAME
--cycles N --seed S``, and ``--reserve`` and ``--cap`` change the queue sizes.
Without options all eight run at their default sizes in about 2.5 minutes. The
default sizes are 150,000 measured cycles for scheduled, 120,000 for fast,
80,000 for flood, 32,000 for each limit scenario (a window of 23,525 tx_clk
cycles per run) and 60,000 for the others. The results of the default run are
given in the table below.

.. list-table:: Cycle model results (default sizes, seed 1)
   :header-rows: 1

   * - Scenario
     - Traffic
     - Measured
     - Bar
     - Result
   * - scheduled
     - domain (k + L) mod 8 on link L, output port rotating, tables rotated per
       port, fast links idle one slot in 4,096
     - 0.7351 grants per port per core cycle, 399.9 Gb/s, no drop, no underrun
     - at least 0.735 grants per port per core cycle, no drop
     - PASS
   * - random
     - domain and output port drawn at random for every word
     - 0.6908 words per port per core cycle (376 Gb/s), 20,751 words dropped at
       rx FIFOs and 510 at the queues, of 352,837
     - 0.67 to 0.71 words per port per core cycle, order kept
     - PASS
   * - blocks
     - as scheduled, tables give slots 32d to 32d + 31 to domain d
     - 1,380 underruns per port in 172 frames, 350.1 Gb/s, 43,595 words
       dropped at the queues, of 352,838
     - underruns counted, no word lost or reordered after the write
     - PASS
   * - burst
     - each domain every eighth slot, 4 consecutive words per output port, all
       links on the same output port at once
     - 400.0 Gb/s (0.7351 grants per port per core cycle), no drop, longest
       queue 29, peak entries in use per domain 117, 115, 117, 117, 117, 117,
       116, 117
     - at least 0.735 grants per port per core cycle, no drop, nothing lost
     - PASS
   * - fast
     - link 0 at +100 ppm sends every domain to port 0, idles replace domain 7
       words only, or are spread over the domains
     - queue (0, 0) grows 9,741 words/s (9,766 expected) and reaches its cap
       after 3.3 ms. With spread idles it peaks at 2 words and nothing is
       dropped
     - growth when idles hit domain 7 only, no drop when spread
     - PASS
   * - flood
     - link 0 as in fast at a scaled 12,800 ppm with one idle in 32, links 1 to
       7 send bursts of 4 words per output port to ports 1 to 7
     - queues (0, 0) to (6, 0) stop at 31 entries, 518 of their words dropped,
       no other drop, every word delivered or counted. Peak entries in use per
       domain 120, 119, 118, 118, 119, 119, 119, 90
     - flooded queues stop at the cap or one below, no other drop, nothing lost
     - PASS
   * - limit_egress
     - ``LIMIT_EGRESS_TABLES`` with the limit traffic and the prefill
     - no underrun and no drop in any of the eight runs, four link phase sets
       (seeds 1 to 4) at FIFO_DEPTH 16 and 24
     - no underrun after the first 500 tx_clk cycles, no drop
     - PASS
   * - limit_ingress
     - ``LIMIT_INGRESS_TABLES`` with the limit traffic and the prefill
     - no underrun and no drop in any of the eight runs, four link phase sets
       (seeds 1 to 4) at FIFO_DEPTH 16 and 24
     - no underrun after the first 500 tx_clk cycles, no drop
     - PASS

At default sizes seeds 2 and 3 give 0.6905 and 0.6911 words per port per core
cycle in the random scenario. The band lies above what a port reaches when it
offers its head alone.

With block tables the queues of the over-subscribed domain fill between its
blocks, so most slots of a block need a read and the eight ports collide on one
read port. The drops and underruns are counted and no word is lost or
reordered.

The fast scenario is measured at 2000 ppm with one idle in 205 slots, 20 times
the stated offset and idle rate, so that the growth shows within a short run.
The growth is then scaled back. A third run at +100 ppm with spread idles
confirms that no word is dropped. The flood scenario is scaled further, so that
the flooded queues reach their cap early in the run.

Runs with ``--release-delay 0`` (default sizes, seed 1) give the same verdicts
and the same figures except those in the table below.

.. list-table:: Figures that change with release delay 0 (default sizes, seed 1)
   :header-rows: 1

   * - Scenario
     - Measured
   * - random
     - 0.6907 words per port per core cycle (376 Gb/s), 20,785 words dropped at
       rx FIFOs and 524 at the queues
   * - blocks
     - 841 underruns per port, 364.4 Gb/s, 30,923 words dropped at the queues
   * - burst
     - peak entries in use per domain 116, 115, 116, 116, 116, 116, 115, 116
   * - flood
     - peak entries in use per domain 119, 119, 117, 117, 118, 118, 118, 89

2.1 Queue sizes
^^^^^^^^^^^^^^^

``QUEUE_RESERVE`` and ``QUEUE_CAP`` are set with the burst and flood
scenarios, seed 1 and default sizes, as the table below shows. Seeds 2 and 3
give the same verdicts at 4 and 32, and seeds 2 and 3 pass the burst case at a
cap of 30.

.. list-table:: Queue sizes (burst and flood scenarios, default sizes, seed 1)
   :header-rows: 1

   * - Reserve, cap
     - Burst
     - Flood
   * - 4, 29
     - 1,761 words dropped (398.2 Gb/s)
     - pass, flooded queues stop at 28
   * - 4, 30
     - pass, longest queue 29
     - pass, flooded queues stop at 29
   * - 4, 32
     - pass, longest queue 29, peak 117 entries per domain
     - pass, flooded queues stop at 31, peak 120 entries per domain
   * - 4, 128 (no cap)
     - pass
     - 2,520 words of other queues dropped, flooded queues reach 43
   * - 2, 32
     - pass
     - pass
   * - 6, 32
     - pass
     - 2 words of other queues dropped
   * - 8, 32
     - 1,684 words dropped (398.2 Gb/s)
     - 1,749 words of other queues dropped

The smallest cap that carries the burst case is 30, so a cap of 32 leaves two
entries of margin, and every queue still stops far below the 96 shared entries.
A reserve of 6 or more leaves too few shared entries for a flooded queue and the
bursts together, and a reserve of 2 leaves each queue only one entry that is
sure to be admitted. The sizes are therefore 4 and 32.

``model/tests/test_cycle_model.py`` runs the scheduled case for 60,000 cycles
(seed 2), the random case for 20,000 cycles (seed 3), the burst case for 20,000
cycles at a cap of 32 and of 29, the flood case for 45,000 cycles at 4 and 32,
without a cap, and at a reserve of 8, and the tables of each limit scenario for
a window of 6,000 tx_clk cycles at FIFO_DEPTH 16 with seed 1. The runs at 29,
without a cap and at 8 must fail their bar, so each assertion is seen to fail
on a bad size. Three further tests give ``write_winner()`` equal timestamps
with different waits, equal waits, and a wait of 256 cycles. The model tests
take about 50 seconds.

3 Message model
---------------

``model/murphi/nr_messages.m`` models two ports, each both an input and an
output, two domains and both elastic FIFOs of every port. Every step is one
message or one synchronizer update, interleaved in any order. The sizes are
given in the table below.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - ports, domains
     - 2, 2
   * - queues (domain, output port)
     - 4 queues of 2 entries
   * - rx and tx elastic FIFOs
     - 2 entries, pointers modulo 4
   * - words at the top per port (IG_DEPTH)
     - 2
   * - words sent
     - 2 by port 0, 1 by port 1
   * - link resets
     - one rx-side and one tx-side reset of port 0, at any step

Port 0 has every crossing as a separate lagging step and takes the resets. The
crossings and credit returns of port 1 complete within the step that causes
them, so its word only adds collisions at the top and at the egress. Timestamps
are free, so any requesting head may be the oldest, and the model lets any
requester win. The reference rule is checked in the pipeline model. Each read
FIFO entry is left undefined, so a read of a stale entry is reported.

A side leaves reset only after the other side has seen its alive level fall.
This is the timing assumption of the specification (alive low for at least
two cycles of the slower clock) written as a guard. When the alive level is
seen high again, the pointer synchronizer holds a value from after the reset,
because its path is one stage longer.

The model checks the following properties. A message that reaches a side which
does not expect it (a word at a full buffer, a slot at a full FIFO, a credit
at a full counter) is an error.

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - ingress credits plus returns plus buffered words equal IG_DEPTH; egress
       credits plus returns plus owed credits plus outstanding FIFO entries
       equal FIFO_DEPTH, across resets; a reader owns only entries that its
       writer has written
   * - data
     - a word sent on a link was sent by a link partner, to that port
   * - order
     - per input port and queue, words leave in the order sent, with no
       duplicate after a reset
   * - deadlock
     - every state without an enabled rule has all words delivered or dropped,
       every credit returned and both sides alive

Three deliberate faults were used to confirm that these checks fire. Leaving
out the outstanding entries from the owed credits when the tx side's alive
level falls breaks egress credit conservation after 7 steps. Withholding
credit returns after a retrain ends in a deadlock. Letting a side leave reset
before the other side has seen it gives the counterexample of section 6.

``make model-messages`` runs it. The result was no error in 4,715,573 states
(66 s with 4 threads).

4 Pipeline model
----------------

``model/murphi/nr_pipeline.m`` steps the top one core cycle at a time. Each
input port holds a head and a next word. Each word carries its rank in the order
of the waits of the words held, 0 for the words that arrived last, and words
that arrived in the same cycle share a rank. All words age together, so the
ranks stand for the arrival counter without its values, and they never wrap.
The comparisons of every head and next word against every other (head-head,
head-next, next-head, next-next) order the timestamps first and the ranks
second, and are registered with the reference of the cycle in which they were
computed. At the
grant edge a popped head is replaced by its next word, and the next cycle
selects the comparison row by the registered pops. A head that arrived into an
empty buffer has no row and waits one cycle. The grant and the write pointer
update share one cycle, and the buffer write follows one edge later. The egress
reads its route table entry, checks the queue with the write pointers of the
cycle start, asks the domain's read port, and updates the read pointer in the
grant cycle. The read follows two edges later.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Size
   * - input ports, output ports, domains
     - 2, 2, 2
   * - queue depth
     - 1
   * - timestamp modulus
     - 4 (domain 0); domain 1 words carry stamp 0, so their waits decide
   * - wait order
     - a rank of 0 to 3 for each word held
   * - route tables
     - 2 slots, domain 0 then domain 1 on both output ports
   * - depth explored
     - 5 core cycles from reset (``--bound``)

Every cycle each input receives a new word or none, chosen freely. Input i
feeds output i mod 2. The model checks that a domain with requesters grants,
that the grant is the head with the smallest distance under the reference of
the comparison cycle and, among heads of that distance, the longest wait, that
every comparison used equals a fresh comparison of the heads present (no stale
row, and no row read for a word that had none),
that a queue entry is never written while unread nor read before it is
written, that write and read pointers never pass each other, and that an
egress port loses a read port at most once in a row. Both output ports have
credits and live links, so their read requests rank equal and take turns.
Two deliberate faults were used to confirm that these checks fire: selecting
the head-head row after a pop, and granting a head that arrived into an empty
buffer. Both are reported within 5 cycles. Two more faults confirm the checks
of the wait. Rows registered without the wait are reported as stale, and when
the fresh comparison leaves out the wait as well, the grant by timestamp alone
is reported as not the longest wait. Both are reported within 5 cycles.

``make model-pipeline`` runs it. The result was no error in 2,348,548 states
to a depth of 5 cycles (204 s with 4 threads on a loaded machine).

5 What the models leave out
---------------------------

The message model covers one retrain of each side of one port, three words and
two ports. Longer sequences, a third port and idle slots (which take the same
FIFO and credit path as data slots) are left out. The pipeline model has two
input ports rather than three, so the three-way timestamp contest is covered
only by the reference tests of the total order, and it is explored to a fixed
depth because the full state space did not finish in five minutes. Its waits
are ranks, so the wrap of the arrival counter after 256 cycles is covered only
by the reference tests. It has no transmit credit stalls, no link resets and no
register-port accesses to the route table, so the read urgency of the egress
is not modelled.
The cycle model uses fixed pipeline delays, takes no metastability into
account beyond the synchronizer depth, and does not model the register port.
Its queues link a new entry at once, so the tail link register and the
next-head look-up of the RTL are not modelled. The pipeline model still has
one static queue per (domain, output port) with write and read pointers. The
shared queues are checked by the reference model's tests and by the cycle
model's ownership check, not by a model checker.

6 Rules found by the models
---------------------------

The following rules were found or confirmed by the models and are part of the
specification. Each has a testbench test. All models are run by ``make model``
(outside CI), and the Python tests by ``make model-test``.

.. list-table:: Rules from the models
   :header-rows: 1

   * - Rule
     - Found by
     - Test
   * - A link reset must hold the side's alive level low until the other side
       has seen it. If the rx side leaves reset before the core side has seen
       alive fall, the reader keeps its old pointer against the rewound writer
       and owns entries the writer will overwrite.
     - message model without the guard (invariant "receive reader owns only
       written entries" fails after 5 steps)
     - link reset pulses of the minimum length in mid-traffic
   * - Comparison rows are selected by the pops of the previous cycle, and a
       head without a row (arrived into an empty buffer) never requests.
     - pipeline model, both deliberate faults
     - back-to-back words on two ports into one domain
   * - A port whose heads are younger than those of the other ports loses every
       collision in its domain. The full-rate figure holds for timestamps taken
       from the domain's user clock, common to all links. With timestamps that
       ran ahead on a fast link, that link fell below line rate and dropped
       words at its rx FIFO.
     - cycle model
     - workload run with one link at +100 ppm and timestamps from the domain
       clock
   * - With block tables the shared queues keep the over-subscribed domain's
       queues filled between its blocks, so read collisions and underruns last
       as long as the tables.
     - cycle model, blocks scenario
     - hot-spot schedule run: underruns counted, no word lost or reordered
       after the write
   * - A fast partner must spread its compensation idles over the domains (at
       least one idle in 4,096 of each queue's own words). Idles that always
       replace one domain let every other queue of that link grow.
     - cycle model, fast scenario
     - scaled-offset run with idles on one domain: drops counted on that
       link's queues only
   * - A queue needs a cap. Without one, a queue whose partner breaks the
       per-queue margin takes the shared entries of its domain, and bursts for
       the other queues of that domain are dropped.
     - cycle model, flood scenario without a cap (2,520 words of other queues
       dropped, seed 1)
     - bench run ``flood``: only the flooded queue drops, every drop counted
   * - Four-word port bursts on all links need a cap of at least 30, and a
       flooded queue beside them leaves enough shared entries only with a
       reserve of at most 4.
     - cycle model, burst and flood scenarios (section 2.1)
     - bench runs ``burst`` and ``flood``
