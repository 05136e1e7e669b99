==============================
Forktail-EDC integration guide
==============================

Forktail-EDC is the read-return and error-detection path of the memory
controller for one 32-bit GDDR7 device. You place twelve copies of the top
level ``forktail``, one per device, each with its own PHY on its south edge,
its own scheduler port on the west edge and its four consumer ports on the
north edge. The copies share nothing, so each needs its own clocks, resets,
supplies and scan ports. This guide gives what you must provide around one
copy and what you receive in the hand-off. The block's behaviour at its ports
is defined in *Forktail-EDC interface*, and its internals in *Forktail-EDC
specification*.

The top is an L of 448 x 123 um with a 112 x 41 um notch at its south-east
corner, which is left for the PHY's shared clock generator. It holds four
hardened copies of the channel partition ``read_channel`` (99.36 x 49.68 um)
and 20 register files.

.. figure:: images/forktail_outline.png

   The routed top of run top-022 without its wiring and grid above M4. The
   partitions (``u_channel0`` to ``u_channel3``), the queue register files
   (``q`` queue ``.`` file) and the scoreboard files (``sb`` channel) are
   outlined. The grey rows are standard cells, black is filler, and the
   darker boxes are the bounds of the crossbar and the grant arbiter. Made by
   ``make top-outline-image``.

Figures in this guide name the layout run that made them: ch-011 for the
partition and top-022 for the top, the layouts of release 1.1 (commit
0d9168a). Release 1.0 (commit 2005e19) had the top of run top-017. The parts
marked *follows the latest run* are generated from the
routed layout, so they change with it.


Status
======

Both levels are signed off: the partition on run ch-011 and the top on run
top-022, each with a whole sign-off run that ends in SIGNOFF PASS. The top's
static drop leaves less than the 0.1% of its share that should stay free for
later changes, which you should allow for.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Target
     - Bound
     - Run top-022
   * - Top static IR drop, with 0.1% of the share kept free
     - 1.4% of the supply
     - 1.42% on ``VSS`` (9.9 mV), at ``u_scoreboard1``


Ports
=====

Every port is listed with its meaning in *Forktail-EDC interface*, Top ports.
The groups and their edges are these.

.. list-table::
   :header-rows: 1
   :widths: 30 10 16 44

   * - Ports
     - Count
     - Edge
     - Clock and budget
   * - ``ch{c}_*`` (PHY, channels 0 to 3)
     - 1,192
     - south, channel 3 on the notch's north edge
     - own recovered clock, falling-edge launch, valid 0.04 to 0.35 ns after
       the falling edge at the block's clock pin
   * - ``sched_*``
     - 253
     - west, upper half
     - ``core_clk``, 0.45 ns in and out
   * - ``cons_*``
     - 1,076
     - north
     - ``core_clk``, 0.5 ns in and out
   * - ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``
     - 5
     - west, middle
     - untimed in ``func``
   * - ``scan_in``, ``scan_out``
     - 56
     - see `Scan`_
     - ``scan_clk``, 4.0 ns in and out in ``shift``

The budgets assume that each input is driven by a ``BUFx4_ASAP7_75t_R`` and
that each output drives 10 fF. In ``shift`` every timed port, the PHY,
scheduler and consumer ports included, is budgeted at 4.0 ns in and out
against ``scan_clk``.

Signals use M1 to M7 inside the top, and its supply pins are its M9 straps.
The abstract (``forktail.lef``) blocks every layer over the die's L outline,
so no chip wire can cross the block, and leaves the 112 x 41 um notch open
(x 336 to 448 um, y 0 to 41 um). Its ``SIZE`` is still the 448 x 123 um
bounding box, because a LEF macro is a rectangle, so your placer must allow
cells in the notch beside the block. Channel 3's PHY pins on the notch's north
edge are reached from the notch.


PHY-edge pin order
==================

Each PHY pin stands straight below the partition pin that it reaches. Within a
channel the order from west to east is lane group A, the EDC lane and lane
group B, each in ascending bit order with its clock and reset pins in the
middle of the group. Channels 0, 1 and 2 stand along the south edge and
channel 3 along the notch's north edge, 0.2 um above it. Every PHY pin is an
M5 pin 0.024 um wide and 0.4 um deep.

The tables below *follow the latest run*. They list every pin on the two
south-facing edges, not only the PHY pins, so a scan pin that moves onto these
edges appears in them too. The routed partition's own PHY edge, whose order
the top follows, is in `Partition pin order`_.

.. include:: pin_order_top.rst


Clocks
======

