Integration notes
=================

These notes are for you if you place ``trigger_summary`` in the trigger
summary ASIC. The block is flat, with no level below it, so its timing views
are those of one level and no flat timing across a hierarchy applies.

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

Pins
----

The 329 north pins are in the order of ``pinorder/north.txt`` from west to
east: partner out, partner in, tower stream, readout. Within each group the
valid, the sof or last (and ``ro_ready``) come first, then the data bits from
bit 0. The link block that deserializes the tower, partner and readout links
must present its pins in this order. The west pins are in the upper half of
the west edge: trigger, level-1, ``clk``, ``rst_n``, scan and ring.

Clocks and resets
-----------------

``clk`` must run at 120.24 MHz, three times the bunch-crossing clock, and
``ring_clk`` at up to 20 MHz with any phase. Both resets are active low and
may be asserted at any time; each is released inside the block through a
two-flop synchronizer, so the domain accepts inputs from the second clock edge
after its reset input is seen high (:doc:`specification`). Hold ``scan_mode``
and ``scan_en`` low in functional operation.

Port budgets
------------

The budgets of :doc:`interface` count from the mean arrival of ``clk`` at the
port registers. Inside the block, every input goes to a flop at the port and
every output comes from one, except ``ro_ready``, which selects the readout's
output and skid registers through a few gates within its 3.7 ns budget. A
``sg13g2_buf_4`` drives every input and every output sees 10 fF.

Supply
------

Supply enters at six TopMetal2 taps a rail on the core ring, three on the east
edge and three on the west. Connect the chip's straps there only. The block's
static drop is signed off at 1.25 times the peak power of the sustained
workload, fed at those taps alone; the specification's 24 mV (2%) is the whole
chip's, and the block holds 19.2 mV (1.6% of 1.2 V) of it at peak power, which
leaves the rest to the chip's grid above the taps.

Scan
----

Nine chains stand between ``scan_in[i]`` and ``scan_out[i]``: chains 0 to 7 on
``clk`` and chain 8 on ``ring_clk``. Shift with ``scan_mode`` and ``scan_en``
high at up to 25 MHz. The chain lists are written by the flow to
``build/flow/scan_chains.txt``. Spare flops are not on a chain. The SRAMs'
BIST pins are tied inactive.
