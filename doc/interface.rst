=================================
Elazig-NR interface specification
=================================

1 Partition ports
=================

The partition ``nr_port`` is placed eight times. Its ports are listed in the following table. Each output of the
``ig_``, ``eg_`` and ``reg_`` groups comes straight from a flop, and each input of those groups is captured in a
flop first, so each signal between a partition and the top is registered on both sides.

==============  =====  =====  ==========  ==========================================================================
Name            Width  Dir    Clock       Description
==============  =====  =====  ==========  ==========================================================================
``core_clk``    1      in     (clock)     core clock, multiplexed with scan_clk at the top
``tx_clk``      1      in     (clock)     transmit clock, multiplexed with scan_clk at the top
``rx_clk``      1      in     (clock)     recovered receive clock, multiplexed with ``scan_clk`` inside
``scan_clk``    1      in     (clock)     drives the receive tree in shift mode
``rst_n``       1      in     async       chip reset, active low
``link_rst_n``  1      in     async       link reset of the receive and transmit sides, active low
``scan_mode``   1      in     static      1 selects ``scan_clk`` for the receive tree
``scan_en``     1      in     scan_clk    shift enable, also the test enable of all clock gates
``scan_in``     3      in     scan_clk    chain inputs: 0 core, 1 tx, 2 rx
``scan_out``    3      out    scan_clk    chain outputs, tied low until the chains are inserted
``rx_lane0``    40     in     rx_clk      receive lane 0
``rx_lane1``    40     in     rx_clk      receive lane 1
``tx_lane0``    40     out    tx_clk      transmit lane 0, from a register, zero in transmit reset
``tx_lane1``    40     out    tx_clk      transmit lane 1, from a register, zero in transmit reset
``ig_valid``    1      out    core_clk    a received word is presented in this cycle
``ig_word``     64     out    core_clk    the word, timestamp in [63:48]
``ig_domain``   3      out    core_clk    domain of the word
``ig_port``     3      out    core_clk    output port of the word
``ig_credit``   1      in     core_clk    one word slot freed at the top
``eg_valid``    1      in     core_clk    a slot is presented in this cycle
``eg_data``     1      in     core_clk    1 data slot, 0 scheduled idle slot
``eg_domain``   3      in     core_clk    domain of the word, 0 in an idle slot
``eg_word``     64     in     core_clk    the word, 0 in an idle slot
``eg_credit``   1      out    core_clk    one slot credit returned to the top
``eg_alive``    1      out    core_clk    transmit side alive, the level of ``PORT_STATUS.TX_ALIVE``
``reg_req``     1      in     core_clk    one-cycle request pulse
``reg_we``      1      in     core_clk    1 write, 0 read, valid with ``reg_req``
``reg_addr``    5      in     core_clk    register index, valid with ``reg_req``
``reg_wdata``   32     in     core_clk    write data, valid with ``reg_req``
``reg_ack``     1      out    core_clk    one-cycle pulse, exactly 2 cycles after ``reg_req`` at the pin
``reg_rdata``   32     out    core_clk    read data, valid with ``reg_ack`` after a read
==============  =====  =====  ==========  ==========================================================================

2 Top ports
===========

The top ``elazig_nr`` has the ports listed in the following table. N runs from 0 to 7.

