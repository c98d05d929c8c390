==========================
Elazig-NR design review
==========================

1 Review
========

The plan was reviewed by reading, with only the requirements and the plan, by working concrete cases through it
and recomputing its budgets. Each fault was shown with a failing case, and the specification now carries the
fix. Rows R1 to R14 come from the review of the plan, and rows R15 to R18 from the review of the shared
per-domain queues and of the clock trees after the first full pass. Rows S1 to S6 come from a second review of the
plan after the first fixes. Rows M1 and M2 come from the models (the reference and protocol models, section 6).

The test column names the testbench run (selected with ``+test=NAME``), the unit test, the model or the layout run
that covers each row, with its outcome. The sign-off bench runs 12 of the 16 testbench runs, the most that it
takes (``burst`` and ``flood`` among them, while ``random_domains``, ``fifo_wrap``, ``domain_limit_egress`` and
``domain_limit_ingress`` run in the project's own bench), and all pass, with coverage above
its 90% bars and both mutation bars met (runs Q1, Q2 and F9). The models are the cycle model and the Murphi
models. The message model finds no error in 4,715,573 states and the pipeline model none in 2,058,048 states to a
depth of 5 cycles. In the whole sign-off of release 1.0 (run W3) the partition passes (``SIGNOFF PASS``) and the
top is open (``SIGNOFF OPEN``): its lane ports' budgets are counted from the ideal edge and its placement session
stops, both listed among the pending sign-off items as faults of the sign-off command, and in shift mode eight
scan outputs are unconstrained through the partition's functional-mode timing view and the top is not yet
recorded. In the whole sign-off of release 1.1 (run W6) the partition passes again, and the top is open on the
first two items only: the partition's shift-mode timing views constrain every scan output, and W6 recorded the
top's figures. In run W8 (layouts B10 and T19, not a release) the partition passes, the top's placement passes,
its lane budgets stay open as before, and four of its checks gave no verdict when the command's timing audit
ran past its time-out. A row that depends on the top's sign-off says "top sign-off open". A row whose run does not exist yet
says "not run yet".

2 Findings
==========

The findings are listed in the following table. Section numbers refer to the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 28 25

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - The two lanes come from separate deserializers with separate bit offsets, but one header and one 80-bit
       shifter were planned. With lane 0 at offset 0 and lane 1 at offset 17, lane 1 never aligns and each word
       lands in a wrong queue.
     - high
     - Each lane has a separate header, shifter and lock machine, and the lanes are deskewed by whole words on the
       frame-start bit (sections 2 and 3).
     - ``lanes`` passes. The line loopback unit test passes 27 cases of separate lane bit offsets and
       whole-word skews up to 3.
   * - R2
     - Comparisons registered a cycle ahead let a granted port's next word (domain 0, timestamp 101) inherit
       the old row and beat port 1's head (timestamp 100). Waiting a cycle for a fresh row halves each port's
       rate, 272 Gb/s in all.
     - high
     - Comparisons precomputed for heads and next words together, a next-word register per port, and one grant
       per port per cycle (section 6.3).
     - ``contention`` passes. The pipeline model finds no error with head replacement at the grant edge. The top
       placement (run P3) meets core_clk with +38.4 ps. On the routed top (run T17) the register paths meet at SS
       (+38.2 ps inside the top, flat timing of run W1); the top's register paths pass in its sign-off (run W3).
   * - R3
     - With domains drawn at random, head-of-line blocking saturates the arbiter at about 0.62 words per port
       per core cycle against the 0.735 needed (about 336 Gb/s), and receive FIFOs overflow.
     - high
     - Full rate is stated for route-table schedules, and the random case is stated with its excess dropped and
       counted (section 9.1). Tables at the domain limit of section 9.2 load a domain's write port to 0.92, where
       one head per port falls short of full rate, so each port offers a window of its head and next word
       (section 6.2).
     - Cycle model, seed 1: scheduled 0.7351 grants per port per core cycle (399.9 Gb/s), random 0.690 (376 Gb/s).
       ``workload`` passes with ``egress_gbps`` 400, and ``domain_limit_ingress`` passes at ``FIFO_DEPTH`` 16 and
       24 with no drop.
   * - R4
     - Block-structured tables (domain d in slots 32d to 32d+31 of all tables) ask one read port for 256 reads
       in 65 core cycles, so at least 191 slots underrun. A FIFO depth of 8 caps a port at about 84% of line
       rate with a 9-cycle credit loop.
     - high
     - Route-table rules and the behaviour when they are broken are stated (section 9.2). ``FIFO_DEPTH`` is at
       least 16.
     - ``workload`` passes with no underrun or drop, and ``hotspot`` passes. The cycle model with block tables
       (seed 1) counts 1,115 underruns per port in 172 frames at 357.8 Gb/s, with nothing lost or reordered after
       the write. At the limit of the rules the ports, which share tx_clk, lose collisions in runs, so each port
       holds its slots in a slot buffer whose two lanes read other domains while one waits, and the read grant
       ranks ports by urgency (section 8.2); ``domain_limit_egress``, ``domain_limit_five``,
       ``domain_limit_retrain`` and ``domain_limit_start`` pass at ``FIFO_DEPTH`` 16 and 24 with no underrun.
       The partition synthesis at depth 16 gave 11,599 cells (run S1), and at depth 24 it gives 13,303 (run S2).
   * - R5
     - A partner 100 ppm fast at full data rate sends 78,125 words a second more than the relay sends. Queues
       fill in about 0.2 ms and the receive FIFOs then drop words of all domains.
     - medium
     - Idle-slot rule and per-queue margin stated. A word for a full queue is dropped and counted at the ingress
       (sections 6.4 and 9.3).
     - ``fast_partner`` passes. The cycle model's fast scenario shows the growth with idles on one domain and no
       drop with idles spread.
   * - R6
     - The transmit FIFO's reader is reset by a retrain and its writer is not. The FIFO fills, the egress
       stops, queues (d, 2) fill in about 165 ns and all input ports block. Entries already sent are sent
       again after the retrain.
     - high
     - Alive levels cross both ways. While the reader is not alive, the writer rewinds and drops with credit,
       so the schedule keeps being consumed (section 5.3).
     - ``retrain`` passes. The message model finds no error with resets on both sides. The port FIFO unit tests
       pass at depths 16 and 24.
   * - R7
     - Alive was a flop with a synchronous reset. With rx_clk stopped through ``rst_n`` it keeps its power-up
       value and the core side reads up to 27 garbage words. The same holds for ``cfg_req`` with cfg_clk
       stopped.
     - high
     - Alive levels are reset synchronizer outputs, which clear without a clock, and pointer paths are one
       stage longer than alive (section 5.3).
     - ``clocks_stopped`` passes in the four-state simulator, and at gate level in both levels' sign-off runs of
       run W3.
   * - R8
     - Modular comparison is not transitive. Heads 1000, 1010 and 33773 (bit 15 flipped) each look older than
       another, so domain 3 grants nothing until a chip reset. Heads exactly 0x8000 apart have no winner either.
     - high
     - Age is a total order, the distance from a reference per domain (section 6.2).
     - ``contention`` passes with the three timestamps. The ingress formal proofs show that a domain with a
       requester grants exactly one port, the oldest, and the ingress unit test passes. Timestamps are free in
       both Murphi models, which find no error.
   * - R9
     - A partition core_clk multiplexer fed from a scan_clk pin with no arrival target put partition sinks 150
       to 250 ps ahead of the top's in shift mode. About 850 boundary bits then need 2 to 4 hold buffers each,
       over the top's 10% cap.
     - medium
     - Core and transmit multiplexers stand at the top roots, and scan_clk reaches the partition's receive
       multiplexer with the core arrival (section 11).
     - Shift-mode hold at SS and FF passes in the partition's sign-off (run W3, layout B9), with hold buffers at
       2.83% of cell area (0.75% scan, 1.62% boundary, 0.46% register to register). At the top (T17, W3)
       shift-mode hold passes, and hold buffers take 3.52% (2.58% scan, 0.41% macro, 0.18% boundary, 0.34%
       register to register). Flat timing on T17 and B9 passes shift-mode hold at FF with +19.5 ps inside the
       partitions, where T13 and B7 missed by 3.0 ps.
   * - R10
     - Top utilization taken over the core less the partitions read 34% on a 210 x 270 um die instead of 52%,
       while the sign-off figure read 76%.
     - medium
     - Top utilization is cell and SRAM area over the spine, and the die is the two rows, the spine and the
       margins (section 13).
     - The final top reads 51.7% of the spine with taps aside, and the project's channels check 52.1% with
       taps, with channels of 6.01 um (run T17, section 13.1).
   * - R11
     - Oldest first orders only heads present together. Port 3's timestamp 101 can be written into queue (2, 6)
       before port 0's 100, which arrives later, though the plan claimed timestamp order in each buffer.
     - medium
     - The guarantee is stated as it holds, per input port within a queue, oldest first among heads present
       together and the order of offer otherwise (section 6.4).
     - ``contention`` passes with its scoreboard. The message model finds no error in its order property.
   * - R12
     - A plain Gray pointer of depth 24 changes three bits at its wrap, so words are lost or read twice at each wrap.
     - medium
     - A cyclic code with one bit change per step at each even depth from 16 to 24 (section 5.2).
     - ``fifo_wrap`` passed at depth 16 and now runs at depth 24, where it passes. The port FIFO unit tests pass
       at depths 16 and 24.
   * - R13
     - A full queue (1, 4) held its input port's head. Port 0 waited about 60 slots and about 40 words of other
       domains overflowed its receive FIFO. The words per port needed for the credit loop were not counted.
     - medium
     - A head whose queue is full is dropped and counted. The top holds 6 words per port, counted in its cells
       (section 6).
     - ``hotspot`` passes. The top synthesis (run S3) gave 40,525 cells, the input buffers included.
   * - R14
     - The frame-start code shared side bits with CRC slices, which take all values, so false frame starts were
       frequent and there was no frame-lock rule. Underruns were counted at core_clk though they happen at
       tx_clk.
     - low
     - A dedicated frame-start bit, frame lock over three frames, underruns counted at tx_clk (sections 2 to
       4).
     - ``lanes`` passes. The line unit tests pass (loopback, underrun, header error, corrupted word and no
       lock).
   * - R15
     - The admit flags counted an entry as free at its read grant, an edge before it rejoined the pool, and the
       next-free register had no valid bit. With the 128 entries of domain 0 in use and the egress just enabled, a
       read of entry 37 admits a word for queue (0, 6) in the same cycle, which takes entry 90 from the next-free
       register while entry 90 is still in queue (0, 5). A word of (0, 5) is lost, port 5 sends a word of (0, 6),
       and entry 90 is freed twice. Under block tables this recurs on almost every read.
     - high
     - Admission counts only entries that the allocator can hand out. The next-free register has a valid bit, a
       write needs it, and a read entry counts in its queue until it joins the free map one edge after its read
       grant (sections 7.3, 7.4 and 7.6).
     - The reference model's queue tests pass, and the cycle model checks every entry in one place every 101
       cycles of its burst and flood runs without a fault. The queue manager unit test (pool exhausted, reads and
       grants in the same cycles, every word compared) passes, and fails on a copy whose next-free register has no
       valid bit. The project's bench checks on every cycle of its 14 runs that each entry is in exactly one place
       and that the lengths add up, and passes; the ``flood`` run's last phase, with all 128 entries of domain 0
       in use, enables the egress so that reads and grants meet, and compares every word.
   * - R16
     - Admit flags registered from the state after the current write put three more gate levels, about 60 to
       90 ps at SS, behind the final grant, whose margin at placement was +38.4 ps (run P3), and made them depend
       on the egress read grant, itself about 850 of 911 ps.
     - high
     - The flags are registered from the state at the start of the cycle with one entry of slack (admitted at
       ``QUEUE_RESERVE`` - 2 or below, or at ``QUEUE_CAP`` - 2 or below with two shared entries free and a valid
       next-free register), which one write per domain per cycle makes safe. The tail link is written one edge
       after the grant (sections 7.2 and 7.3).
     - The reference model's tests reach the cap and the reserve with writes in consecutive cycles and stop one
       below with gaps. The queue manager unit test at the admit boundary (a queue at its reserve, the last shared
       entries taken and freed in adjacent cycles) passes. At placement (run T8) the route tables' read paths to the
       egress missed by 67 ps; from T9 on, the register paths, the grant, allocation and egress read paths among
       them, meet at SS with scan flops, OCV and uncertainty, on the routed layout too (runs F10 and W3).
   * - R17
     - Nothing limited the share of one queue. A partner 100 ppm fast whose idles all fall on domain 7 grows queue
       (0, 0) by 9,741 words/s to 100 entries in about 10 ms and leaves the other queues of domain 0 their reserve
       of 4. A burst of four words per output port from every link then drops 24 words of queue (0, 1), where
       static queues dropped 12.
     - high
     - Each queue stops at ``QUEUE_CAP`` = 32. The cycle model set it with ``QUEUE_RESERVE`` = 4, and the
       specification states what a queue that breaks its margin loses (sections 9.3 and 9.5).
     - Cycle model, seed 1: the burst scenario carries 400.0 Gb/s with no drop, and in the flood scenario the
       flooded queues stop at 31 entries, their 518 excess words are dropped and counted and no other queue drops.
       Without the cap 2,524 words of other queues are dropped. The bench run ``burst`` carries 400.0 Gb/s with no
       drop, and in ``flood`` queue (0, 0) holds 32 entries and drops 331 words, each counted in INGRESS_DROPS,
       while no other queue loses a word (run Q1).
   * - R18
     - Shortening the top's tx_clk tree to meet the transmit lanes from the ideal edge (about 295 to 229 ps at the
       partition pins) also shortens the path of scan_clk through the tx_clk root multiplexer in shift mode.
       Transmit sinks then arrive 44 ps or more before core sinks, where the partition was closed with them at
       least 7 ps after, and its transmit-to-core paths inside the hardened block lose more than 50 ps of hold.
     - medium
     - The delay taken out of the functional tx_clk tree is put back on the scan_clk input of the tx_clk root
       multiplexer, so shift mode keeps its balance (section 11).
     - The partition's transmit-to-core paths keep +113.7 ps of shift-mode hold at SS and +48.6 ps at FF (run
       B9), and from run B8 on its shift-mode hold repair allows for the top's spread of arrivals at its clock
       pins. At the top (run T17) each partition's tx_clk pin arrives in shift mode about 10 ps after its core_clk
       pin at SS, and at FF the two sets of pins overlap within 5 ps. Flat timing on T17 and B9 passes
       shift-mode hold at FF with +19.5 ps inside the partitions; on T13 and B7 it had missed by 3.0 ps on 14
       synchronizer first stages of the transmit FIFO write pointer.
   * - S1
     - Each retrain loses transmit credits. Entries written but not yet read when the reader's alive falls are
       rewound without a credit, so the port's credit count sinks with each retrain until it stops consuming
       its schedule.
     - high
     - Fixed. The core side credits all outstanding entries when alive falls (section 5.4).
     - ``retrain`` passes. The message model finds egress credits conserved across resets. The port FIFO unit
       tests pass at depths 16 and 24.
   * - S2
     - Static 16-entry queues drop words under traffic that meets the full-rate condition. An upstream table
       that gives domain 2 one slot in 2 can carry 32 words for port 5 in a row while table 5 gives domain 2
       one slot in 8, so queue (2, 5) gains 24 words in 64 slots.
     - medium
     - Fixed. The 128 entries of a domain are shared by its queues, with a reserve and a cap per queue (sections 7
       and 9.5).
     - The cycle model's burst scenario carried 249 Gb/s with 37.7% of the words dropped at the static queues, and
       carries 400.0 Gb/s with no drop at the shared queues (seed 1). The bench run ``burst`` carries 400.0 Gb/s with
       no drop (run Q1).
   * - S3
     - The idle-slot rule on the link does not protect each queue. A partner 100 ppm fast that leaves its idle
       slots in other traffic fills one queue by one word in 10,000 of its words, and the queue overflows.
     - medium
     - Fixed by the per-queue margin (section 9.3).
     - ``fast_partner`` passes. In the cycle model's fast scenario queue (0, 0) grows 9,741 words/s with idles on
       one domain, and nothing is dropped with idles spread.
   * - S4
     - Lane deskew needed a frame-start code that could be read only after deskew, because one scrambler ran
       across both lanes. The side bits also left only 30 CRC bits in 5 slots.
     - high
     - Fixed. Each lane has a separate scrambler and frame-start bit, lanes are descrambled before deskew, and the
       CRC fills line words 1 to 8 (section 2).
     - ``lanes`` passes. The line loopback unit test passes.
   * - S5
     - The reference of the age comparison was undefined, so the total order could not be built, and
       comparisons made in different cycles could disagree.
     - medium
     - Fixed. The reference is the last written timestamp minus 2^15 per domain, 0x8000 after reset, and one
       reference stands behind each grant (sections 6.2 and 6.3).
     - ``contention`` passes. The pipeline model finds no error. The ingress formal proofs show the comparison
       flags equal to the distance comparison.
   * - S6
     - Frame start and CRC positions followed the slot index, which does not advance on an underrun idle. Each
       underrun moved the frame, so the receiver lost frame lock and counted a CRC error.
     - high
     - Fixed. A free-running line-word counter places frame start and CRC (section 2.2).
     - ``hotspot`` passes. The line unit tests with underruns (loopback and underrun) pass.
   * - M1
     - A link reset shorter than the crossing of its alive level lets the receive side leave reset before the core
       side has seen alive fall. The core reader keeps its old pointer against the rewound writer and owns entries
       that the writer overwrites.
     - high
     - Fixed by the minimum reset lengths, ``rst_n`` and link resets at least 10 ns and ``cfg_rst_n`` at least 3
       core cycles (section 12.4).
     - The message model without its ``LONG_RESET`` guard gives the counterexample after 5 steps, and with the
       guard finds no error. The port FIFO unit tests pass at depths 16 and 24.
   * - M2
     - A head with a younger timestamp loses every collision in its domain. A link whose timestamps run ahead of
       the others falls below line rate and drops words at its receive FIFO.
     - medium
     - No fix. Timestamps from the domain's common user clock are stated as a full-rate condition (section 9.4).
     - Cycle model finding. A testbench run with timestamps running ahead on one link: not run yet.
