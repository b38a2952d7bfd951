Release 1.1
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then ``make -j2
handoff`` ran on a clean clone of commit ca96839, with ``build/`` an empty
cache folder. The run started at 01:17 (UTC). It built release 1.0 from
synthesis to its filled GDS and the header ECO on that database by about
01:37, ran both levels' own checks and sign-off in turn, and ended
at 03:37. ``make signoff`` exited 0 after 8,393 s, and ``make handoff`` exited
0 after 747 s, having built and checked both releases' views and written the
changes from 1.0 to 1.1 (Integration notes, section Release 1.1).

Release 1.0 rebuilt
-------------------

The rebuilt GDS of release 1.0 equalled the one on record, so the ECO's GDS
stage went on:

.. code-block:: text

   gds_layers: build/flow/trigger_summary.final.gds against eco/release_1.0_gds_layers.txt, layers 'file'
   gds_layers: PASS, the whole file equals the table's (1 s)

Its sha256 is ``30bea6fe3acbd01ec88116103b1b7b4ff02e90a069482a166d127787df514a45``,
that of r09. The ECO's GDS has sha256 ``f040cc1c715c5b663c24c4c0f4430c382054e1c598b5496c884d023fa11f1627``, the same as the
development build of r10.

Sign-off
--------

.. code-block:: text

   release 1.0 level
   PASS  bench        16 of 16 items passed, 772 s
   PASS  slack        39 of 39 items passed, 823 s
   PASS  gatesim      24 of 24 items passed, 1313 s
   PASS  coverage     3 of 3 items passed, 1522 s
   PASS  power        4 of 4 items passed, 1598 s
   PASS  rtl          7 of 7 items passed, 1728 s
           note: not a full proof: 17 of 46410 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2360 s
   PASS  mutants      2 of 2 items passed, 2438 s
   PASS  lvs          11 of 11 items passed, 2482 s
   PASS  drc          3 of 3 items passed, 3299 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary: 30 passed; not applicable: frozen, rebuilt, levels, faults

   ECO level
   PASS  equiv        6 of 6 items passed, 548 s
   PASS  frozen       9 of 9 items passed, 577 s
   PASS  bench        16 of 16 items passed, 639 s
   PASS  slack        39 of 39 items passed, 945 s
   PASS  gatesim      24 of 24 items passed, 1152 s
   PASS  power        4 of 4 items passed, 1454 s
   PASS  coverage     3 of 3 items passed, 1529 s
   PASS  rtl          7 of 7 items passed, 1737 s
           note: not a full proof: 17 of 46410 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2081 s
   PASS  routing      6 of 6 items passed, 2315 s
   PASS  lvs          11 of 11 items passed, 2385 s
   PASS  mutants      2 of 2 items passed, 2414 s
   PASS  drc          3 of 3 items passed, 3076 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary_eco1: 31 passed; not applicable: rebuilt, levels, faults

   signoff: level 1.0 PASS, own checks exit 0, sign-off exit 0, verdict PASS
   signoff: level 1.1 PASS, own checks exit 0, sign-off exit 0, verdict PASS
   signoff: PASS, every level

================================ ================ ================
Figure                           1.0 level        ECO level
================================ ================ ================
setup WNS, slow corner           +0.349 ns        +0.349 ns
hold WNS, fast corner            +0.073 ns        +0.073 ns
shift mode, setup and hold       +27.15, +0.073   +27.15, +0.073 ns
clock skew, port skew            0.262, 0.069 ns  0.262, 0.069 ns
power                            103.30 mW        103.30 mW
IR drop, VSS and VDD             16.1, 15.3 mV    16.1, 15.3 mV
coverage, lines and branches     98.3%, 97.9%     98.3%, 98.0%
mutants, all and control         96.7%, 90.0%     96.7%, 80.0%
latency, largest                 79 cycles        79 cycles
synthesized cells                38,244           38,157
placed cells                     59,185           59,185
DRC markers, router violations   0, 0             0, 0
cells added, removed, moved,     --               0, 0, 0, 0
resized
nets rerouted                    --               14
================================ ================ ================

The ECO level's frozen comparison found 0 changes in ports, pins, pin order,
outline, placement, base layers, clock tree, TopMetal1 and TopMetal2. Its
control mutants fell to 80.0% with survivors 100 and 103 beside 96 and 106,
which the section After the run explains. The worst setup and hold paths of
both levels are those of r09 (``make worst-paths`` and ``make
eco-worst-paths``).

Own checks
----------

Both levels' own checks passed in the same ``make signoff``. Release 1.0's
gave the figures of r09. The ECO's, on its layout and the patched RTL:

.. code-block:: text

   power sources: PASS
   check_floorplan: PASS
     ok    farthest site from a spare flop: 130.8 um at (1883.3, 183.3), limit 150
     ok    farthest site from a spare gate: 131.5 um at (1883.3, 187.1), limit 150
   spare_distance: PASS
   scan_shift: PASS
   xprop_tb: PASS
     Metal1     39.3    40.5   45.5         5.7           0  ok
     Metal2     30.2    39.1   42.9         9.7           0  ok
     Metal3     29.3    39.4   43.9         9.9           0  ok
     Metal4     24.4    39.4   42.7        15.0           0  ok
     Metal5     21.5    39.6   43.6        18.4           0  ok
   density_gradient: PASS
     ok    decap is 63.01% of standard-cell area, at least 5%
   decap_windows: PASS
     ok    spare flops and gates are 3.63% of instances, at least 1%
   spare_share: PASS
     ok    clk skew 0.191 ns, limit 0.300 ns
     ok    ring_clk skew 0.049 ns, limit 0.300 ns
   clock_report: PASS
   check-equivalence: PASS, exit 0, 23 s
   gds_layers: PASS, the whole file equals the table's (1 s)
   base_layers: PASS, 11 base layers and 252958 cell placements the same (120 s)

The density columns are the least, mean and largest window density in
percent, the worst step in points and the pairs over 25 points. The five
spares that the change took leave 392 flops and 1,759 gates free, and the
farthest row site from a free spare is 131.5 um, as in release 1.0.

After the run
-------------

r11 ran the first version of the patched bench, in which the ring run's
new ``count_leader`` flips came before its early ``tow_sof`` case. Two control
mutants of the compare unit's short-frame logic, 100 and 103, which that case
caught in release 1.0, then survived, and the ECO level's control score was
80.0% (16 of 20) against the bar of 70%. Commit 46d8f44 runs the case as in
release 1.0 and again on the other configuration entry, and flips the bit
after it. With it:

* ``signoff run signoff/trigger_summary_eco1.toml --only mutants,coverage``,
  in a second build of the same sources, gave 96.7% (29 of 30) and 90.0% (18
  of 20), survivors 14, 96 and 106 as in release 1.0, and 98.3% of lines and
  98.0% of branches;
* ``--only design,bench,gatesim`` on a build whose final DEF and GDS equal
  r11's passed (bench 16 of 16, gatesim 24 of 24);
* ``make eco-bench-fail`` showed the bench failing on release 1.0's RTL and
  on the leader term stuck at 0 and inverted.

CI (``.ci/run``) passed on a clean clone of commit 163d59f, which holds that
change, in 1,329 s while r11 ran beside it.