=====================  =====  =====  ==========  ===================================================================
Name                   Width  Dir    Clock       Description
=====================  =====  =====  ==========  ===================================================================
``core_clk``           1      in     (clock)     core clock, 1.0625 GHz
``tx_clk``             1      in     (clock)     transmit clock of all ports, 781.25 MHz
``cfg_clk``            1      in     (clock)     register port clock, 100 MHz
``scan_clk``           1      in     (clock)     shift clock of all trees, 100 MHz
``rst_n``              1      in     async       chip reset, active low
``cfg_rst_n``          1      in     async       reset of the register port's cfg_clk side, active low
``scan_mode``          1      in     static      1 selects ``scan_clk`` at all clock roots
``scan_en``            1      in     scan_clk    shift enable
``scan_in``            11     in     scan_clk    chain inputs (section 3)
``scan_out``           11     out    scan_clk    chain outputs (section 3)
``pN_rx_clk``          1      in     (clock)     recovered clock of link N, 781.25 MHz +/-100 ppm
``pN_link_rst_n``      1      in     async       link reset of port N, active low
``pN_rx_lane0``        40     in     pN_rx_clk   receive lane 0 of link N
``pN_rx_lane1``        40     in     pN_rx_clk   receive lane 1 of link N
``pN_tx_lane0``        40     out    tx_clk      transmit lane 0 of link N
``pN_tx_lane1``        40     out    tx_clk      transmit lane 1 of link N
``cfg_req``            1      in     cfg_clk     request level
``cfg_we``             1      in     cfg_clk     1 write, 0 read, held with ``cfg_req``
``cfg_addr``           16     in     cfg_clk     byte address, held with ``cfg_req``, bits [1:0] ignored
``cfg_wdata``          32     in     cfg_clk     write data, held with ``cfg_req``
``cfg_ack``            1      out    cfg_clk     acknowledge level
``cfg_rdata``          32     out    cfg_clk     read data, valid while ``cfg_ack`` is 1 after a read
=====================  =====  =====  ==========  ===================================================================

The lane ports have an input delay of 576 ps and an output delay of 512 ps. The register port has 5 ns each way.
Its inputs are captured in cfg_clk flops first and its outputs come from cfg_clk flops.

3 Scan chains
=============

Each clock tree has a separate chain, so no chain crosses trees. The chains are given in the following table.

=============  ======================================================================  =========================
Top chain      Contents                                                                Partition chain
=============  ======================================================================  =========================
0              top core_clk flops, then the core chains of ports 0 to 7 in series      0 (core)
1              top cfg_clk flops                                                       (none)
2              transmit chains of ports 0 to 7 in series                               1 (tx)
3 + N          receive chain of port N                                                 2 (rx)
=============  ======================================================================  =========================

In RTL the partition chains are wired in series as stated, the top's flops are left out, and ``scan_out[1]``
is tied low. All flops except the reset synchronizers become scan flops after synthesis.

4 Flow control at the partition boundary
========================================

4.1 Ingress
-----------

The partition starts with ``IG_DEPTH`` = 6 credits after reset. It raises ``ig_valid`` only with a credit, and
gains one credit in each cycle in which its captured ``ig_credit`` is 1. The top pulses ``ig_credit`` once for
each word that leaves its input buffer, granted or dropped. A credit and a word in the same cycle both count.

4.2 Egress
----------

The top keeps an egress credit counter per port. It starts at ``FIFO_DEPTH``, falls by one for each slot sent with
``eg_valid`` and rises by one for each captured ``eg_credit``. The partition returns one credit for each
slot, whether the slot was written into the transmit FIFO or dropped, and at most one per cycle.

``eg_alive`` is 1 while the core side of the partition sees its transmit side alive. The top registers it once
more and ranks the read requests of a port whose ``eg_alive`` is 0 below those of every live port (specification,
section 8.2). It carries no transfer and needs no credit.

4.3 Port register bus
---------------------

The top issues at most one ``reg_`` access at a time. ``reg_ack`` is 1 in exactly the second core cycle after the
cycle in which ``reg_req`` is 1 at the partition pin. ``reg_rdata`` is defined only with ``reg_ack`` after a read.
It is loaded at every request, so a write returns the old value of the register, and it has no reset. At the top,
``reg_we``, ``reg_addr`` and ``reg_wdata`` come from one set of flops shared by all partitions, and ``reg_req`` has
one flop per partition.

5 Register port
===============

The register port uses a four-phase handshake on cfg_clk, in the following order:

1. While ``cfg_ack`` is 0, the controller raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, and
   holds them until ``cfg_ack`` is 1.
2. The relay performs the access and raises ``cfg_ack``. After a read, ``cfg_rdata`` is valid while ``cfg_ack`` is 1.
3. The controller drops ``cfg_req``.
4. The relay drops ``cfg_ack``. The next request may start once ``cfg_ack`` is 0.

