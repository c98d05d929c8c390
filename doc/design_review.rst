==========================
Elazig-NR design review
==========================

1 Review
========

The plan was reviewed by reading, with only the requirements and the plan, by working concrete cases through it
and recomputing its budgets. Each fault was shown with a failing case, and the specification now carries the
fix. Rows R1 to R14 come from the review of the plan. Rows S1 to S6 come from a second review of the plan after
those fixes.

The test column names the testbench run (selected with ``+test=NAME``), the model or the layout run that covers
each row. The models are the cycle model and the Murphi models. A row whose run has no result yet says "not run
yet".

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
     - ``lanes``, with both offsets swept independently and whole-word skew. Not run yet.
   * - R2
     - Comparisons registered a cycle ahead let a granted port's next word (domain 0, timestamp 101) inherit
       the old row and beat port 1's head (timestamp 100). Waiting a cycle for a fresh row halves each port's
       rate, 272 Gb/s in all.
     - high
     - Comparisons precomputed for heads and next words together, a next-word register per port, and one grant
       per port per cycle (section 6.3).
     - ``contention``, Murphi pipeline model with head replacement at the grant edge, placed timing of the
       grant path. Not run yet.
   * - R3
     - With domains drawn at random, head-of-line blocking saturates the arbiter at about 0.62 words per port
       per core cycle against the 0.735 needed (about 336 Gb/s), and receive FIFOs overflow.
     - high
     - Full rate is stated for route-table schedules, and the random case is stated with its excess dropped and
       counted (section 9.1). A window per port is added only if the cycle model shows scheduled traffic short
       of full rate.
     - Cycle model, scheduled and random. ``workload`` (``egress_gbps`` at least 400) and ``random_domains``.
       Not run yet.
   * - R4
     - Block-structured tables (domain d in slots 32d to 32d+31 of all tables) ask one read port for 256 reads
       in 65 core cycles, so at least 191 slots underrun. A FIFO depth of 8 caps a port at about 84% of line
       rate with a 9-cycle credit loop.
     - high
     - Route-table rules and the behaviour when they are broken are stated (section 9.2). ``FIFO_DEPTH`` is at
       least 16.
     - ``workload`` (no underrun or drop), ``hotspot``, cell count at depth 16 after synthesis. Not run yet.
   * - R5
     - A partner 100 ppm fast at full data rate sends 78,125 words a second more than the relay sends. Queues
       fill in about 0.2 ms and the receive FIFOs then drop words of all domains.
     - medium
     - Idle-slot rule and per-queue margin stated. A word for a full queue is dropped and counted at the ingress
       (sections 6.4 and 9.3).
     - ``fast_partner`` with the rx_clk offset scaled to about 2,000 ppm. Not run yet.
   * - R6
     - The transmit FIFO's reader is reset by a retrain and its writer is not. The FIFO fills, the egress
       stops, queues (d, 2) fill in about 165 ns and all input ports block. Entries already sent are sent
       again after the retrain.
     - high
     - Alive levels cross both ways. While the reader is not alive, the writer rewinds and drops with credit,
       so the schedule keeps being consumed (section 5.3).
     - ``retrain`` (``p2_link_rst_n`` held for microseconds at full rate), Murphi FIFO model with resets on both
       sides. Not run yet.
   * - R7
     - Alive was a flop with a synchronous reset. With rx_clk stopped through ``rst_n`` it keeps its power-up
       value and the core side reads up to 27 garbage words. The same holds for ``cfg_req`` with cfg_clk
       stopped.
     - high
     - Alive levels are reset synchronizer outputs, which clear without a clock, and pointer paths are one
       stage longer than alive (section 5.3).
     - ``clocks_stopped``, a four-state simulation with ``p5_rx_clk`` and ``cfg_clk`` stopped. Not run yet.
   * - R8
     - Modular comparison is not transitive. Heads 1000, 1010 and 33773 (bit 15 flipped) each look older than
       another, so domain 3 grants nothing until a chip reset. Heads exactly 0x8000 apart have no winner either.
     - high
     - Age is a total order, the distance from a reference per domain (section 6.2).
     - ``contention`` with the three timestamps, a formal property that a domain with a requester grants,
       timestamps free in the Murphi models. Not run yet.
   * - R9
     - A partition core_clk multiplexer fed from a scan_clk pin with no arrival target put partition sinks 150
       to 250 ps ahead of the top's in shift mode. About 850 boundary bits then need 2 to 4 hold buffers each,
       over the top's 10% cap.
     - medium
     - Core and transmit multiplexers stand at the top roots, and scan_clk reaches the partition's receive
       multiplexer with the core arrival (section 11).
     - Placement runs, with shift-mode hold at SS and FF, hold-buffer area by class and latency per mode. Not
       run yet.
   * - R10
     - Top utilization taken over the core less the partitions read 34% on a 210 x 270 um die instead of 52%,
       while the sign-off figure read 76%.
     - medium
     - Top utilization is cell and SRAM area over the spine, and the die is the two rows, the spine and the
       margins (section 13).
     - Placement runs, with the floorplan check on the placed top beside the sign-off figure. Not run yet.
   * - R11
     - Oldest first orders only heads present together. Port 3's timestamp 101 can be written into queue (2, 6)
       before port 0's 100, which arrives later, though the plan claimed timestamp order in each buffer.
     - medium
     - The guarantee is stated as it holds, per input port within a queue, oldest first among heads present
       together and arrival order otherwise (section 6.4).
     - ``contention`` scoreboard, Murphi message model. Not run yet.
   * - R12
     - A plain Gray pointer of depth 24 changes three bits at its wrap, so words are lost or read twice at each wrap.
     - medium
     - A cyclic code with one bit change per step at each even depth from 16 to 24 (section 5.2).
     - ``fifo_wrap`` at depth 16 and at the chosen depth. Not run yet.
   * - R13
     - A full queue (1, 4) held its input port's head. Port 0 waited about 60 slots and about 40 words of other
       domains overflowed its receive FIFO. The words per port needed for the credit loop were not counted.
     - medium
     - A head whose queue is full is dropped and counted. The top holds 6 words per port, counted in its cells
       (section 6).
     - ``hotspot`` with one queue starved by its schedule, top cell count after synthesis. Not run yet.
   * - R14
     - The frame-start code shared side bits with CRC slices, which take all values, so false frame starts were
       frequent and there was no frame-lock rule. Underruns were counted at core_clk though they happen at
       tx_clk.
     - low
     - A dedicated frame-start bit, frame lock over three frames, underruns counted at tx_clk (sections 2 to
       4).
     - ``lanes`` with random payloads and forced underruns. Not run yet.
   * - S1
     - Each retrain loses transmit credits. Entries written but not yet read when the reader's alive falls are
       rewound without a credit, so the port's credit count sinks with each retrain until it stops consuming
       its schedule.
     - high
     - Fixed. The core side credits all outstanding entries when alive falls (section 5.4).
     - ``retrain``, with repeated retrains under load and the credit total checked. Not run yet.
   * - S2
     - Static 16-entry queues drop words under traffic that meets the full-rate condition. An upstream table
       that gives domain 2 one slot in 2 can carry 32 words for port 5 in a row while table 5 gives domain 2
       one slot in 8, so queue (2, 5) gains 24 words in 64 slots.
     - medium
     - Open, listed as a known limit (section 9.4). Shared per-domain queues built from linked lists and a free
       list would remove it, and they are not built.
     - The cycle model measures the loss. Not run yet.
   * - S3
     - The idle-slot rule on the link does not protect each queue. A partner 100 ppm fast that leaves its idle
       slots in other traffic fills one queue by one word in 10,000 of its words, and the queue overflows.
     - medium
     - Fixed by the per-queue margin (section 9.3).
     - ``fast_partner`` with a fast partner and a nearly full queue. Not run yet.
   * - S4
     - Lane deskew needed a frame-start code that could be read only after deskew, because one scrambler ran
       across both lanes. The side bits also left only 30 CRC bits in 5 slots.
     - high
     - Fixed. Each lane has a separate scrambler and frame-start bit, lanes are descrambled before deskew, and the
       CRC fills line words 1 to 8 (section 2).
     - ``lanes``. Not run yet.
   * - S5
     - The reference of the age comparison was undefined, so the total order could not be built, and
       comparisons made in different cycles could disagree.
     - medium
     - Fixed. The reference is the last written timestamp minus 2^15 per domain, 0x8000 after reset, and one
       reference stands behind each grant (sections 6.2 and 6.3).
     - ``contention``, Murphi pipeline model. Not run yet.
   * - S6
     - Frame start and CRC positions followed the slot index, which does not advance on an underrun idle. Each
       underrun moved the frame, so the receiver lost frame lock and counted a CRC error.
     - high
     - Fixed. A free-running line-word counter places frame start and CRC (section 2.2).
     - ``hotspot`` with underruns in mid-frame, frames and CRCs checked at the receiving link. Not run yet.
