Integration notes
=================

These notes are for you if you place ``trigger_summary`` in the trigger
summary ASIC. The block is flat, with no level below it, so its timing views
are those of one level and no flat timing across a hierarchy applies.

Views
-----

``make handoff`` builds the views below from a clean checkout, after the whole
flow. Each comes from the final routed database of the same run.


========================= =====================================================
View                      File
========================= =====================================================
layout                    ``trigger_summary.gds``, filled, identical to the
                          flow's final GDS
abstract                  ``trigger_summary.lef``, with the supply taps as 12
                          TopMetal2 pins ``VDD_tap0`` to ``VDD_tap5`` and
                          ``VSS_tap0`` to ``VSS_tap5``
timing                    ``trigger_summary_slow_1p08V_125C.lib``,
                          ``_typ_1p20V_25C.lib`` and ``_fast_1p32V_m40C.lib``,
                          functional mode only, each written in a session of
                          its own from constraints without a port driving cell
netlist                   ``trigger_summary.v``, without supply pins; each
                          port's net carries the port's name
parasitics                ``trigger_summary_CORNER.spef``, one for each corner,
                          extracted with the platform's rules at 1.12 times
                          their capacitance for slow, 1.0 for typical and 0.88
                          for fast, as the sign-off timing scales them
constraints               ``func.sdc`` and ``shift.sdc``, copies of
                          ``constraints/``
pin order                 ``pinorder/north.txt``
========================= =====================================================

The files are written to ``build/handoff/``, and ``make handoff-check`` holds
each to the layout: the abstract's size equals the die, every port is in the
Liberty and the netlist, every net with two or more pins is in the SPEF, and
the slow SPEF holds more capacitance than the typical one, which holds more
than the fast one. The timing models drop the exceptions between the two
clocks, so they are tighter than the block on the ring crossing. The
platform's rules scale capacitance only, not resistance, in each corner's
extraction.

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
