Whole pass from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` ran on a clean clone
of commit f3aa7d9, with ``build/`` an empty cache folder: synthesis at 13:58,
the filled GDS at 14:09, the project's own checks until 14:13, and the
``signoff`` command from 14:13 to 14:54 (``build/signoff/trigger_summary``).
It exited 0 after 3,362 s. The RTL is the one frozen at ef43d29; the flow
differs from r05's in three places, each from a finding below.

Changes since r05
-----------------

1. The clock tree is balanced on wire estimates from the platform's
   extraction rules (``flow/cts.tcl``). Before, the tree builder read 159 ps
   of skew on its own estimates, and the routed tree measured 0.349 ns on its
   extraction: the branches to the far corners, such as the frame-store bank
   2 and 5 capture flops at the bottom edge, came 0.1 ns after the rest, and
   a leaf of spare flops came first. An experiment on the same placement
   found the cause: with the tree balanced on the rules, it routed to
   0.191 ns.
2. The skew check (``scripts/clock_report.tcl``) times the final layout on
   its extracted parasitics (``build/flow/final_slow.spef``) in place of
   placement estimates, which misjudge long clock wires both ways: 0.612 ns
   on this layout, 0.456 ns on r05's. A missing parasitics file fails it
   (``make checks-fail``, new case, seen to fail).
3. The ECO stage buffers each SRAM output net whose extracted load passes 85%
   of the views' 64 fF limit. A first clean-clone run of commit 88aac43
   (stopped once its electrical check had failed) failed that check on
   ``u_frame_store.bank[2].u_sram.u_macro/A_DOUT[10]`` at 69.32 fF: the
   routed repair had mended it in a round that it then undid for the slack
   that the round cost. The stage now buffers four nets of bank 2 (55.9 to
   69.4 fF), and ``signoff run --only electrical,slack`` on that layout in the
   working tree passed both before this run.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 324 s
   PASS  slack        39 of 39 items passed, 356 s
   PASS  clocks       16 of 16 items passed, 700 s
   PASS  power        4 of 4 items passed, 1094 s
   PASS  mutants      2 of 2 items passed, 1309 s
   PASS  ir           2 of 2 items passed, 1584 s
   PASS  routing      6 of 6 items passed, 1774 s
   PASS  lvs          11 of 11 items passed, 1926 s
   PASS  drc          3 of 3 items passed, 2450 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trigger_summary: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================= ============== ==============
Figure                        r05 (full4)    r06
============================= ============== ==============
setup WNS, slow corner        +0.245 ns      +0.349 ns
hold WNS, fast corner         +0.075 ns      +0.073 ns
shift mode, setup and hold    +27.28, +0.075 +27.15, +0.073 ns
clock skew (sign-off figure)  0.309 ns       0.262 ns
port skew (sign-off figure)   0.099 ns       0.069 ns
clock slew                    --             64.9 ps
DRC markers                   0              0
IR drop                       1.33%          1.30% (15.7 mV)
power                         101.75 mW      100.46 mW
placed cells                  58,354         59,185
cell area                     1,357,153 um2  1,356,416 um2
wire length                   4.67 m         4.71 m
level-1 latency, frame cycles 79, 192        79, 192
coverage, lines and branches  98.1%, 97.6%   98.1%, 97.6%
mutants, all and control      93.3%, 90.0%   93.3%, 90.0%
============================= ============== ==============

The sign-off's mutants check names four survivors. Survivors 14 and 19 of
the draw of all mutants were listed before. Survivors 96 and 106 of the
control draw were not, and are listed now: 96 holds
``u_frame_store.active`` at 1 in ``read_valid``, which differs only while no
frame is read, when by our reading of ``rtl/frame_store.sv`` no bank holds a
ready word; 106 takes the reset from ``u_median_unit.last_step``, whose input
is low while the core is in reset, and the core's reset synchronizer holds
the reset for two clock edges after ``rst_n`` rises, outside scan mode. Both are equivalent by that
reasoning, which no proof or test has checked. The equivalence check passes,
but 17 of its 46,410 compare points (``u_median_unit.last_count``) rest on
20,000 random cycles, not a proof.

Flow
----

Stage times on 8 threads: synthesis 11 s, floorplan to scan stitching 43 s,
clock tree 38 s, routing 447 s, ECO 53 s, final 8 s, GDS and fill 75 s. The
final DEF of the clone equals that of the working tree's build of the same
commit, byte for byte, so the committed picture of the routed design shows
this layout.

=============================== =======================================
Figure                          Value
=============================== =======================================
placed WNS after stitching      +0.194 ns
tree                            skew 155.7 ps by the tree builder
hold cells                      420 after the tree, 765 at global route
global route overflow           46 gcell edges, 46 tracks
router violations               0
ECO                             4 SRAM output buffers, 1 port buffer,
                                14 repair cells
flow's final setup and hold     +0.418 ns, +0.101 ns
=============================== =======================================

Own checks
----------

``make own-checks`` in the same run, on the final DEF and GDS:

=================== ======= ===========================================================
Check               Result  Figure
=================== ======= ===========================================================
power-sources       PASS    6 VDD and 6 VSS taps agree
flow-checks         PASS    9 chains of 1,697 to 1,698 (clk) and 732 (ring_clk) flops
spare distance      PASS    131.5 um to the farthest spare gate, limit 150
check-scan          PASS    9 chains, 256 bits each, 0 wrong
check-xprop         PASS    0 unknown outputs in 5,178 core and 859 ring cycles
check-density       PASS    worst step 18.4 points (Metal5), limit 25
check-decap         PASS    63.0% of cell area, every window holds decap
check-spares        PASS    3.64% of instances
check-clocks        PASS    clk skew 0.191 ns, ring_clk 0.049 ns, limit 0.300 ns
=================== ======= ===========================================================

The clk registers arrive between 1.644 and 1.836 ns at the slow corner on
the extracted parasitics, 98% of them between 1.661 and 1.797 ns. The decap
share is 63.0% because rows without logic keep their decap in place of plain
fill (see the specification's floorplan and power section); windows with
logic hold 6.6% of their cell area.

Hand-off
--------

``make handoff`` on the working tree's build of the same commit wrote the
views; the SPEFs now differ by corner (total capacitance 784.6 at slow, 700.5
at typical, 616.5 at fast, in the SPEF's units), and the hand-off check
failed, as it should, on a copy whose fast SPEF was the slow one.
