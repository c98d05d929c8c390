==============================
Elazig-NR integration notes
==============================

1 Design
========

Elazig-NR is a hard block of 230.040 x 310.770 um (top floorplan, run T-final) with eight link partitions on its
north and south edges and a spine between them. Each link's lanes, ``pN_rx_clk`` and ``pN_link_rst_n`` are on the
die edge beside its partition. The register port, the clock pins, the chip resets and the scan ports are on the
west edge. Ports and registers are listed in the interface specification, and the design is described in the
specification.

These notes give what the chip around the block must provide: bumps, clock arrivals, scan control, traffic that
meets the full-rate rules, and the reset sequence.

2 Power bumps
=============

The static IR-drop analysis of the top assumes a regular pattern of VDD and VSS bumps over the die. Bump centres
lie on a 40 um grid on M9, starting 20 um from the lower-left corner of the die. The bump in column i and row j
is VDD where i + j is even and VSS where it is odd. On the 230.040 x 310.770 um die that gives 6 columns (20 to
220 um) and 8 rows (20 to 300 um), 24 VDD and 24 VSS bumps. The spine runs from 103.95 to 206.82 um, so the rows at
140 and 180 um (12 bumps) lie over it. Under each bump column the top has a VDD and a VSS strap on M9, centred on
the column, and each bump feeds the strap of its net.

The top is fed at these bumps alone, never by a source on every strap. A partition is fed at its M6 supply pins,
and the partition analysis uses those pins as its sources. The two analyses share the 3% per rail as the
specification states (1.0% partition, 2.0% top). A bump pattern of the chip that is sparser than this one must be
analysed again before the block is accepted.

3 Clock arrivals
================

The top builds its trees so that each clock reaches the partition pins at the arrival given in the following
table. Arrivals are from the top pin of the clock. Inside each partition each tree is aimed at about 250 ps, so the
sinks of all trees lie near 550 ps in both modes.

================  ==============================  =================================  ================================
Partition pin     Functional mode                 Shift mode                         Cap
================  ==============================  =================================  ================================
``core_clk``      about 300 ps from ``core_clk``  about 300 ps from ``scan_clk``     595 ps, top pin to any sink
``tx_clk``        about 300 ps from ``tx_clk``    about 300 ps from ``scan_clk``     350 ps inside the partition
``scan_clk``      unused                          the core tree's arrival at that    100 ps from that arrival
                                                  partition's ``core_clk`` pin
``rx_clk``        direct from ``pN_rx_clk``,      unused (the partition selects      350 ps inside the partition
                  no tree at the top              its ``scan_clk`` pin)
================  ==============================  =================================  ================================

Skew is 80 ps within a partition and 100 ps for core_clk across the hierarchy. The SerDes launch and the
neighbouring fabric clock must be balanced to these arrivals, because the lane budgets (576 ps in, 512 ps out) are
counted from the mean clock arrival at the lane registers.

On the final top (run T-final, clock report at SS) the partition ``core_clk`` pins are reached at 294 to 308 ps and
the ``tx_clk`` pins at 293 to 296 ps. In shift mode ``scan_clk`` reaches each partition's ``scan_clk`` pin within
18 ps of the core tree's arrival at its ``core_clk`` pin.

4 Scan
======

Shift mode is entered with ``scan_mode`` = 1, which selects ``scan_clk`` at all clock roots and at the receive
root of each partition. ``scan_en`` = 1 shifts at up to 100 MHz. The chains and their order are listed in the
interface specification, section 3. No chain crosses clock trees, so none needs a lockup latch.

The reset synchronizers are not scan flops. ``rst_n``, ``cfg_rst_n`` and all ``pN_link_rst_n`` are held high
during test, so the synchronizers release two ``scan_clk`` edges after ``scan_mode`` rises.

5 Traffic rules
===============

The relay sustains 400 Gb/s only when the traffic it receives and the tables it runs follow the rules in the
following table. The specification, section 9, gives what is dropped and counted when a rule is broken.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Rule
     - Requirement
   * - Route tables
     - All tables use the same ``SCHED_LEN``. Within each table the slots of one domain are evenly spaced around
       the frame (cyclic distances differ by at most one). Summed over the eight tables, a domain holds at most
       1.25 x (``SCHED_LEN`` + 1) slots. Upstream relays send schedules that follow the same rules.
   * - Clock offset
     - A link partner may run up to 100 ppm fast. At full data rate it leaves at least one idle slot in each
       4,096 line words, spread over the domains so that each queue gets at least one idle in 4,096 of its own
       words.
   * - Per-queue margin
     - In any interval in which the table of port p gives domain d 4,096 slots, at most 4,095 words arrive for
       queue (d, p). The link-level idle slots do not meet this rule by themselves, because they may all fall in
       the traffic of other queues.
   * - Timestamps
     - All links stamp the words of a domain from the domain's common user clock. A link whose timestamps run
       ahead of the others loses every collision in its domain and drops words at its receive FIFO.
   * - Bursts
     - A queue holds 16 words. A burst for one output port in one domain that gains more than 16 words on the
       port's schedule loses the excess at the ingress, counted in ``INGRESS_DROPS``, even when the rates above
       are met.
   * - Random domains
     - Traffic whose domains are drawn at random for each word is carried below full rate (specification, section
       9.1). The excess is dropped at the receive FIFOs and counted in ``RX_DROPS``.

6 Reset sequence
================

The block is brought up in the following order:

1. Assert ``rst_n`` for at least 10 ns (specification, section 12.4). No clock needs to run while it is asserted,
   because each domain is cleared by the two edges of that domain's clock that release its reset synchronizer.
2. Run ``core_clk``, ``tx_clk`` and ``cfg_clk``, and release ``rst_n``. Keep ``pN_link_rst_n`` low for each link
   whose partner is not yet running.
3. Read ``ID`` over the register port. The first access waits until the bridge sees the core side's acknowledge
   level at 0, and is then answered normally.
4. Write all route-table entries from slot 0 to ``SCHED_LEN``, using ``ROUTE_ALL`` and ``ROUTE_ROT`` where the
   tables share a pattern, and write ``SCHED_LEN`` if it is not 255.
5. Set ``CTRL.EGRESS_EN``.
6. When a link partner runs and ``pN_rx_clk`` is stable, release ``pN_link_rst_n``. Poll ``PORT_STATUS`` of that port
   until bits 0 to 4 are all 1.
7. Read the counters of each port once and use later reads as differences. The transmit sides count underrun
   idles from the release of their reset until the egress sends slots.

A link is retrained by asserting its ``pN_link_rst_n`` for at least 10 ns while the rest of the relay runs, and
then following step 6 for it. A shorter link reset can corrupt the receive FIFO. The register controller may assert
``cfg_rst_n`` at any time, for at least 3 core_clk cycles. An access under way
at that moment may or may not have been performed, so the controller repeats it after the release.
``SCHED_LEN`` is best changed while ``CTRL.EGRESS_EN`` is 0.
