==============================
Elazig-NR integration notes
==============================

1 Design
========

Elazig-NR is handed over as two hardened levels. The link partition ``nr_port`` is one block of 54.648 x
107.190 um (run B11), placed eight times. The top ``elazig_nr`` holds the eight partition copies, the spine
between them and the sixteen SRAMs. Ports 0 to 3 stand on the north edge and ports 4 to 7 on the south edge, west
to east, each with its short side on the die edge. The register port, the clock pins, the chip resets and the scan
ports are on the west edge. The top's final layout is that of run T25, laid out around the partition of run B11,
and its die measures 239.004 x 434.430 um (103,831 um2). Ports and registers are listed in the interface
specification, and the design is described in the specification.

These notes give what the chip around the block must provide: bumps, clock arrivals, port timing, scan control,
traffic that meets the full-rate rules and the reset sequence. Sections 7 to 10 describe the pins and the
hand-off files.

2 Power bumps and supply pins
=============================

The static IR-drop analysis of the top assumes a regular pattern of VDD and VSS bumps over the die. Bump centres
lie on a 40 um grid on M9, starting 20 um from the lower-left corner of the die. The bump in column i and row j is
VDD where i + j is even and VSS where it is odd. Under each bump column the top has a VDD and a VSS strap on M9,
1.5 um east (VDD) and west (VSS) of the column's centre line (run T25). Each bump lands on a slotted M9 pad of its
net, 8 um wide and 24 um tall: the strap of its net and a finger 3 um to each side, 2 um wide and joined by three
bars, with via arrays down to every M8 strap of the net that they cross. The other net's M9 straps are cut around
the pad. The analysis feeds each bump at one point at its centre. On the die of the final layout (run T25) the
pattern holds 6 columns (20 to 220 um) and 10 rows (20 to 380 um), which is 30 VDD and 30 VSS bumps. A row within
20 um of the north edge is left out, and the row at 420 um would stand 14.4 um from it.

The top is fed at these bumps alone, never by a source on every strap. A partition is fed at its M6 supply pins,
and the partition analysis uses those pins as its sources. A bump pattern of the chip that is sparser than this
one must be analysed again before the block is accepted.

The supply pins of both levels are given in the next table.

===========  ======  ======  ============================================================================
Level        Net     Layer   Shape
===========  ======  ======  ============================================================================
partition    VDD     M6      10 horizontal straps across the core (x 1.08 to 53.568 um), 10.8 um pitch
partition    VSS     M6      10 horizontal straps beside the VDD straps, 10.8 um pitch
top          VDD     M8, M9  mesh of 2 um straps, M9 straps on the bump columns, landing pads at the VDD bumps
top          VSS     M8, M9  mesh of 2 um straps, M9 straps on the bump columns, landing pads at the VSS bumps
===========  ======  ======  ============================================================================

The top joins each partition copy from its M8 straps down to the partition's M6 pins. The two levels share the
3% static drop per rail that the specification allows, in proportion to their measured drops. The shares and the
drops are given in the next table. The top's figure rests on the assumed power of the SRAMs, whose models are
typical only, so it is an estimate.

===========  ==============  ===========================================================  ========================
Level        Share           Measured                                                     Run
===========  ==============  ===========================================================  ========================
partition    0.5% (3.5 mV)   0.30% on VDD (2.1 mV) and 0.32% on VSS (2.2 mV)              W15, on the layout of B11
top          2.5% (17.5 mV)  2.01% on VDD (14.1 mV) and 2.13% on VSS (14.9 mV)            W15, on the layout of T25
all          3%              -                                                            -
===========  ==============  ===========================================================  ========================

The top's worst point on both rails is the central ``core_clk`` buffer (``core_clk_centre36792``) at (123.1,
215.7) um, in the middle of the spine (run W15, estimates as above).

3 Clock arrivals
================

3.1 Clock pins
--------------