``cfg_ack`` is 0 in reset and rises only in answer to the current request. Inside the relay the request level
crosses to core_clk through a 3-stage synchronizer beside the 2-stage alive level of the cfg side. Address, write
enable and data cross as held payload and are captured when the synchronized request rises. The core side's
acknowledge level returns through a synchronizer whose reset value is 1, and the cfg side starts a request only
after it has seen that synchronizer at 0.

At the clocks of the specification, section 11.1, ``cfg_ack`` is seen at 1 at most 7 cfg_clk cycles after the
cfg_clk edge that launches ``cfg_req``, and a controller can base its time-out on this figure. It rests on the
3-stage request and 2-stage acknowledge synchronizers with crossings within one core_clk period, on the port-window
access of 5 core cycles as the longest access (a route-table read takes the table ahead of the egress and never
waits), and on the return of the previous handshake, which ends before the next request can be captured.

The cfg_clk input registers also hold the payload that crosses. They hold while ``cfg_req`` is 1 and while
``cfg_rst_n`` is asserted. ``cfg_rdata`` is payload without a reset and is unknown until the first read.

6 Top registers
===============

6.1 Map
-------

Addresses are byte addresses on ``cfg_addr``. Unmapped addresses read 0 and ignore writes, and bits not listed
read 0. The map is given in the following table.

=========================  ====================  ======  ==============  ====================================================
Address                    Name                  Access  Reset           Fields
=========================  ====================  ======  ==============  ====================================================
0x0000                     ``ID``                RO      0x454E_0100     [31:0] identification
0x0004                     ``CTRL``              RW      0x0000_0000     [0] ``EGRESS_EN``, 1 runs the egress
0x0008                     ``SCHED_LEN``         RW      0x0000_00FF     [7:0] last slot index of the route-table frames
0x0040 + 4N                ``INGRESS_DROPS[N]``  RO      0x0000_0000     [15:0] words of input port N dropped at a full
                                                                         queue, wrapping
0x2000 + 0x400 P + 4 S     ``ROUTE[P][S]``       RW      unknown         [31:0] entry S of the route table of output port P
0x4000 + 4 S               ``ROUTE_ALL[S]``      WO      (none)          [31:0] written to entry S of all eight tables
0x4400 + 4 S               ``ROUTE_ROT[S]``      WO      (none)          [31:0] written to entry S of table P, with domain
                                                                         [2:0] replaced by (value[2:0] + P) mod 8
0x8000 + 0x100 N + 4 W     ``PORT[N][W]``        (6.3)   (6.3)           port register W of port N, W from 0 to 31
=========================  ====================  ======  ==============  ====================================================

N and P run from 0 to 7 and S from 0 to 255. The write-only addresses read 0, and the upper half of each port
window (W from 32 to 63) is unmapped. ``ROUTE_ALL`` and ``ROUTE_ROT`` write all eight tables in the same core
cycle, and ``ROUTE_ROT`` changes only bits [2:0].

The core side completes an access a fixed number of core cycles after the request pulse, as the next table
shows.

=============================================================  ========================
Access                                                         Complete after
=============================================================  ========================
local register read or write, route-table write, unmapped      1 core cycle
address
route-table read                                               3 core cycles
port-window read or write                                      5 core cycles
=============================================================  ========================

6.2 Route-table entry
---------------------

The fields of a route-table entry are given in the following table.

=======  ==========  =================================================================
Bits     Field       Meaning
=======  ==========  =================================================================
[31:4]   (none)      stored and read back, not used
[3]      enable      1 gives the slot to the domain, 0 makes it a scheduled idle slot
[2:0]    domain      domain served in the slot
=======  ==========  =================================================================

The tables power up unknown. All entries up to ``SCHED_LEN`` must be written before ``CTRL.EGRESS_EN`` is set.

6.3 Port registers
------------------

Each partition has the registers in the following table, reached at ``PORT[N][W]`` with ``reg_addr`` = W.
Counters are 16 bits wide, wrap, and read 0 in bits [31:16]. Other indexes read 0 and ignore writes, and writes
to read-only registers are ignored. Only bit 0 of ``PORT_CTRL`` is stored.

