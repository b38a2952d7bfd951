Header ECO
==========

Release 1.1 puts the chip's side into the readout: header word 0 bit 20
carries ``count_leader`` of the core's configuration. The change was made as
a metal-only ECO on spare gates, on the final database of release 1.0, and
r10 records how the stage was brought up and what it changed. The figures
below come from the development build of the ECO stage on this machine
(``make eco`` and a whole ``signoff run`` of the ECO level with
``--record``), whose final DEF and GDS the release run r11 rebuilt byte for
byte.

The term
--------

In the netlist of release 1.0, bit 20 of the upstream word (``next_data``)
is the output of one NAND4 gate, which feeds the skid register's D input and,
through an inverter, the output register's load mux. The ECO ORs the header
term into that net:

``bit = word | (phase == HEADER0 & count_leader)``

with ``phase`` decoded from the three phase registers (HEADER0 is 001) and
``count_leader`` taken from ``u_config_ring.cfg_pending[1]``. The old net
keeps only the new AOI gate as its load, and the skid register and the
inverter move to the new net. The stage finds the registers by their RTL
names, and takes the spare group nearest the loads and the phase register
that still has every gate it needs tied off and driving nothing.

============== ================ ===================== ================================
Spare          Cell             Centre (um)           Role
============== ================ ===================== ================================
spare_g60      sg13g2_nor2_1    (1946.88, 1056.51)    ``phase[2] | phase[1]``, inverted
spare_g60      sg13g2_and2_1    (1956.24, 1056.51)    ``phase[0] & count_leader``
spare_g60      sg13g2_a21oi_1   (1958.64, 1056.51)    the OR, inverted
spare_g60      sg13g2_inv_1     (1950.48, 1056.51)    the new bit
spare_g32      sg13g2_buf_1     (1027.68, 1415.61)    repeater at the leader register
============== ================ ===================== ================================

The leader register sits 1.2 mm from the readout's registers, so a spare
buffer beside it drives the long wire and keeps the register's other loads
as they were.

Routing
-------

The stage takes the five spares off their ties, connects them, destroys the
wires of the 14 nets whose pins changed and routes them again (incremental
global route, then detailed route). The router touched no other net. It
needed one jumper for an antenna and left 0 violations. The wire lengths, in
um, are from the stage's report (``header_eco_nets.rpt``).

=============================== ======== ========
Net                             Before   After
=============================== ======== ========
old word bit (``_07279_``)      164.10   136.51
``cfg_pending[1]``              43.32    106.44
``phase[0]``                    47.03    330.27
``phase[1]``                    56.73    334.44
``phase[2]``                    51.66    337.62
four spare tie nets             58.39    51.14
``eco_leader``                  --       1298.18
four nets of the term           --       121.86
total                                    +2295.2
=============================== ======== ========

.. image:: ../doc/images/eco_closeup.png
   :alt: The spare group of the term and its loads, with only the rerouted nets wired

The close-up (``make eco-picture``) shows the four spares of group 60 and the
skid and output registers of bit 20, with every wire but those of the 14
rerouted nets taken off; the full layout is ``doc/images/routed.png``, the
same at that scale. The phase registers lie 250 um west of the spare group, which is most of the
wire added besides the leader's. Metal fill was taken off within 5 um of
every changed wire and via, and the room there filled again on the release's
piece grid (``fill.rpt``).

Timing
------

Slack of the worst path through each touched pin or net, before and after
the change, on the stage's extraction scaled as the sign-off scales it
(``header_eco_paths_before.rpt`` and ``_after.rpt``, in ns). The new nets
have no figure before.

============================== =============== =============== =============== ===============
Through                        slow, setup     slow, hold      fast, setup     fast, hold
============================== =============== =============== =============== ===============
inverter to the output mux     2.313 > 1.996   0.987 > 1.190   6.008 > 5.898   0.355 > 0.424
skid register's D              2.532 > 2.240   0.740 > 0.944   6.106 > 5.995   0.249 > 0.320
``eco_leader``                 5.322           1.693           7.053           0.567
``eco_phase_upper_zero``       6.220           1.093           7.371           0.371
``eco_leader_header0``         5.322           1.178           7.053           0.409
``eco_header_bit_n``           1.996           0.944           5.898           0.320
``eco_header_bit``             1.996           0.944           5.898           0.320
============================== =============== =============== =============== ===============

