Recorded sign-off pass
======================

The layout repaired after the rebuilt pass (the ECO stage always repairing
setup and limits, every port buffered) was judged by a whole run with
``--record`` (``signoff run signoff/trigger_summary.toml --out
build/signoff/full4 -j 12 --record``, 11:14 to 12:09). It read the final DEF
and GDS that ``make layout`` built at 10:26 and 10:28 from the flow of commit
1038113 and the RTL frozen at ef43d29.

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 326 s
   PASS  electrical   19 of 19 items passed, 343 s
   PASS  slack        39 of 39 items passed, 355 s
   PASS  ir           2 of 2 items passed, 1967 s
   PASS  routing      6 of 6 items passed, 2388 s
   PASS  lvs          11 of 11 items passed, 2460 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trigger_summary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= ============== ==============
Figure                        r04 (full2)    r05 (full4)
============================= ============== ==============
failing checks                3              0
setup WNS, slow corner        +0.466 ns      +0.245 ns
hold WNS, fast corner         +0.067 ns      +0.075 ns
SRAM output pin capacitance   65.2 fF        within 64 fF
DRC markers                   0              0
IR drop                       1.33%          1.33%
power                         101.75 mW      101.75 mW
placed cells                  58,337         58,354
============================= ============== ==============

The setup slack fell by 0.22 ns because the ECO's setup round now always runs
and buffers the limits it repairs. The figures are recorded in
``runs/signoff.csv``.

The project's own checks on the same layout (r04's table) all pass but the
clock skew bar: 0.456 ns by the script's placement estimates against
0.300 ns, 0.349 ns on the sign-off's slow parasitics. So the block is not yet
signed off by the project's definition. ``make signoff`` was not run from a
clean clone for this pass; its stages ran one by one in the working tree.
