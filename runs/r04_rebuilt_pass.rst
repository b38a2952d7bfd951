Rebuilt pass with the ECO stage
===============================

The layout was rebuilt from the floorplan (``make layout``) with the fixes of
the first full pass: the port nets named after their ports, one row between
back-to-back SRAMs, the pinned outline rounded exactly, the ``eco`` stage on
the sign-off's parasitics and the shaped fill. The outline and the supply taps
stayed as pinned, and ``make power-sources`` passed. The whole sign-off run
(``signoff run signoff/trigger_summary.toml --out build/signoff/full2 -j 8``)
started at 09:37 and ended at 10:25.

======================================= ================= =================
Figure                                  first full pass   rebuilt pass
======================================= ================= =================
setup WNS, slow corner, sign-off        -0.098 ns         +0.466 ns
setup WNS, slow corner, flow's final    +0.269 ns         +0.435 ns
hold WNS, sign-off                      met, no figure    +0.067 ns
hold WNS, fast corner, flow's final     +0.032 ns         +0.101 ns
setup TNS                               -0.098 ns         0
global routing overflow                 56 edges          44 edges
router violations                       0                 0
ECO cells added                         --                38
DRC markers (M2.b, NW.b1)               6,446 and 1,677   0 and 0
cell area, sign-off's count             1,341,273 um2     1,356,926 um2
power                                   not reached       101.75 mW
worst density step (Metal5)             33.7 points       18.8 points
======================================= ================= =================

The first pass's DRC markers come from the second run on the same routing,
described in the first pass's record. The flow's final figures are now timed
on the sign-off's parasitics, so its setup slack falls within 31 ps of the
sign-off's.

Sign-off result
---------------

Of 34 checks, 27 passed, among them drc, lvs, ir, power, routing, slack,
clocks, rtl, gatesim, mutants and goals, four did not apply, and three
failed:

.. code-block:: text

   FAIL  crossings    6 of 8 items passed, 214 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_config_ring.ring_running (ring_clk)
                to u_config_ring.u_ring_running_sync.first_stage (clk).
           fail synchroniser/u_ring_reset.second_stage: u_ring_reset.second_stage: matches no crossing that an
                earlier entry has not taken
   FAIL  electrical   16 of 19 items passed, 330 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_store.bank[2].u_sram.u_macro/A_DOUT[47]
                65.23 fF (at most 64)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trigger_summary: run once with --record, and commit it

The crossing into the core comes from the ring side's running flag, which
passes a two-flop synchronizer, while the configuration still named the ring
reset synchronizer's second stage. The entry now names
``u_config_ring.ring_running``. The second run on the old placement showed the
same crossing, so it is not a result of the rebuild.

The ECO stage had skipped its setup round where setup already met, so limits
were never repaired on the maximum capacitance, and the SRAM output pin kept
1.2 fF too much. The round now always runs. A slew buffer from repair had
split the ``ring_rst_n`` net after its port buffer, which left the ring reset
synchronizer's first flop on the port. The ECO stage now puts a buffer between
every port and any logic on its net, delay cells and antenna diodes aside (two
ports on this layout).

A partial run on the repaired database (``--only
structure,crossings,electrical,slack``, ``build/signoff/be2_eco``) passed all
four checks, with a setup slack of +0.245 ns and a hold slack of +0.075 ns.
The record check needs a row that only a clean run with ``--record`` should
write, so ``runs/signoff.csv`` was left alone. A whole run on the repaired
layout (``build/signoff/full3``) was started at 10:28. By 10:53 it had passed
structure, crossings, electrical (19 of 19), slack (39 of 39), clocks, power,
gatesim and every other check that had finished, with rtl, ir, lvs, routing,
drc, mutants and goals still running. It stopped there, with no verdict,
when the session that started it ended. A whole run with ``--record`` on the
same layout (``build/signoff/full4``) followed at 11:14.

Own checks
----------

``make own-checks`` on the final DEF and GDS of the repaired layout:

=================== ======= ===========================================================
Check               Result  Figure
=================== ======= ===========================================================
power-sources       PASS    6 VDD and 6 VSS taps agree
flow-checks         PASS    back-to-back SRAMs one row apart, as the floorplan settings say
spare distance      PASS    131.5 um to the farthest spare gate, limit 150
check-scan          PASS    9 chains, 256 bits each, 0 wrong
check-xprop         PASS    0 unknown outputs
check-density       PASS    worst step 18.8 points (Metal5), limit 25
check-decap         PASS    60.6% of cell area, every window holds decap
check-spares        PASS    3.69% of instances
check-clocks        FAIL    clk skew 0.456 ns, limit 0.300 ns
=================== ======= ===========================================================

The floorplan check held back-to-back SRAMs to abutting on the layout of the
sign-off run and failed 12 times there; it now reads the one-row gap from the
floorplan settings. The clock check times the routed DEF on placement estimates. On the
sign-off's slow parasitics the clk registers spread from 1.673 ns (a spare
flop) to 2.023 ns (``u_frame_store.bank_capture[2][*]``), 0.349 ns, while 98%
of them lie between 1.706 and 1.913 ns. Why the bank 2 capture flops come
0.1 ns after the rest was not traced.

The decap share of 60.6% comes from the route stage, which thins the decap
only in windows that hold other cells, so windows without logic keep all of
theirs.