=====  =================  ======  ========  ====================================================================
W      Name               Access  Reset     Fields
=====  =================  ======  ========  ====================================================================
0      ``PORT_CTRL``      RW      0x1       [0] ``RX_EN``, 0 discards received words before the top
1      ``PORT_STATUS``    RO      0x0       [0] lane 0 header lock, [1] lane 1 header lock, [2] frame lock,
                                            [3] receive side alive, [4] ``TX_ALIVE``, transmit side alive
2      ``RX_DROPS``       RO      0x0       [15:0] words dropped at a full receive FIFO or while the core side
                                            is not usable (rx_clk)
3      ``CRC_ERRORS``     RO      0x0       [15:0] frames whose CRC did not match (rx_clk)
4      ``HEADER_ERRORS``  RO      0x0       [15:0] line words with a bad header on a locked lane, or, while
                                            frame locked, with lane headers that disagree (rx_clk)
5      ``TX_UNDERRUNS``   RO      0x0       [15:0] underrun idles sent (tx_clk)
6      ``TX_DROPS``       RO      0x0       [15:0] data and idle slots dropped while the transmit side was not
                                            alive (core_clk)
7      ``RX_WORDS``       RO      0x0       [15:0] words sent to the top (core_clk)
=====  =================  ======  ========  ====================================================================

Counters marked rx_clk or tx_clk are kept in that domain and reset with it (link reset or ``rst_n``). They cross
to core_clk in Gray code through 3-stage synchronizers, so a read returns a value a few core cycles old. While
their side is not alive, the core copy holds its last value. Status bits cross through 2-stage synchronizers.
Bits [2:0] of ``PORT_STATUS`` read 0 while the receive side is not alive. Counter events are registered before
they are counted.

7 Meeting requests
==================

7.1 Shared resources
--------------------

The outcome wherever two requests meet on one address or resource is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two words offered to one queue in one cycle
     - The older word (smaller distance from the domain's reference) is written. The other stays a requester and
       is written in a later cycle. If the first write filled the queue, the other is dropped and counted in
       ``INGRESS_DROPS`` when it is a head, and waits when it is a next word.
   * - Words offered to different queues of one domain in one cycle
     - One write per domain per cycle. The oldest word wins, as above.
   * - Head and next word of one input port for two domains
     - Both can be written in one cycle, each by its own domain.
   * - Equal timestamps
     - The word that has waited longer since it entered the top's input register wins (specification, section
       6.2). A wait of 256 core cycles or more wraps and ranks as a short one.
   * - Equal timestamps and equal waits (words that entered the top in the same core cycle)
     - The first of the tied ports at or after the domain's round-robin pointer wins. The pointer moves to the
       port after the winner at each grant of the domain, and starts at port 0 after reset.
   * - Words from different input ports offered to one domain in different cycles
     - Written in the order in which they are offered, whatever their timestamps.
   * - Two output ports on one domain's read port
     - One read per domain per cycle, granted to the requesting port with the highest urgency (specification,
       section 8.2), and round robin among equal urgency (first at or after the pointer, which moves past the
       winner). The losing slot requests again in the next cycle, and the port still sends its slots in the order
       of its schedule.
   * - A live output port and a port whose transmit side is not alive on one domain's read port
     - The live port wins, whatever its credits. The other port is read only in cycles in which no live port
       requests the domain, and its words are dropped in its partition with their credits.
   * - Two domains' read ports and one output port
     - A port requests for its two oldest requesting slots, one in each of its two read lanes, and both can be
       granted in one cycle. Words of different domains may be read out of slot order, those of one queue are
       not, and the slots leave in the order of the schedule.
   * - Write and read of one domain buffer entry
     - Never on the same edge. A write precedes each read of its entry, and an entry is rewritten only after it
       has been read.
   * - Register access and egress read on one route table in one cycle
     - The register access takes the table in that cycle. The egress reads the entry in a later cycle, covered by
       its prefetch, and the schedule is not disturbed. A read drops the entry waiting at the table output, and
       the egress fetches it again (specification, section 8.2).
   * - Register write and egress read of the same route-table slot
     - The write takes effect from the next time the egress reads slot S. Up to three entries already fetched
       can miss it, so whether the current frame or the next one uses the new value is free.
   * - ``ROUTE_ALL`` or ``ROUTE_ROT`` write
     - All eight tables are written in one core cycle. Each port's egress defers its table read, as for any
       register access.
   * - ``SCHED_LEN`` changed mid-frame
     - Each port applies the new value from its next route-table read, and a current slot above the new value
       wraps to 0 at the next fetch. Entries already fetched are used as read, so the frame in progress ends at
       the old or the new last slot (free, per port). No word is lost or reordered, and the line frames
       are not affected.
   * - ``CTRL.EGRESS_EN`` cleared mid-frame
     - Slots already granted complete, every other waiting slot in a port's slot buffer becomes an idle slot,
       and the slots in the buffer still leave in order with their credits. The prefetch is emptied and the slot
       counters are held at 0, so each port starts again at slot 0 when the bit is set. Egress credits keep
       counting.
   * - Register read of a counter that is counting
     - The value before or after the count is returned (free).
   * - ``ig_credit`` with ``ig_valid``, or ``eg_credit`` with ``eg_valid``, in one cycle
     - Both count. The credit counter is unchanged.

