Integration notes
=================

These notes are for you if you place ``trigger_summary`` in the trigger
summary ASIC. The block is flat, with no level below it, so its timing views
are those of one level and no flat timing across a hierarchy applies. Figures
named r18 come from release 3.1's release run, r17 from release 3.0's, r16 from its first full pass, r13 from release 2.0's
release run, r11 from release 1.1's and r09 from release 1.0's, and r14 from
the derivative's closing run, all recorded with the project's runs. The sections after those on the releases
give release 2.0 where they name no other.

Release 3.1
-----------

Release 3.1 is release 3.0 with its metal fill mended. The fill of release
3.0 breaks the kit's fill width and space rules (MnFil.a1, 1.00 um, and
MnFil.b, 0.42 um) on Metal1 to Metal5 of both levels. Those rules belong to
the kit's extra deck, which the sign-off's DRC leaves out at a release of
this size. In 3.1 each level's GDS differs from 3.0's only in the Metal1 to
Metal5 fill layers (datatype 22), and the kit's extra deck finds no marker
on its fill layers (r18). Replace the 3.0 GDS of your level with 3.1's, and
run the kit's fill rules in your chip's DRC.

======================= ==================================================================== ===============
Level                   3.1 GDS sha256 (r18)                                                 Size (bytes)
======================= ==================================================================== ===============
trigger_summary         ``6ba566ead87a84a6d2a633f301d6cccd0bae5424007af50c36f058f1e9592522`` 126,916,646
trigger_summary_compact ``16c36d3aadc42f842256722aa64829a20ae437570942a4dd29b89f377803bf51`` 114,692,924
======================= ==================================================================== ===============

The routing, the cells and every figure in the Release 3.0 section are
unchanged. The other views of r18 were rebuilt by ``make handoff``, which
found the LEF and the pin table equal to release 2.1's and the same number of
changed Liberty arcs as in r17; take them with the 3.1 GDS.

Release 3.0
-----------

Release 3.0 adds a built-in test of the twelve SRAMs, which you start and
read over the register ring (SRAM test, below). With ``test_run`` at 0 the
block behaves as release 2.0 in every cycle at every port but ``ring_dout``,
which now brings the test's status out first after each update. No port, pin,
outline or supply tap changed on either level, so the LEF and the pin table
of each level equal release 2.1's. The layout inside each outline is new.

What changes for you:

* the ring software: the image is 381 bits, release 2.0's fields move up by
  140 bits, and ``test_run`` must stay 0 during data taking (Ring software,
  below);
* every view but the LEF, the pin table and the SDC: redo chip-level timing,
  LVS, DRC and the density check with the 3.0 views;
* production test: run the SRAM test on both chips together, outside data
  taking, as the SRAM test section describes.

================================ ==================== ====================
Figure (run r17)                 trigger_summary      compact
================================ ==================== ====================
power at the peak workload       82.60 mW             83.48 mW
power over a whole SRAM test     33.36 mW             not run
static drop VDD, VSS at peak     11.78, 12.60 mV      12.77, 13.24 mV
same at 1.25 times peak          14.73, 15.75 mV      15.97, 16.55 mV
setup slack, slow corner         +0.508 ns            +0.700 ns
hold slack, fast corner          +0.043 ns            +0.062 ns
clk arrival (sign-off, slow)     2.150 ns             1.947 ns
================================ ==================== ====================

``make handoff`` compares each level's views with release 2.1's of the same
level, kept in ``releases/2.1``, and fails if the LEF or the pin table
differ. For ``trigger_summary`` in r17 the LEF and the pin table were
identical, and the Liberty models changed in 744 arcs at each mode and
corner, with 309 pins of other attributes (368 to 370 on the compact level), because the clock tree,
the port buffers and the wiring behind every port are new.
The compact layout's LEF and pin table were identical to release 2.1's too,
and its Liberty models changed in 744 arcs, with 356 to 359 pins of other
attributes. Use each level's own 3.0 views.

Compact derivative
------------------