The top has 14 clock inputs. Each is asynchronous to the others, and each
crossing between them is synchronized inside the block, so you need not keep
any phase between them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 40

   * - Port
     - Frequency
     - Source
     - What you provide
   * - ``core_clk``
     - 1.0 GHz
     - memory-clock PLL
     - a free-running clock in ``func``
   * - ``ch{c}_dqa_clk``, ``ch{c}_dqb_clk``
     - 1.0 GHz
     - PHY, recovered
     - the clock that launches the lane group, at any phase, which may drift
       slowly
   * - ``ch{c}_edc_clk``
     - 500 MHz
     - PHY, recovered
     - the clock that launches the EDC lane, at any phase
   * - ``scan_clk``
     - 100 MHz at most
     - tester
     - held low in ``func``, the shift clock in ``shift``

``test_mode`` selects the clock of every register through a clock mux at each
clock root: one in the top for ``core_clk``, which also feeds each
partition's ``core_clk`` pin, and one for each of the three PHY clocks in each
partition. Each mux is an ``INVx1`` and an ``AO22x1`` (the ``clock_mux``
wrapper). It is not glitch-free, so you change ``test_mode`` only while every
reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` and the twelve PHY clocks run, ``scan_clk`` is held low
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` clocks every register, including the partitions' core
       and PHY domains. ``core_clk`` and the PHY clocks are not used.

``scan_en`` also drives the test enable of every clock gate, so that all
registers shift. The layout is timed in these two modes only.

The clock insertion inside the block is carried by the timing views. For
balancing, the core clock reaches the registers 403 to 460 ps after the
``core_clk`` pin at SS (241 to 288 ps at FF, run top-022). Each PHY clock
reaches its lane registers 190 to 294 ps after its top pin at SS, with at most
45 ps between them (106 to 163 ps at FF), against the specification's 350 ps
and 80 ps (run top-022, ``make checks-flat-timing``, ``phy_clocks.txt``).
From the partition's own pin the figures are at most 234 ps and 45 ps (run
ch-011).


Resets
======

Every reset pin is asynchronous and active low, and each is synchronized in
every domain that reads it. A pulse must last at least three cycles of its own
clock with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Pin
     - Effect
   * - ``core_rst_n``
     - resets all core state and flushes all four channels. The ports that
       offer transfers read 0 from the fifth ``core_clk`` edge after the pin
       falls.
   * - ``ch{c}_dqa_rst_n``, ``ch{c}_dqb_rst_n``, ``ch{c}_edc_rst_n``
     - resets one writer of channel c and flushes that channel only.
       ``sched_req_ready[c]`` falls within 10 core cycles (14 for the EDC
       writer).

To bring a copy up:

1. Start ``core_clk`` and the twelve PHY clocks, with ``scan_clk`` low and
   ``scan_en`` at 0.
2. Assert ``core_rst_n`` and the twelve PHY resets, and set ``test_mode`` to
   0 while they are asserted.
3. Release the PHY resets, no later than ``core_rst_n``.
4. Release ``core_rst_n``. Each ``sched_req_ready[c]`` rises when the flush
   after the reset ends (*Forktail-EDC interface*, Reset).

A request offered before ready rises waits and is then accepted as usual. The
scheduler and the consumers must be reset with the core, because nothing is
owed for requests accepted before a core reset. The exact rules are in
*Forktail-EDC interface*, Reset.


Scan
====

The block has 28 scan chains. Chains 6c to 6c+5 run through channel c's
partition (its chains 0 to 5: the ``dqa``, ``dqb`` and ``edc`` domains, then
three core chains), and chains 24 to 27 through the top's own registers. No
chain mixes clock trees or ends on a synchronizer's first stage.

To shift, assert every reset, set ``test_mode`` to 1, then set ``scan_en`` to
1 and clock ``scan_clk`` at up to 100 MHz. Every scan flop shifts out its
inverted output, so a bit leaves a chain inverted when the chain holds an odd
number of flops and inverters. The tables give each chain's polarity. Run
top-022 shifts a pattern through all 36,771 flops (``make checks-scan-top``).

The chain lengths and pin places below *follow the latest run*. Each chain's
ports stand on the edge nearest its partition or flops: channels 0 and 1's on
the south edge east of their partition, channel 2's on the notch's west edge,
channel 3's on the east edge above the notch, chain 24's on the west edge and
chains 25 to 27's on the north edge (see *Forktail-EDC specification*,
Floorplan, Top).

.. include:: pin_order_top_scan.rst

Each chain of a partition holds the flops of the partition's table.

.. include:: pin_order_channel_scan.rst


Power
=====