7.2 Words in flight at a link reset
-----------------------------------

When ``pN_link_rst_n`` is asserted, the words of port N in flight meet the outcomes in the following table. No
word is duplicated or corrupted, and no other port loses a word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Where the word is
     - Outcome
   * - Receive path (rx_clk, before the FIFO)
     - Lost, not counted.
   * - Receive FIFO
     - Words that the core side reads before it sees the receive side not alive reach the top whole. The rest are
       discarded and not counted. Which words fall on each side is free.
   * - Partition ``ig_`` register, top input buffer
     - Delivered as usual. The core side is not reset.
   * - Top queue for output port N
     - Taken in schedule order and sent to partition N, which drops it while the transmit side is not alive,
       returns its credit and counts it in ``TX_DROPS``.
   * - Top queue for another output port
     - Not affected.
   * - Partition ``eg_`` register
     - Written into the transmit FIFO if the core side still sees the transmit side alive, otherwise dropped and
       counted in ``TX_DROPS``. Either way its credit returns.
   * - Transmit FIFO
     - Flushed when the core side sees the transmit side not alive. Each flushed entry is credited and none is
       counted.
   * - Transmit path (tx_clk, after the FIFO)
     - Lost. The lanes are driven to zero from the first tx_clk edge of the reset, so the partner loses lock.

7.3 First cycle after a reset
-----------------------------

A reset ends in a domain two edges of that domain's clock after the reset input rises. The behaviour in the first
cycles after each reset ends is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Interface
     - ``rst_n``
     - ``cfg_rst_n``
     - ``pN_link_rst_n``
   * - ``cfg_`` register port
     - ``cfg_ack`` is 0. A request raised in the first cycle is held until the acknowledge synchronizer reads 0,
       then answered normally. Registers hold their reset values and the route tables are unknown.
     - ``cfg_ack`` is 0. A request raised in the first cycle waits until the core side has finished any access
       started before the reset and the acknowledge synchronizer reads 0, then is answered normally. A write under
       way when ``cfg_rst_n`` was asserted may or may not have been performed. A write that the core side had
       already accepted takes effect.
     - Not affected.
   * - ``ig_``
     - ``ig_valid`` is 0. The partition holds 6 credits, and no word comes before the receive path locks.
     - Not affected.
     - ``ig_valid`` is 0 until the receive side is seen alive and the receive path locks. The receive FIFO starts
       empty.
   * - ``eg_``
     - ``eg_valid`` is 0 while ``CTRL.EGRESS_EN`` is 0 (its reset value).
     - Not affected.
     - Slots are taken in each cycle, as before the reset. Until the core side sees the transmit side alive and
       its read pointer at the first value, they are dropped, credited and counted in ``TX_DROPS``. From then on
       they are written from pointer 0.
   * - ``reg_``
     - ``reg_req`` is 0 until a register-port access reaches the core side.
     - Not affected.
     - Not affected. The rx_clk and tx_clk counters of port N restart at 0.
   * - Receive lanes
     - Both lanes start unlocked. Data slots are dropped until header lock on both lanes and frame lock (at least
       64 line words, then three frame starts 256 line words apart).
     - Not affected.
     - As for ``rst_n``.
   * - Transmit lanes
     - The first line word is line word 0 of a frame, with the scramblers at all ones. The transmit FIFO is empty,
       so the framer sends underrun idles, counted in ``TX_UNDERRUNS``, until the egress runs.
     - Not affected.
     - As for ``rst_n``. Line words 1 to 8 of the first frame carry zeros in their CRC bits, so the partner's
       first CRC check may fail once (specification, section 3.3).