``trigger_summary_compact`` is a second layout of release 2.0's netlist, for
a chip that budgets this block at 4.30 mm2. Its function, ports, port order,
sides and layers, constraints and modes are those of ``trigger_summary``, so
the same SDC and the same connections serve; its outline, pin positions,
taps and every layer of its layout are its own. Its views are built with
``make handoff-level LEVEL=trigger_summary_compact`` into
``build/trigger_summary_compact/handoff/`` and compared with those of
``trigger_summary``. The figures below come from run r14, whose GDS the
release run r15 rebuilt byte for byte on a clean clone.

================================ ==================== ====================
Figure                           2.0 (r13)            compact (r14)
================================ ==================== ====================
die                              2973.12 x 1878.66 um 2604.48 x 1648.08 um
die area                         5,585,482 um2        4,292,391 um2
power at the peak workload       82.78 mW             82.03 mW
VDD and VSS current              69.0 mA              68.3 mA
current of one tap               10.7 to 12.5 mA      9.7 to 13.2 mA
static drop VDD, VSS at peak     12.05, 12.62 mV      12.76, 13.24 mV
same at 1.25 times peak          15.06, 15.77 mV      15.95, 16.56 mV
setup slack, slow corner         +0.364 ns            +0.668 ns
hold slack, fast corner          +0.067 ns            +0.103 ns
clk insertion delay, slow        2.393 ns             2.071 ns
================================ ==================== ====================

The 329 north ports sit on Metal2 at the north die edge (y = 1647.72 um) from
x = 24.00 to 2580.48 um, at about 7.8 um pitch, in the order of
``pinorder/north.txt``. The 44 west ports sit on Metal3 at 12 um pitch from
y = 1613.22 down to 1097.46 um. Each rail has six TopMetal2 taps on the core
ring, three at each side edge:

======= ====================== ====================== ===========
Rail    east taps (x, y um)    west taps (x, y um)    current mA
======= ====================== ====================== ===========
VDD     2588.82; 287.28,       15.66; 287.28,         11.82, 12.28, 13.18;
        816.48, 1345.68        816.48, 1345.68        9.69, 10.07, 11.30
VSS     2595.82; 325.08,       8.66; 325.08,          11.93, 12.07, 12.74;
        854.28, 1383.48        854.28, 1383.48        9.98, 10.25, 11.23
======= ====================== ====================== ===========

Against 2.0's views, every pin of the LEF moved with the outline, except the
west VSS tap at y = 325.08 um, and the pin table differs in every port's
position. The Liberty models differ in 744 arcs at each mode and corner by
more than 0.1 ps and in the capacitance of 371 or 372 pins, since the clock
tree, the port buffers and the wiring behind every port are new. Use the
derivative's own LEF, pin table, Liberty, netlists, SPEF and GDS, and the
SDC of ``trigger_summary``.

Release 2.0
-----------

Release 2.0 is a low-power respin of release 1.1. It has release 1.1's
function in every cycle at every port, the same LEF and pin table, and the
same twelve supply taps, so you can drop it in where 1.1 stood. The layout
inside the outline is new: every mask layer changes.

================================ ==================== ====================
Figure                           Release 1.1 (r11)    Release 2.0 (r13)
================================ ==================== ====================
power at the peak workload       103.30 mW            82.78 mW
VDD and VSS current              86.1 mA              69.0 mA
current of one tap               13.4 to 15.1 mA      10.7 to 12.5 mA
static drop VDD, VSS at peak     15.26, 16.07 mV      12.05, 12.62 mV
same at 1.25 times peak          19.08, 20.09 mV      15.06, 15.77 mV
setup slack, slow corner         +0.349 ns            +0.364 ns
hold slack, fast corner          +0.073 ns            +0.067 ns
clk insertion delay, slow        1.724 ns             2.393 ns
================================ ==================== ====================

``make handoff`` compares the 2.0 views with release 1.1's, which are kept in
``releases/1.1/``, and writes the changes to ``build/handoff/changes.txt``.
The LEF and the pin table must be identical, and the hand-off fails
otherwise. In run r13:

================================ ==================================================
View                             Change from release 1.1 (run r13)
================================ ==================================================
LEF, pin table                   identical
Liberty, each mode and corner    744 arcs moved by more than 0.1 ps, 318 or
                                 319 pins with another capacitance
GDS, netlists, SPEF, spare list, new layout
scan chains
================================ ==================================================

The Liberty arcs moved because the clock tree is deeper: the mean insertion
delay of ``clk`` at the port registers rose from 1.724 to 2.393 ns at the
slow corner, with clock gates inferred by synthesis and added in the RTL, so
the output arcs are later and the input setup and hold arcs shift by as much.
The input pins' capacitances moved with the new wiring behind them; that of
``clk`` fell from 28.4 to 11.2 fF at the slow corner. Redo chip-level timing
with the 2.0 models and parasitics. The port budgets
of the specification still hold, since they count from the mean clock
arrival.

To take 2.0 into the chip, replace every view but the LEF, the pin order and
the SDC, and redo chip-level timing, LVS, DRC and the density check. The
supply current is lower, so the chip's grid to the taps has more margin than
for 1.1.

Release 1.1
-----------

Release 1.1 differs from release 1.0 in one bit of the readout. Header word 0
bit 20 carries ``count_leader`` of the core's configuration, 1 on the leader
chip and 0 on the follower, where release 1.0 sends 0 (:doc:`interface`,
header word 0). No port, pin, clock, timing budget or ring bit changed. The
change was made in metal only, on spare gates of the release 1.0 database, so
every layer below Metal1 and every cell placement is that of release 1.0, and
the 1.0 base-layer masks serve 1.1.

======= ==================================================================== ============
Release GDS sha256                                                           Size (bytes)
======= ==================================================================== ============
1.0     ``30bea6fe3acbd01ec88116103b1b7b4ff02e90a069482a166d127787df514a45`` 125,159,542
1.1     ``f040cc1c715c5b663c24c4c0f4430c382054e1c598b5496c884d023fa11f1627`` 125,192,534
======= ==================================================================== ============

Release 1.1's LEF, pin table and Liberty models are kept in
``releases/1.1/``, and ``make release-rebuild`` rebuilds both GDS files above
from commit ca96839 and compares them with these checksums. Release 1.1's
hand-off, in run r11, gave these changes from release 1.0:

================================ ==================================================
View                             Change from release 1.0 (run r11)
================================ ==================================================
GDS                              Metal1 to Metal5, their fill, and Via1 to Via4
LEF, pin table, scan chains, SDC identical
netlist, physical netlist        7 instances rewired, 5 nets added
Liberty, each mode and corner    200 to 208 arcs moved by more than 0.1 ps
SPEF, each corner                9 nets with other wires, about 1,600 with other
                                 coupling capacitance alone, 5 nets added
spare list                       5 spares taken into use
IR drop report                   power 103.299 to 103.303 mW, VSS drop +0.001 mV
density report                   highest windows up by up to 1.2 points, worst
                                 steps unchanged
================================ ==================================================

The Liberty arcs moved because the new leader wire adds coupling capacitance
to clock nets it passes (up to 5.8 fF), which shifts the input hold and
output arcs by a few picoseconds; the largest was 5.3 ps, on ``l1_accept``'s
hold at the slow corner.

To take 1.1 into the chip, replace the GDS, both netlists, the SPEF files and
the Liberty models with the 1.1 views, and keep the LEF, pin order, SDC and
scan description. Then redo chip-level timing with the new models and
parasitics, LVS and DRC of the chip with the new GDS (the change touches
Metal1 to Metal5 and Via1 to Via4 only, inside (1022, 1047) to (2018, 1428)
um of the block), and the chip's density check. The DAQ must read bit 20 of
header word 0 to tell the two chips apart. The five spare gates that the
change took are marked ``used`` in the 1.1 spare list, and the farthest row
site from a free spare gate is still 131.5 um.

Views
-----

``make handoff`` builds the views below from a clean checkout, after the whole
flow, and writes them to ``build/handoff/``. Each comes from the final routed
database of the same run. Run it as ``make -j2 handoff``. The timing sessions
take the corners of each mode in turn, so no more than two of them run side
by side, each on three threads (``HANDOFF_THREADS``).