The supply is 0.7 V (typical), on the nets ``VDD`` and ``VSS``. The
specification allows 2% of static IR drop per rail for the block, split 0.5%
to the partition and 1.5% to the top. The drops add, because the top carries
the current of the partitions and the register files to them.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - Level
     - Feed assumed by the IR analysis
     - Share
     - Measured
   * - Partition
     - its supply pins, the M5 straps, fed over their whole length
     - 0.5% (3.5 mV)
     - 0.24% on each rail (run ch-011)
   * - Top
     - feed points on the M9 straps, listed below
     - 1.5% (10.5 mV)
     - 1.37% on ``VDD`` and 1.42% on ``VSS`` (9.9 mV, at the scoreboard
       file ``u_scoreboard1``, run top-022)

At the top the partitions' M5 straps are joined from the top's M6 straps
every 8.64 um. The drop along an M5 strap between two of these joins is in
neither analysis, and at this pitch it is below 0.1% (*Forktail-EDC
specification*, Power).

The top's analysis feeds each rail at 63 points on M9, standing for the vias
from your grid. You must feed the block at these points or more densely.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 6.08 to 446.08, every 20 um
     - 21.4, 61.4 and 101.4, and only 61.4 and 101.4 above the notch
       (x 346.08 and up)
   * - ``VSS``
     - 3.08 to 443.08, every 20 um
     - as for ``VDD`` (x 343.08 and up above the notch)

A copy draws 148.1 mW with the activity of the bench's full-rate workload
(sign-off of run top-022), which
includes 7.4 mW for each partition (run ch-011) and 84 mW for the register
files, so twelve copies draw about 1.8 W.


Register files
==============

The 20 register files (16 ``fakeregfile_64x64`` in the consumer queues, 4
``fakeregfile_128x64`` in the scoreboards) have a Liberty view at the typical
corner only. Every timing figure that involves them, at any corner, is an
estimate, and the constraints derate their cell delays by 10% either way to
allow for it. The top's own Liberty views carry the same estimate wherever a
path passes a register file.

The files need 50 ps of hold on their inputs, so their clock pins are clocked
ahead of the registers that drive them. Their read data comes 218 ps after
their clock at every corner, so the lead is bounded at SS too: at least 50 ps
at FF and at most 90 ps at SS (*Forktail-EDC specification*, Register
files). In run top-022 the lead is 73.7 ps at SS and 53.7 ps at FF.


What the block relies on
========================

The block is correct only while its neighbours keep to the contracts in
*Forktail-EDC interface*. The table gives what happens when a rule is broken.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Rule (*Forktail-EDC interface*, section)
     - When it is broken
   * - The PHY launches within 0.04 to 0.35 ns of each falling edge (PHY
       contract)
     - the input registers are timed only within this window, so words can
       be captured wrongly
   * - The halves of a sector reach the pins within 2 ns, and its CRC within
       4 ns of the later half (PHY contract)
     - a half or CRC that comes too late trips the half or CRC watchdog or
       misses the CRC deadline. The channel flushes and sets the
       lost-alignment or missing-CRC flag in ``CH_STATUS``, and its
       outstanding reads end poisoned or returned for reissue (Where requests
       meet, A flush against grants in flight).
   * - One sector per accepted read, in request order, and nothing else (PHY
       contract)
     - a sector that completes while the channel has no read outstanding
       sets ``ERROR[4+c]`` and flushes the channel. At any other time it is
       taken for the oldest read's sector, and each later read gets the
       sector of the read before it, with a matching CRC, until a sector
       completes while the channel has no read outstanding.
   * - The scheduler issues a device read only after its request is accepted
       (Scheduler contract)
     - as for a stray sector above
   * - The last word of a read reaches the pins less than ``FLUSH_QUIET``
       cycles after acceptance (Scheduler contract)
     - words can arrive after a flush has ended and are then taken as new
       sector halves, as for a stray sector above
   * - Sectors for one queue from different channels reach the pins at least
       5 core cycles apart (Scheduler contract)
     - two channels ask for one queue in the same cycle, and the loser misses
       a read slot that it cannot win back at full rate. Its buffer can
       overflow, which flushes the channel without losing a read.
   * - The scheduler accepts responses whatever ``sched_req_ready`` shows
       (Scheduler contract)
     - while ``sched_rsp_ready`` stays 0, two responses wait, then the
       reissue lists fill and grants stop, and buffers can overflow and flush.
       No read is lost (Where requests meet, A reissue and a configuration
       read at the response port). A scheduler that waits for
       ``sched_req_ready`` before it takes a response can stop a flush for
       good, because the flush holds ready at 0 while its walk waits for room
       in the reissue list.
   * - A consumer pops in order and never holds ``cons_ready`` low to wait
       for a later sector (Consumer contract)
     - pops follow position order, so the wait never ends. Once 64 positions
       are held the queue takes no reservation, and every lane whose next
       read goes to that queue stops.
   * - Reset pulses last at least three cycles of their clock, and
       ``test_mode`` changes only while every reset is asserted (PHY
       contract, and *Forktail-EDC specification*, Resets)
     - a shorter pulse may not be seen, and a mux switched while its clocks
       run can glitch the clock of every register behind it