Each clock has its own tree, and all clocks are asynchronous to one another. The clock pins of both levels are
given in the next table.

================  ===========================  ==========================  =====================================
Clock             Top pin                      Partition pin               Tree at the top
================  ===========================  ==========================  =====================================
``core_clk``      west edge, M4                ``core_clk``, inner edge    clock buffer, trunk, root
                                                                           multiplexer, then the tree
``tx_clk``        west edge, M4                ``tx_clk``, inner edge      clock buffer, trunk, root
                                                                           multiplexer, one buffer for each
                                                                           pair of partitions
``cfg_clk``       west edge, M4                none                        clock buffer, root multiplexer, then
                                                                           the tree
``scan_clk``      west edge, M4                ``scan_clk``, inner edge    through the three root multiplexers,
                                                                           and direct to each partition pin
``pN_rx_clk``     die edge beside partition    ``rx_clk``, outer edge      none, straight to the partition pin
                  N, M5
================  ===========================  ==========================  =====================================

Each root multiplexer selects ``scan_clk`` when ``scan_mode`` is 1. The trunks of ``tx_clk``, ``core_clk`` and
``scan_clk`` run to the middle of the spine, with the multiplexer at the far end. Inside the partition,
``rx_clk`` passes a multiplexer fed from the partition's ``scan_clk`` pin.

3.2 Insertion caps and measured arrivals
----------------------------------------

The caps of the specification and the measured arrivals at SS are given in the next table, in the functional
mode unless stated. Figures of the top's layout T25 come from the flat clock report on T25 and B11, with the flow's
extraction. Figures of the partition's layout B11 come from its final stage (the mean over the sinks, and the
longest arrival with the 5% late derate).

=====================================  ===========  ===================================  ============================
Path                                   Cap          Measured                             Run
=====================================  ===========  ===================================  ============================
``core_clk``, chip pin to any sink,    595 ps       539.3 ps (shift mode)                flat clock report on T25
partition and SRAM sinks included
``core_clk`` skew across the           100 ps       90.8 ps                              flat clock report on T25
hierarchy
``core_clk``, top pin to top           595 ps       474.6 to 501.2 ps, up to 512.4 ps    flat clock report on T25
registers                                           in shift mode
``core_clk``, top pin to partition     about 300    235.3 to 241.4 ps                    flat clock report on T25
pins                                   ps
``tx_clk``, top pin to partition pins  about 300    222.7 to 226.6 ps                    flat clock report on T25
                                       ps
``core_clk`` inside the partition      250 ps aim   262.7 ps mean, 293.6 ps longest      B11
``tx_clk`` inside the partition        350 ps       253.1 ps mean, 271.9 ps longest      B11
``rx_clk`` inside the partition        350 ps       264.2 ps mean, 303.0 ps longest      B11
``scan_clk`` through the receive       350 ps       331.2 ps longest                     B11
multiplexer, shift mode
=====================================  ===========  ===================================  ============================

The flat clock report on T25 links the top with the partition of B11, so its worst core insertion of 539.3 ps
counts both trees. At FF the top's trees reach the partition pins at 168.7 to 174.9 ps (core) and 165.7 to 169.4
ps (tx) in the same report, and the means of B11 are 139.1 ps (core), 132.3 ps (tx) and 152.2 ps (rx).

3.3 Balance of the link partners
--------------------------------

The lane budgets are counted from the mean clock arrival at the lane registers inside the partition, so the logic
outside must be balanced to that arrival. The SerDes launches ``pN_rx_lane0`` and ``pN_rx_lane1`` from
``pN_rx_clk``, and its launch edge is balanced to the mean arrival of ``rx_clk`` at the receive lane registers,
264.2 ps after the partition pin at SS (152.2 ps at FF, run B11). ``pN_rx_clk`` has no tree at the top, so this is
also the arrival after the die pin, plus the straight wire to the partition. The neighbouring fabric that takes
``pN_tx_lane0`` and ``pN_tx_lane1`` samples them on ``tx_clk``, and its clock is balanced to the mean arrival at
the transmit lane registers. That arrival is the top's tree to the partition pin (222.7 to 226.6 ps at SS, flat
clock report on T25) plus the partition's mean of 253.1 ps (B11), which is 475.8 to 479.7 ps after the ``tx_clk``
chip pin at SS. At FF it is 298.0 to 301.7 ps (165.7 to 169.4 ps on T25 and 132.3 ps in B11).