=================== ==================================== ==========================================
View                File                                 Contents
=================== ==================================== ==========================================
layout              ``trigger_summary.gds``              the filled layout, identical to the flow's
                                                         final GDS
abstract            ``trigger_summary.lef``              the supply taps as 12 TopMetal2 pins
                                                         ``VDD_tap0`` to ``VDD_tap5`` and
                                                         ``VSS_tap0`` to ``VSS_tap5``
functional netlist  ``trigger_summary.v``                every cell without supply pins, each
                                                         port's net under the port's name
physical netlist    ``trigger_summary_physical.v``       the same cells and nets with every cell's
                                                         supply pins, for the chip's LVS
timing models       ``trigger_summary_MODE_CORNER.lib``  one for each mode (``func``, ``shift``)
                                                         and corner (``slow_1p08V_125C``,
                                                         ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
parasitics          ``trigger_summary_CORNER.spef``      the routed wires of one corner
pin table           ``trigger_summary_pins.txt``         every port with its direction, use, side,
                                                         layer, centre and width
spare list          ``trigger_summary_spares.txt``       every spare group and its cells as placed
scan chains         ``trigger_summary_scan.txt``         the test control values and every chain
constraints         ``func.sdc`` and ``shift.sdc``       copies of ``constraints/``
pin order           ``pinorder/north.txt``               the north pins from west to east
=================== ==================================== ==========================================

The physical netlist contains every instance of the final DEF, the fill,
decap, tie, spare and antenna cells included (the cell library has no tap
cell). Every cell's supply pins are on the nets ``VDD`` and ``VSS``, the
SRAMs' ``VDD!`` and ``VDDARRAY!`` on ``VDD`` and their ``VSS!`` on ``VSS``.
The supply ports are the abstract's tap pins, each joined to its net by an
assign.

Each timing model is written in a session of its own, from its mode's
constraints without the port driving cell, on that corner's SPEF. The shift
models matter at the chip because ``scan_mode`` passes both resets straight
to the flops in that mode, so a reset's setup there is much later than in
the functional model. The models drop the exceptions between the two clocks,
so they are tighter than the block on the ring crossing. Each SPEF is
extracted with the platform's rules at 1.12 times their capacitance for slow,
1.0 for typical and 0.88 for fast, as the sign-off timing scales them. The
rules scale capacitance only, not resistance.

The pin table lists the north edge from west to east, then the west and east
edges from north to south. Positions are the centre of each pin shape in um,
and the width is its extent along the edge. The spare list gives each group's
box and, for each cell, its master, origin, orientation and whether all its
inputs but the clock still reach a tie cell (``tied``) or not (``used``).
Each group's clock gate is listed as ``used``: its enable is the group's
first flop, which its tied reset holds at 0, so the gate keeps both flops'
clock shut until a change moves their clock pins to a clock net.

The scan chains file gives ``scan_mode`` and ``scan_en`` for shift (both 1)
and capture (``scan_mode`` 1, ``scan_en`` 0), then one line for each chain
with its ``scan_in`` and ``scan_out`` ports, clock, active edge and length,
followed by its flops from ``scan_in`` to ``scan_out``. Flop names are those
of the netlist, without the Verilog escape.

``make handoff-check`` holds each view to the layout or to its source:

* The abstract's size equals the die, and every port is in the Liberty, both
  netlists and the SPEF.
* Every net with two or more pins is in the SPEF, and the slow SPEF holds
  more capacitance than the typical one, which holds more than the fast one.
* Every instance of the final DEF is in the physical netlist on its master,
  with each supply pin on its DEF supply net and the signal connections of
  the functional netlist.
* Each shift model gives both resets a later setup than the functional model
  of its corner.
* The pin table matches the DEF's pins shape by shape, and its north pins
  follow ``pinorder/north.txt``.
* The spare list matches the DEF's spare groups, cells, places and tie
  connections, and each group holds the cells that the grid settings name.
* In the scan chains, each flop's scan input is driven by the flop before it
  in the final DEF, through buffers and an even number of inverters. Every
  flop is on its chain's clock and on ``scan_en``, every scan flop but the
  spares is on one chain, and the chains equal the list that the scan
  stitching wrote. The test control values agree with
  ``constraints/shift.sdc``.
* The GDS and SDC copies equal their sources, and the folder holds no other
  file.

``make handoff-check-fail`` breaks one view at a time in a copy of the folder
under ``build/handoff/work/bad_inputs/`` and shows that the check then fails
with the failure that the break should cause.

Supply and power
----------------

The block has one supply, VDD at 1.2 V, and its ground VSS. At the peak
workload (the bench's workload run of 300 back-to-back central-collision
frames with every fourth event read out, averaged from the first frame to the
last trigger) the block draws the power below at the typical corner, from
activity on the final netlist and extracted parasitics. Accepting more events
gives less power, because the slots then fill and later frames are not
written (run r08).

====== ======== ============ =====================
Rail   Voltage  Power (r13)  Current (r13)
====== ======== ============ =====================
VDD    1.2 V    82.78 mW     69.0 mA into the taps
VSS    0 V                   69.0 mA out of the taps
====== ======== ============ =====================

================================ ==========
Part (r13)                       mW
================================ ==========
clock network                    11.93
sequential cells                 22.09
combinational cells              12.82
SRAM macros                      35.94
total                            82.78
of which leakage                 0.07
================================ ==========

Taps
~~~~

Supply enters only at six TopMetal2 taps a rail on the core ring, three on the
east edge and three on the west, where a TopMetal2 strap meets the ring side.
Each tap is a 5 x 2.2 um pin of the abstract. Connect your straps there only.
The currents below are those of the r13 IR solution at the workload's power.

=========== ====== ========= ========= ============
Tap         Edge   x (um)    y (um)    r13 (mA)
=========== ====== ========= ========= ============
VDD_tap0    east   2957.46   362.88    12.5
VDD_tap1    east   2957.46   967.68    10.9
VDD_tap2    east   2957.46   1572.48   10.9
VDD_tap3    west   15.66     362.88    12.3
VDD_tap4    west   15.66     967.68    11.5
VDD_tap5    west   15.66     1572.48   10.7
VSS_tap0    east   2964.46   325.08    12.0
VSS_tap1    east   2964.46   929.88    10.9
VSS_tap2    east   2964.46   1534.68   11.3
VSS_tap3    west   8.66      325.08    12.0
VSS_tap4    west   8.66      929.88    11.6
VSS_tap5    west   8.66      1534.68   10.9
=========== ====== ========= ========= ============

Static IR drop
~~~~~~~~~~~~~~

The block's target is a static drop of at most 24 mV (2% of 1.2 V) on each
rail at 1.25 times peak power, with an ideal supply at the twelve taps. Static
drop is linear in current, so the same bar is 19.2 mV (1.6%) at peak power,
and sign-off holds each rail to 1.6% at the workload's power. In release 3.0
the worst drop of both rails lies in the logic band near the north edge, in
the middle of the die (x about 1,330 to 1,380 um), far from the east and west
taps.

====== ================== ============= ======= =====================================
Rail   At peak (r17)      At 1.25 times Target  Worst cell pin (x, y in um)
====== ================== ============= ======= =====================================
VDD    11.78 mV (0.98%)   14.73 mV      24 mV   (1381.6, 1659.8)
VSS    12.60 mV (1.05%)   15.75 mV      24 mV   (1325.5, 1662.9)
====== ================== ============= ======= =====================================

Any drop in your grid between the pads and the taps adds to these figures.
At 1.25 times peak power the block leaves 9.3 mV of the 24 mV on VDD and
8.3 mV on VSS. Release 2.0 (r13) had 12.05 and 12.62 mV at peak. The compact
layout has 12.77 and 13.24 mV (r17).

.. figure:: images/ir_drop.png
   :width: 100%

   Static drop of r17 at the workload's power, drawn by ``make
   handoff-reports`` from the sign-off run's IR results. VDD is on the left
   and the rise of VSS on the right. Each point shows the worst cell pin
   within 7.56 um, on a scale from 0 (dark blue) to 13 mV (red) with a tick
   each millivolt. White squares mark the taps, and grey areas hold no cell
   pin (the SRAMs and the die margin).

Clocks and resets
-----------------

============ =================================== ============= ======================
Clock        Functional mode                     Scan shift    Port register arrival
============ =================================== ============= ======================
``clk``      120.24 MHz (timed at 8.316 ns)      up to 25 MHz  2.393 ns
``ring_clk`` up to 20 MHz (timed at 50 ns)       up to 25 MHz  1.730 ns
============ =================================== ============= ======================

``clk`` runs at three times the bunch-crossing clock. The two clocks are
asynchronous, and ``ring_clk`` may have any phase. The block was timed with
0.25 ns of setup and 0.05 ns of hold uncertainty on each clock, so the jitter
of your clocks at the pins must fit in those. The last column is the mean
insertion delay to the port registers at the slow corner (r13), from which
the port budgets count.

Each domain has its own active-low reset, ``rst_n`` for the core and
``ring_rst_n`` for the ring side of ``config_ring``. You can assert either at
any time. Each is released inside the block through a two-flop reset
synchronizer, so its clock must run for the release to take effect. Take edge
0 as the first rising clock edge at which the reset input is high: the domain
ignores its inputs at edges 0 and 1 and accepts them from edge 2 on.

Bring the block up in this order:

#. Hold ``rst_n`` and ``ring_rst_n`` low and ``scan_mode`` and ``scan_en``
   low, and start both clocks.
#. Release both resets, in either order.
#. Write the register ring as the next section shows.
#. Start the tower stream at least 1 us after the update. Events that start
   earlier take the reset values, with the trigger bits disabled.

A core reset alone drops every event in flight, ends any readout and returns
the counts to 0. The core then asks the ring side for its holding register,
which is sent again within about a microsecond, so you need not write the
ring again. A ring reset alone clears the shift register and loads the reset
values into the capture and holding registers, while the core keeps its
configuration. Write the ring again after a ring reset before any later core
reset, because that core reset reloads the core from the holding register.

Register ring
-------------

The configuration is one image of 381 bits, written over ``ring_din`` on
``ring_clk``. Its fields are in the Register ring map of
:doc:`Interface <interface>`. Write it as follows:

#. Hold ``ring_update`` low and shift the 381 bits in on ``ring_din``, bit 0
   of the map first, one bit at each rising edge of ``ring_clk``.
#. Hold ``ring_update`` high for exactly one ``ring_clk`` cycle. The control
   bits (380:111) hold at that edge and the capture register takes them, and
   the status bits (110:0) load the memory test's status.
#. Wait about 1 us. The image moves to the holding register as soon as no
   transfer is open and is copied into the core through a two-flop
   synchronizer. The core keeps the copy only if the ring side stays out of
   reset for three ``clk`` cycles after it.
#. The new configuration applies to every event whose ``tow_sof`` comes after
   the copy. An event that has started keeps the configuration it started
   with. The memory test's control fields act at the copy.

At 20 MHz one image takes 382 cycles, about 19.1 us. An update while a
transfer is open waits in the capture register, and a second one in that time
replaces it, so you never need to poll. ``ring_dout`` shows bit 0 of the shift
register. While you shift the next image in, the status of the last update
comes out first (bits 110:0), followed by the control bits of the image
before. Shift the same image twice to read the control bits back.

Ring software
~~~~~~~~~~~~~

Release 3.0 changes the ring software in three places. The image is 381 bits
in place of 241, and release 2.0's fields sit 140 bits higher, in bits
380:140. Bits 110:0 of what comes out of ``ring_dout`` after an update are the
memory test's status, not the previous image. Every image that you write
during data taking must keep ``test_run`` (bit 111) at 0, because a 1 holds
the datapath and drops every event in flight. The ring's reset values leave
``test_run`` at 0 and ``test_select`` at all ones.

After a ring reset the capture and holding registers hold safe values: the
trigger enable at 0, the chip a count follower, busy level 2, partner wait
70, all four thresholds at their maximum (16383 for gamma, 262143 for jet)
and every partner jet patch enabled in the mask. The block then runs and
reads out, but raises no trigger bit. Of the two chips of a pair, set
``count_leader`` on exactly one, and set the partner wait for your link delay
and the skew between the chips, by the rule in the Event counts and pairing
section of :doc:`Trigger summary processor <specification>`.

Ports
-----

The block assumes the following of the chip at its ports. Its sign-off
timing and the port budgets of :doc:`Interface <interface>` (Port timing in
func) rest on them.

===================== ===========================================================
Item                  Assumption
===================== ===========================================================
drivers               ``sg13g2_buf_4`` or stronger on every input
loads                 at most 10 fF on every output
functional budgets    input and output delays of Port timing in func, counted
                      from the mean clock arrival at the port registers, with
                      minimum delays of 0 ns
shift budgets         10 ns each way on every port but the clocks
scan and test inputs  ``scan_mode`` and ``scan_en`` held low in operation
resets                asynchronous, released while the clock runs
===================== ===========================================================

Every input goes to a flop at the port and every output comes from one, except
``ro_ready``, which selects the readout's output and skid registers through a
few gates within its 3.7 ns budget. Every output is 0 while its valid is low,
and the valid outputs and ``trg_busy`` are low while the core is in reset.
After a core reset the tower port ignores words until the next ``tow_sof``
and the partner port until the next partner header.

The 329 north pins are on Metal2 at about 8.9 um pitch, in the order of
``pinorder/north.txt`` from west to east: partner out, partner in, tower
stream, readout. Within each group the valid, the sof or last (and
``ro_ready``) come first, then the data bits from bit 0. The link block that
deserializes the tower, partner and readout links must present its pins in
this order. The 44 west pins are on Metal3 at 12 um pitch in the upper half of
the west edge, from north to south: trigger, level-1, ``clk``, ``rst_n``, scan
and ring.

Scan
----

Every flop of the design is a scan flop on one of nine chains, the SRAM
interface flops included. The spare flops are not on a chain. Chains never mix
clocks, and ``scan_in[i]`` feeds chain i, which ends at ``scan_out[i]``.

======== ============ =============
Chains   Clock        Flops (r13)
======== ============ =============
0 to 7   ``clk``      1,703 or 1,704
8        ``ring_clk`` 732
======== ============ =============

The hand-off's ``trigger_summary_scan.txt`` gives each chain's flops in
order from ``scan_in`` to ``scan_out``, written from the final layout. Test as
follows:

#. Hold ``rst_n`` and ``ring_rst_n`` high throughout. With ``scan_mode``
   high they reach the flops directly, without their synchronizers.
#. Shift with ``scan_mode`` and ``scan_en`` high, with ``clk`` and
   ``ring_clk`` at up to 25 MHz. Every clock gate passes its clock while
   ``scan_en`` is high.
#. Capture with ``scan_mode`` high and ``scan_en`` low. Pulse one clock at a
   time, because paths between the domains are not timed for capture. The
   capture paths are those of the functional mode, which is timed at 120.24
   MHz.

Both timed modes hold ``scan_en`` constant, so its own paths to the flops are
timed in neither. Change it only while the clocks are stopped, and let it
settle before the next pulse.

The SRAM enables come from scan flops, so the macros are read and written at
random addresses while you shift. Model the macros as black boxes in pattern
generation and mask the flops that capture ``A_DOUT``, whose values are then
unknown. Only the shift has been simulated: every chain of the routed netlist
passed 256 bits with none wrong (r13). No patterns were generated, no capture
was simulated, and the fault coverage is not known.

SRAM test
---------

Release 3.0 tests the twelve SRAMs with a built-in March C- test, which you
start and read over the register ring. It writes and reads every word and bit
of every macro through the same interface registers, macro pins and capture
flops as the function, at the functional clock. Releases 2.0 and 2.1 have no
such test, and their SRAMs stay untested in production.

Run a test as follows, on both chips of a pair together and outside data
taking, because a chip in test sends no partner frames and its partner would
flag every event with ``trg_error``:

#. Write an image with ``test_run`` 1, ``test_select`` naming the macros to
   test (all ones for every macro) and ``test_skip`` 0. The rest of the image
   is your normal configuration. The datapath is held from the copy on:
   events in flight are dropped, ``trg_busy`` is 1, and nothing leaves on
   ``trg_``, ``ptx_`` or ``ro_``.
#. Wait. A test of all twelve macros takes 117,760 ``clk`` cycles, 0.979 ms
   at 120.24 MHz. The candidate SRAM alone takes 5,120 cycles and any other
   macro 10,240.
#. Write the same image again, then shift any image in and read bits 110:0
   as they come out. ``test_done`` 1 means the test ran to its end. A test is
   passed when ``test_done`` is 1 and ``test_fail`` is 0. While
   ``test_done`` is 0 the test is still running, so repeat this step.
#. Write an image with ``test_run`` 0. The datapath starts as after a core
   reset, and ``trg_busy`` falls. Frames are taken from the next edge on.

The status keeps its values until the next test starts or a core reset, so
you can read it again after step 4.

``test_fail`` names each failing macro, and ``test_fail_count`` counts the
failing reads. The record gives one failing read: its macro, address, March
element with the background in bit 3 (0 solid, 1 checkerboard) and the bits
that differed. To map every failing read of a macro, for a bit map or a
repair decision, repeat the test with that macro alone in ``test_select`` and
``test_skip`` 0, 1, 2 and so on. Each test records the failing read whose
number equals ``test_skip``. Stop when ``test_record_valid`` is 0. A cell
stuck at 0 or 1 gives four to six failing reads, a stuck bit line four or
five for every word, and an address fault several for every word it touches,
so a bit map of a macro with a stuck bit line takes thousands of tests of
85 us or less each.

A core reset during a test stops it and clears its status, and the core then
asks the ring side for its holding register, so a test starts again if the
last image had ``test_run`` 1. A ring reset leaves the test running, and the
status reads 0 until the core renews the ring side's copy, within 12
``ring_clk`` cycles.

The test does not cover data retention (it has no pause), linked or
neighbourhood pattern sensitive coupling faults, most coupling between bits of
one word beyond the two backgrounds, the bit mask, ``A_DLY`` and the BIST
pins, which stay tied, or delay faults beyond the functional clock. Scan covers
the function's logic ahead of the test's select and behind the capture flops.
The What it detects section of :doc:`Trigger summary processor
<specification>` gives the list.

Reports
-------

``make handoff-reports`` writes the IR drop and density reports to
``build/handoff/reports/`` (``ir_drop.rpt`` and ``density.rpt``, each with a JSON copy
of its figures) and draws the drop map. The IR report reads the static IR
results and power figures of the sign-off run, and the density report runs
the project's own density, decap and spare checks on the filled GDS and final
DEF. ``make handoff-reports-check`` checks both reports against their inputs
and the targets, then shows that the reports and the check fail on nine
broken inputs.

After fill, every layer from Metal1 to Metal5 stays within 25 points of
density between adjacent 100 um windows outside the SRAMs. The table covers
the 322 windows that the check judges (r13). The kit's own density rules
passed in r13's DRC on the filled GDS.

======== ======= ======== ======= ===========
Layer    Min %   Mean %   Max %   Worst step
======== ======= ======== ======= ===========
Metal1   39.4    40.5     45.4    5.9
Metal2   29.0    39.2     42.7    9.6
Metal3   28.7    39.4     42.6    11.0
Metal4   26.7    39.2     42.1    12.3
Metal5   19.8    39.3     42.6    17.2
======== ======= ======== ======= ===========

Decap is 61.7% of the standard-cell area, because rows without logic keep
their decap in place of plain fill, and every one of the 450 windows of rows
holds decap (r13). The 392 spare flops and 1,764 spare gates are 3.51% of the
instances without fill and decap, and no row site is more than 131.5 um from
a spare gate or 129.1 um from a spare flop (r13).