The 5-cycle spacing is the rule in force for runs ch-011 and top-022, and the
testbench keeps to it. A directed run of the case that it excludes
(``make queue-meet``) shows a channel overflowing without it (*Forktail-EDC
design review*, DR-30). Take its value from the interface document's
Scheduler contract, which is the authority.
Nothing outside these rules, including a first word sooner than 16 core cycles
after acceptance, is verified.


Hand-off views
==============

``make handoff`` writes the views of both levels into
``build/handoff/read_channel`` and ``build/handoff/forktail``. The top's GDS,
LEF and Liberty views stand for the whole block. Its netlist and SPEF hold the
partitions as instances of ``read_channel``, so you need the partition's
netlist and SPEF as well to simulate the block or to time it flat.

.. list-table::
   :header-rows: 1
   :widths: 12 26 26 36

   * - View
     - Partition
     - Top
     - Made by
   * - GDS
     - ``read_channel.gds``
     - ``forktail.gds``
     - the final stage of the layout flow, the top's merged with the
       partition's
   * - LEF
     - ``read_channel.lef``
     - ``forktail.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
       (``make channel-views``, and ``make handoff`` for the top, whose
       obstructions ``scripts/lef_outline.py`` then cuts to the die outline)
   * - Liberty
     - ``read_channel_slow.lib``, ``_typical``, ``_fast``
     - ``forktail_slow.lib``, ``_typical``, ``_fast``
     - ``write_timing_model`` on the final database and its SPEF, one corner
       a session, from the functional SDC without its ``set_driving_cell``
       lines (``flow/read_channel/views.tcl`` and ``flow/forktail/views.tcl``)
   * - DEF
     - ``read_channel.def``
     - ``forktail.def``
     - the final stage's routed DEF, with placement, wiring and pins
   * - Netlist
     - ``read_channel.v``
     - ``forktail.v``
     - the final stage, without fill, tap and decap cells and without supply
       pins
   * - SPEF
     - ``read_channel.spef``
     - ``forktail.spef``
     - the final stage's extraction, each level's own nets
   * - SDC
     - ``read_channel.func.sdc``, ``.shift.sdc``
     - ``forktail.func.sdc``, ``.shift.sdc``
     - the committed constraints, with each port budget's reference pin
       written out (``scripts/handoff_sdc.tcl``)
   * - Database
     - ``read_channel.odb``
     - ``forktail.odb``
     - the final stage's database

Note these limits of the views:

* Each view is written in a session of its own corner, because with several
  corners loaded the fast view takes the slow clock-to-output. The SDC leaves
  out the driving cells, because the model would otherwise count the clock
  port's driver into every arc.
* The Liberty views model the functional mode only. Time ``shift`` flat, from
  the netlists, the SPEF and ``forktail.shift.sdc``.
* The model leaves out path exceptions with ``-through`` or ``-to``, so it can
  be tighter than the block.
* The SDC files leave the clocks ideal. Give ``set_propagated_clock
  [all_clocks]`` after reading them, as for any routed layout.
* The database is the router's own, with a schema revision (0.139) newer than
  OpenROAD 26Q2 reads (0.129).

In the release run of 1.1 the rules wrote the partition's views in 242 s and
the top's in 187 s, most of it in resolving the SDCs, and ``make
handoff-check`` took 625 s.

The project counts each port budget from the register clock pin nearest the
mean clock arrival, which ``at_mean_arrival`` of the sign-off installation
picks once the tree is built. The hand-off SDCs carry that pick as plain
text (``-clock core_clk -reference_pin [get_pins {...}]``), taken on the
routed netlist and SPEF with SS and FF loaded together, so any SDC reader
takes them as they are. Each pin belongs to the layout that the views come
from, so an SDC from another build does not fit these views.
``make handoff-check`` reads the hand-off views of each level back in
OpenSTA and passes only when every name matches, every loaded net is
annotated, and the worst setup and hold slack under the hand-off SDC are
within 1 ps of the project's SDC in both modes at SS and FF.


Partition pin order
===================

The partition's PHY pins, from its own routed layout, *follow the latest
run*. The top places each of its PHY pins straight below the matching
partition pin, so the partition's order is the top's order within a channel.

.. include:: pin_order_channel.rst