3.4 Shift mode
--------------

In shift mode ``scan_clk`` drives every tree. The top delivers it to each partition's ``scan_clk`` pin at the
arrival of the core tree at that partition's ``core_clk`` pin (within 14.6 ps on T25, flat clock report), and
through the ``tx_clk`` root multiplexer about when it reaches the ``core_clk`` pin. On T25 it reaches the
``tx_clk`` pins after the ``core_clk`` pins at both corners, at 272.5 to 276.4 ps against 246.5 to 252.6 ps at SS
and 192.9 to 196.7 ps against 174.9 to 181.1 ps at FF. The partition's transmit-to-core paths keep +118.1 ps of
hold at SS and +47.7 ps at FF in run B11, with its transmit sinks 10 ps ahead of its core sinks at SS, and its
shift-mode hold repair allows for the spread of the top's arrivals at its three clock pins (run B8). The flat
shift-mode hold inside the partitions is +19.1 ps at FF (flat timing on T25 and B11, flow extraction). That margin
holds only while ``scan_clk`` reaches the ``tx_clk`` pin not much earlier than the ``core_clk`` pin. A shorter
``tx_clk`` tree at the top therefore gets the removed delay back on the ``scan_clk`` input of its root multiplexer
(the design review, row R18).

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
     - All links stamp the words of a domain from the domain's common user clock, at any rate. A link whose
       timestamps run ahead of the others loses every collision in its domain and drops words at its receive
       FIFO.
   * - Bursts
     - The eight queues of a domain share its 128 entries, and one queue holds at most ``QUEUE_CAP`` (32)
       words. Four words per output port in turn on all eight links are carried with no drop. A burst that takes
       its queue past 32 words, or its domain past 128, loses the excess at the ingress, counted in
       ``INGRESS_DROPS``.
   * - Random domains
     - Traffic whose domains are drawn at random for each word is carried below full rate (specification, section
       9.1). The excess is dropped at the receive FIFOs and counted in ``RX_DROPS``.

6 Reset sequence
================

The block is brought up in the following order:

1. Assert ``rst_n`` for at least 10 ns. No clock needs to run while it is asserted, because each domain is
   cleared by the two edges of that domain's clock that release its reset synchronizer.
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

A link is retrained by asserting its ``pN_link_rst_n`` while the rest of the relay runs, and then following step 6
for it. While the link is in reset, the egress keeps taking the port's schedule and its partition drops the words
with their credits. Those reads rank below the reads of every live port, so the retrain does not hold back the other
output ports. The register controller may assert ``cfg_rst_n`` at any time. An access under way at that moment may
or may not have been performed, so the controller repeats it after the release. ``SCHED_LEN`` is best changed while
``CTRL.EGRESS_EN`` is 0.

Each reset is asserted asynchronously and released through a synchronizer in every domain it clears. It must stay
low until every side it clears has been seen not alive by the other side of each elastic FIFO or bridge. The
minimum lengths of the specification, section 12.4, are given in the next table.

===================  ===================================  ======================================================
Reset                Minimum length                       Clears
===================  ===================================  ======================================================
``rst_n``            10 ns                                every domain of the relay
``pN_link_rst_n``    10 ns                                the rx_clk and tx_clk logic of port N
``cfg_rst_n``        3 core_clk cycles                    the cfg_clk side of the register bridge
===================  ===================================  ======================================================

