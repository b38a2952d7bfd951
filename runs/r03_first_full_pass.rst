First full sign-off pass
========================

The first whole sign-off run (``signoff run signoff/trigger_summary.toml
--out build/signoff/full -j 4``, started at 08:26) read the filled GDS that
``make layout`` had built from the frozen RTL. The flow had reached GDS with
these figures, taken from its own stage reports:

================================== =====================================
Figure                             Flow before the first full run
================================== =====================================
stage reached                      filled GDS
setup WNS, slow corner             +0.269 ns (flow's extraction)
setup TNS                          0
hold WNS, fast corner              +0.032 ns
global routing overflow            56 gcell edges over by 56 tracks
router violations                  0
antenna violations                 0
design area                        3,058,548 um2 (57%)
cell area, sign-off's count        1,341,273 um2 (56.6% utilization)
================================== =====================================

The run ended about 11 minutes in, after its slack check, and wrote no
``report.json``. Lock, design, size, equivalence, placement, antenna,
parasitics, electrical and corners passed. These two checks failed:

.. code-block:: text

   FAIL  structure    4 of 6 items passed, 49 s
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], scan_in[1], ...
           fail undriven: 9 undriven nets and pins not listed under [[allow]] what = "undriven": input18843.A, input18844.A, ...
   FAIL  slack        38 of 39 items passed, 606 s
           fail setup/func/slow_1p08V_125C: -0.097683 ns (at least 0), u_tower_input.word_index[0]$_DFF_PP0_/Q
                to u_frame_store.bank_address[5][3]$_DFFE_PP0P_/D; 1 of 29741 endpoints miss, by 0.09768 ns in all

DRC, LVS, IR drop, power, crossings, the RTL and gate-level benches, clocks
and the goals did not run. The density check (``make check-density``) on the
same GDS failed on Metal2 to Metal5:

.. code-block:: text

   layer     min %  mean %  max %  worst step  pairs over  worst pair
   Metal1     27.4    36.9   45.7        17.2           0  (120, 1723) 45.5% against (120, 1823) 28.3% ok
   Metal2     15.4    36.7   67.4        40.6          18  (320, 1523) 17.1% against (320, 1623) 57.7% FAIL
   Metal3     17.2    37.3   67.8        39.8          16  (320, 1523) 18.7% against (320, 1623) 58.5% FAIL
   Metal4     16.2    36.3   67.3        36.8          12  (2020, 1223) 19.9% against (2120, 1223) 56.6% FAIL
   Metal5     12.5    39.3   65.8        33.7          18  (320, 1723) 46.1% against (320, 1823) 12.5% FAIL

Structure
---------

Scan stitching had joined each ``scan_in`` port to a net of another name, so
the netlist read the port as unread and its buffer as undriven. The clock
tree stage now names each port's net after its port before it buffers the
ports. The scan shift check passes on the rebuilt netlist: nine chains, 256
bits out of each, none wrong.

Setup at the slow corner
------------------------

The failing path decodes the tower word index into the ten banks' address
registers. Its last two nets carry 104 and 123 fF, driven by an
``sg13g2_a21o_1`` and an ``sg13g2_inv_2`` at 0.66 and 0.47 ns of slew. The
flow extracted with the platform's rules at their nominal capacitance, while
sign-off takes 1.12 times that capacitance at the slow corner and 0.88 times
at the fast one. On this path the difference was 0.37 ns. The route stage's
repair on extracted wires did not help either: every round ended in DPL-0002
(a gap of one to three sites that no decap cell fits) and was taken back, so
it added no cell.

A new stage, ``eco``, now runs on the routed database. It writes copies of
the extraction rules scaled to the sign-off's maximum and minimum
capacitance, fills the rows' gaps with plain fill cells so that each round
can fill them again, repairs setup on the maximum and hold on the minimum,
and routes the changed nets. The final stage times on the same two
extractions. On the routed database of this run:

============================= ============= ============
Figure                        before ECO    after ECO
============================= ============= ============
setup WNS, slow, maximum RC   -0.151 ns     +0.263 ns
hold WNS, fast, minimum RC    +0.007 ns     +0.100 ns
cells added                   --            113
router violations             0             0
antenna violations            0             0
============================= ============= ============

The stage took 65 s on four threads.

Fill
----

The old fill laid 5 um and 1.5 um boxes and 0.8 x 5 um strips on fixed grids,
so windows whose wires stand about 2 um apart kept 12 to 20% of metal, next
to windows filled to 55 to 68%. The new fill cuts the room clear of metal
(0.45 um keep-out) into pieces of at most 5 um, drops pieces narrower than
1 um, and fills each 100 um window of the check to 40%. Where a window cannot
reach that, its neighbours are held to 20 points above it. On the GDS of the
port-fixed layout the density check passed, and the stage took 2.3 minutes
instead of 5.7:

========= ================== ==================
Layer     worst step before  worst step after
========= ================== ==================
Metal1    17.2               5.5
Metal2    40.6               8.5
Metal3    39.8               10.8
Metal4    36.8               13.1
Metal5    33.7               18.1
========= ================== ==================

Second run and the SRAM pairs
-----------------------------

A second full run (``build/signoff/trigger_summary``, started at 08:44) read
the layout rebuilt with the port fix and the new fill. It was stopped after
50 minutes to free the flow folder for the rebuild. Routing passed with no
marker. The DRC back-end deck had finished with 6,446 M2.b markers, every one
on the shared edge of two back-to-back SRAMs (y = 297.18 and 762.12 um),
where Metal2 shapes of both macros stand 0.05 um apart. The wells deck found
1,677 NW.b1 markers, most of them PWell strips of 1.66 um that run across the
shared edge of the same pairs. The floorplan now keeps one row (3.78 um) between the two SRAMs of
each back-to-back pair. The outline is unchanged, and the logic band is
7.56 um lower.

The floorplan stage also rounded the pinned core width of 2932.80 um up to
6,111 sites by binary error, which would have moved the east supply taps. It
now rounds with a small tolerance and gives the pinned outline again.

Left open
---------

The clock skew check reads 0.489 ns on the final DEF (limit 0.300 ns) with
placement estimates. On the sign-off's slow parasitics the same registers
spread over 0.268 ns. The decap check passes, but counts 64,373 decap cells
(807,491 um2, 59% of the cell area) where the route stage reports 6.6%.