The whole design's slack did not move: the sign-off gives +0.349 ns setup at
the slow corner and +0.073 ns hold at the fast corner, as for release 1.0.

Frozen layout
-------------

The ECO level's sign-off compares the ECO's final DEF with release 1.0's
(``[frozen]`` in ``signoff/trigger_summary_eco1.toml``):

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass placement: 0 changes
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass layer/TopMetal1: 0 changes
           pass layer/TopMetal2: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

The project's own comparison of the two GDS files (``make eco-base-layers``)
found every layer below Metal1 and every cell placement the same:

.. code-block:: text

   layer     name                     reference   candidate  result
      1/0     Activ.drawing             12442175    12442175  same
      1/22    Activ.filler                  9095        9095  same
      5/0     GatPoly.drawing            9878633     9878633  same
      6/0     Cont.drawing              21820340    21820340  same
     14/0     pSD.drawing                2344932     2344932  same
     16/0     DigiBnd.drawing             908232      908232  same
     25/0     SRAM.drawing                842688      842688  same
     31/0     NWell.drawing              1917488     1917488  same
     63/0     TEXT.drawing               8959538     8959538  same
     99/31    Recog.diode                      6           6  same
    189/4     prBoundary.boundary         254593      254593  same
      7/*     nSD                              0           0  absent from both
     46/*     PWell                            0           0  absent from both
     44/*     ThickGateOx                      0           0  absent from both
    cells     placements                  252958      252958  same
   base_layers: PASS, 11 base layers and 252958 cell placements the same (100 s)

Failed attempts
---------------

1. The first run of the stage found no free spare group. Repair had buffered
   the spares' tie nets for the fanout limit, so the spares' inputs hang on
   buffer outputs and not on the tie cell's net. The stage now follows a tie
   net back through buffers to the group's tie cell.
2. The first sign-off of the ECO level could not read the frozen start,
   release 1.0's ``final.odb``: the sign-off's OpenROAD reads database schema
   0.129 and the flow writes 0.139. The start is now the release's final DEF.
3. The first GDS of the ECO failed DRC on M2Fil.c and M4Fil.c, one marker
   each at (1948.08, 1047.41): a refilled piece stood 0.415 um off a strap's
   via stack, against 0.42. A first fix read every layer entry of Metal2 and
   Metal4, which the DEF reader gives twice, but the whole sign-off run of
   the ECO level with ``--record`` (29 checks passed) still found both
   markers. The cause was that the refill read drawn metal only inside the
   changed area's bounding box, and the via stack lay 0.3 um below it while
   its keep-out reached in. The refill now reads drawn metal a keep-out
   beyond the area, and refills where a piece came off beyond the 5 um
   margin, which had lowered one Metal2 window from 30.2 to 28.9%. The kit's
   deck, run on a clip of the changed area (1000 to 2040 by 1020 to 1450 um),
   found the two fill markers in the old GDS and none in the new one. Its
   other markers, the same in both, lie where the clip cuts cells. Release
   run r11 checks the whole GDS.
4. The floorplan check failed on the routed DEF of release 1.0 and of the
   ECO alike, with 11 broken scan links: repair had put inverter pairs into
   them, and the check followed buffers only. It now follows inverters and
   fails a link that inverts, which a new bad input shows.

Release GDS
-----------

Before the ECO, two fills of release 1.0's final DEF could differ in the
die's lower-left tile. The fill's tile receiver kept the tile's box without a
copy, and the tiling processor freed it after the call, so the first tile's
box was at times overwritten before use and its box fill came out empty. With
the box copied, four builds at 6 and 8 threads gave the release GDS of r09
byte for byte (sha256 30bea6fe...7df514a45). Its checksums, whole and per
layer, stand in ``eco/release_1.0_gds_layers.txt``, and the ECO's GDS stage
stops unless the rebuilt release GDS equals them.