A shorter link reset can let the receive FIFO's reader keep an entry that the rewound writer overwrites.

7 Pins
======

All signal pins of both levels lie on the die edge. The partition's pins are given by edge in the next table
(run B11, final LEF). The outer edge faces the die edge, and the inner edge faces the spine. Positions are measured
from the partition's lower-left corner in its drawn orientation, in which the outer edge is the north edge.

======================================================  ==========  =====  ======  ==========================
Pins                                                    Edge        Layer  Count   x (um)
======================================================  ==========  =====  ======  ==========================
``rx_lane0[0:39]``, ``rx_lane1[0:39]``                  outer       M5     80      4.860 to 20.028
``link_rst_n``, ``rx_clk``                              outer       M5     2       26.556, 26.748
``tx_lane1[0:39]``, ``tx_lane0[0:39]``                  outer       M5     80      35.388 to 50.556
``ig_valid``, ``ig_port``, ``ig_domain``, ``ig_word``,  inner       M5     72      3.132 to 16.764
``ig_credit``
``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,   inner       M5     72      20.220 to 33.852
``reg_ack``, ``reg_rdata``
``core_clk``, ``rst_n``, ``scan_clk``, ``scan_mode``,   inner       M5     12      35.004 to 37.116
``scan_en``, ``scan_in``, ``scan_out``, ``tx_clk``
``eg_credit``, ``eg_alive``, ``eg_valid``,              inner       M5     71      37.308 to 50.748
``eg_data``, ``eg_domain``, ``eg_word``
======================================================  ==========  =====  ======  ==========================