7.4 Requests on one queue, entry, domain or route table
-------------------------------------------------------

The outcome wherever requests meet on one queue, buffer entry, domain or route table is given in the following
table. Edges are those of the latency plan (specification, section 10), and the queue rules are those of the
specification, section 7.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Write and read of one domain in one cycle
     - Both take place. The write takes the entry in the next-free register and the read takes the head entry of
       the granted queue, which are never the same entry. The buffer is written at edge 4 and read at edge 6.
   * - Write and read of one queue in one cycle, queue empty
     - The read cannot be granted, because the egress sees the length that was registered before the write. The
       word is written, and the egress can be granted it from the second edge after the write grant (edge 5). A
       slot of the domain that the port decides before then is a scheduled idle slot.
   * - Write and read of one queue in one cycle, queue of one entry
     - Both take place. The read takes the old word, the new word becomes the head, and the length stays 1. If the
       port's next waiting slot is for the same domain, it is a scheduled idle slot, because the egress sees the
       new word only from the next edge.
   * - Write and read of one queue in one cycle, queue of two or more entries
     - Both take place, and the length is unchanged. The read takes the head and the write appends at the tail.
   * - Last free entry and a reserve
     - Entries held by reserves are never handed to another queue. When all free entries are held by reserves, only
       queues whose admission length is at most ``QUEUE_RESERVE`` - 2 are admitted, and heads for the other queues
       of the domain are dropped and counted in ``INGRESS_DROPS``.
   * - Two queues competing for the last shared entries
     - Both may be admitted in the same cycle. The older word is written, as for any two words offered to one domain, and
       the other stays a requester. Whether it is written in a later cycle or dropped depends on the admit flag of
       that cycle, which sees the first write one cycle late. The shared free count never falls below 0.
   * - Entry freed while the pool is empty
     - The entry read at edge 5 counts as free from edge 6, reaches the next-free register at edge 7 and can be
       written again at edge 9 at the earliest. A write is never granted while the next-free register is not valid.
   * - Register access and schedule read of one route table in one cycle
     - The register access takes the table port for that one cycle, and the egress fetch is not granted and is
       issued again in the next cycle. A register read also replaces the table output, so an entry that the egress
       had waiting there is dropped and fetched again, and its slot counter does not advance. A register write
       leaves the table output as it was. ``ROUTE_ALL`` and ``ROUTE_ROT`` take all eight tables in the same cycle.
       The slot order of every port is kept.
   * - Link reset of port N and reads of its queues
     - The queues (d, N) are not flushed. The egress keeps reading them in schedule order and sends the words to
       partition N, which drops them with their credits while its transmit side is not alive and counts them in
       ``TX_DROPS``. Those reads rank below the reads of every live port (section 7.1). Words for port N keep being
       admitted as before. Which words of a read already under way at the reset fall on either side is given in
       section 7.2.
   * - ``CTRL.EGRESS_EN`` falls while reads are in flight
     - Reads granted before the bit falls complete and their slots are sent. One request or idle slot decided in
       the last cycle with the bit at 1 can still be granted and sent in the first cycle with the bit at 0. If that
       request loses its read port in that cycle, it is withdrawn. No other read is granted. A granted read frees its entry as usual, and the words left in the queues stay there,
       where new words are still admitted by the queue rules. The prefetch is emptied and each port starts again at
       slot 0 when the bit is set.
   * - ``cfg_rst_n`` during a route-table access
     - An access that the core side has accepted completes in full: a write is written into the table, and a read
       takes the table port and its data is discarded, with no ``cfg_ack``. An access that the core side has not
       accepted does not take place. An accepted access takes the table port for one cycle, with the outcome for
       the egress given above.