The output ``eg_alive`` stands in the egress group on the inner edge, at 37.500 um between ``eg_credit`` and
``eg_valid``. Signal pins stand 0.042 um inside the outline on a 0.192 um pitch. Copies 4 to 7 are mirrored about
the x axis (FS in the top's DEF), so their outer edge faces south.

The top's pins are given by side in the next table. Sides and layers are set by the top's floorplan script,
and the exact positions follow the outline and are given by the top's LEF in the hand-off.

======================================================  ==========  =====  ======  ===================================
Pins                                                    Side        Layer  Count   Place
======================================================  ==========  =====  ======  ===================================
``pN_rx_lane0``, ``pN_rx_lane1``, ``pN_link_rst_n``,    north       M5     648     ports 0 to 3, each on the track of
``pN_rx_clk``, ``pN_tx_lane1``, ``pN_tx_lane0``                                    its partition pin
the same for ports 4 to 7                               south       M5     648     as on the north side
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``,   west        M4     83      southern part of the spine's height
``cfg_ack``, ``cfg_rdata``
``core_clk``, ``tx_clk``, ``cfg_clk``, ``scan_clk``,    west        M4     6       middle of the spine's height
``rst_n``, ``cfg_rst_n``
``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``   west        M4     24      northern part of the spine's height
======================================================  ==========  =====  ======  ===================================

The top's floorplan puts a buffer for each link lane and link reset in the strip between its partition and the
die edge (1,288 buffers in run T25). The receive clocks get no buffer.

8 Port budgets
==============

Every port budget is counted from the mean clock arrival at the registers that the port reaches, with the
clock's uncertainty (setup 30 ps on core_clk and 40 ps on the others, hold 8 ps) and 5% derates on cells and wires.
Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF in sign-off. The budgets of the functional mode
are given in the next table (specification, section 11.3, and the constraints of each mode).

=====================================================  ==========  =========  ========  ===================================
Ports                                                  Clock       Max (ps)   Min (ps)  Left inside the level
=====================================================  ==========  =========  ========  ===================================
``rx_lane0``, ``rx_lane1`` (``pN_rx_lane*``), inputs   rx_clk      576        0         664 ps from pin to register
``tx_lane0``, ``tx_lane1`` (``pN_tx_lane*``), outputs  tx_clk      512        0         728 ps from register to pin
``ig_``, ``eg_``, ``reg_`` (partition), both ways      core_clk    565        0         346 ps between pin and register
``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``   cfg_clk     5000       0         4.96 ns
(top), inputs
``cfg_ack``, ``cfg_rdata`` (top), outputs              cfg_clk     5000       0         4.96 ns
``scan_in``, ``scan_out`` (partition), both ways       its chain   565        0         346 ps between pin and register
                                                       clock                            on core_clk
=====================================================  ==========  =========  ========  ===================================

In the functional mode ``scan_mode``, ``scan_en`` and ``scan_clk`` are held at 0, and so are the top's
``scan_in`` ports. The partition's ``scan_in`` and ``scan_out`` are timed against their chain clock's mean arrival
(chain 0 ``core_clk``, 1 ``tx_clk``, 2 ``rx_clk``) with the budgets of the core side: at the top a chain input
follows the last flop of the previous partition's chain, and the first flop's scan input keeps its timing check
while ``scan_en`` is 0. The partition's functional views therefore carry setup and hold checks on ``scan_in``,
and the top times the scan links between partitions in both modes. The resets have a maximum delay of 940 ps and
no hold check in both modes.

In shift mode ``scan_clk`` (10 ns) drives every tree and the functional clock pins are held at 0. Every flop
shifts, so the functional ports keep their budgets on ``scan_clk``. The budgets of shift mode are given in the
next table.

=====================================================  ==========  =========  ========
Ports                                                  Clock       Max (ps)   Min (ps)
=====================================================  ==========  =========  ========
``scan_en``, ``scan_in``, inputs                       scan_clk    5000       0
``scan_out``, outputs                                  scan_clk    5000       0
receive lanes, inputs                                  scan_clk    576        0
transmit lanes, outputs                                scan_clk    512        0
``ig_``, ``eg_``, ``reg_`` (partition)                 scan_clk    565        0
register port (top)                                    scan_clk    5000       0
=====================================================  ==========  =========  ========

The mode constraints take the mean clock arrival from the sign-off command's SDC helper, which they source. A
timing session without it sets the same budgets against the mean arrivals of section 3.2.

The top's own timing cannot name the lane registers inside a hardened partition, so it counts the lane budgets
from the clock's ideal edge at the port. Counted that way, the final stage of T25 misses setup on the transmit
lanes by 80.4 ps at SS, and hold on the receive lanes by 88.5 ps at SS and 72.9 ps at FF. The flat timing on T25
and B11 (flow extraction) counts the budgets from the mean arrival over the lane registers, as the specification
does, and meets them with at least +351.1 ps of setup on the transmit lanes at SS and +67.3 ps of hold on the
receive lanes at FF in the functional mode (+11.7 ps in shift mode). The lanes are therefore timed flat at the
chip, on the netlists and SPEF files of both levels.

9 Hand-off files
================

``make handoff`` writes the hand-off files of both levels into ``build/handoff/nr_port`` and
``build/handoff/elazig_nr``, with a manifest (``build/handoff/MANIFEST.rst``) that gives each file's size,
sha256, source and layout run, and the commit. A run that no record names is given as unrecorded. The target
fails if a file is missing or empty. The files of each level are given in the next table.

========================================  ==========================================================================
File                                      Content
========================================  ==========================================================================
``LEVEL.gds``                             layout with cells as instances (the top's holds the partition layout, and
                                          its SRAM cells are empty)
``LEVEL.lef``                             abstract with pins, obstructions and supply pins
``LEVEL_SS.lib``, ``_TT``, ``_FF``        timing model of the functional mode, one corner each
``nr_port_SS_shift.lib``, ``_TT_shift``,  the partition's timing model of the shift mode, one corner each
``_FF_shift``
``LEVEL.v``                               routed netlist of the final database
``LEVEL_SS.spef``, ``_TT``, ``_FF``       parasitics of the final database
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   constraints of each mode
========================================  ==========================================================================

Each Liberty view is written in a layout session that loads only its own corner, from the constraints of its mode
without the port drivers. The partition's shift-mode views come from its shift constraints, with ``scan_clk`` given
as one clock for each of the three clock pins that carry it (``scan_clk``, ``core_clk`` and ``tx_clk``; same period
and edges), since the view writer relates every arc of a clock to its first source pin; the receive chain is then
timed from the ``scan_clk`` pin, through the partition's receive clock multiplexer, and the core and transmit sides
from their own pins. The top's sign-off times its shift mode at three corners of its own, ``SS_shift``,
``TT_shift`` and ``FF_shift``, which differ from SS, TT and FF only in reading these views. With several corners loaded, every view would take the slow corner's clock-to-output and
hide hold at the chip. The port drivers are left out because the chip's own cells drive the block. The manifest
check reads each session's log and fails if another corner's Liberty was loaded, if the SDC it read sets a driving
cell, or if the session timed another SPEF than the one handed over.

ASAP7 has one set of RC rules for every corner, so the flow extracts once and the three SPEF files of a level are
the same file under each corner's name. The names let a timing session read one SPEF per corner, as it does where
the rules differ by corner.

The partition files handed over are the ones that the top was laid out and timed with. The check compares each
one's sha256 with the sum that the top's final stages recorded. The first entry of a few clock-to-output tables is
given in the next table, as a check that each corner was written alone. The top's figures count from the clock's
top pin through both trees.

======================  ==============  ==========  ==========  ==========
Pin                     Views of        SS (ps)     TT (ps)     FF (ps)
======================  ==============  ==========  ==========  ==========
``tx_lane0[0]``         B11             442.4       303.2       224.5
``ig_valid``            B11             427.0       292.7       216.2
``p0_tx_lane0[0]``      T25, W15        670.4       487.3       384.7
``cfg_ack``             T25, W15        791.0       538.5       394.9
======================  ==============  ==========  ==========  ==========

10 What the views leave out
===========================

The timing views model the block at its pins, and the following is not in them:

* Paths inside the partition, from register to register and across its clock domains, and paths inside the top.
  Each level closes them in its own sign-off runs.
* Path exceptions given with ``-through`` or ``-to``. The view writer drops them, so a view may be tighter than
  the layout. The partition's exceptions with ``-to`` all lie between its own clock domains.
* The other mode. Each view is of one mode: a top that times shift mode with the functional views leaves the
  partitions' receive-chain scan outputs unclocked, since the functional views time them from ``rx_clk``.
  Shift-mode paths across the boundary are also checked by flat timing on the netlists and SPEF files.
* Antenna values. The abstract LEF carries no antenna areas. ASAP7 has no antenna rules, so nothing is lost on
  this kit, but a process with such rules needs them added before the chip's router repairs antennas.

The SRAMs (``fakeregfile_128x64`` and ``fakeram7_256x32``) have typical models only. The top times them at every
corner with twice the derate (10%) and assumes their power, so every figure that rests on them is an estimate.
These figures are given in the next table.

=============================================  ==================================  ==============================
Figure                                         Value                               Source
=============================================  ==================================  ==============================
domain buffer read to ``eg_`` register         218 ps access, about 480 ps of      specification, section 11.3
                                               911 ps (est.)
SRAM setup and hold                            50 ps each (est.)                   specification, section 11.3
top setup and hold into and out of the SRAMs   met, within the top's register      T25, W15 own checks
                                               paths (flat +41.0 ps setup, +20.4
                                               ps hold at FF) (est.)
SRAM power                                     4 mW per 128x64, 2 mW per 256x32,   specification, section 14
                                               48 mW in all (est.)
top static IR drop                             2.0% on VDD, 2.1% on VSS (est.)     T25, W15
=============================================  ==================================  ==============================
