Release 3.1, fill rules
=======================

Release 3.1 is release 3.0 with its metal fill mended. This record gives the
fault, its cause and fix, the check that now finds it, the bench at 24
columns, and the release run: ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=12`` and then ``make -j2 handoff HANDOFF_REPORTS_RUN=r18`` on a
clean clone of commit a0b0f06, with ``build/`` an empty cache folder and the
lock folder beside the clone.

The fault
---------

The GDS of release 3.0 breaks the kit's fill width rule (MnFil.a1, 1.00 um)
and fill space rule (MnFil.b, 0.42 um) on Metal1 to Metal5 of both levels.
Both rules are in the kit's extra deck, which the sign-off's DRC leaves out
at a release of over 10,000 cells, so r17 passed. ``make check-fill-rules``
(below) on the GDS that the fill of release 3.0 gives from this commit's
final DEF, and on releases 2.0 and 2.1 rebuilt byte for byte by ``make
release-rebuild RELEASE_GOAL=gds``:

========= ================= ========= ================= ========= =========
Rule      3.0               3.1 (r18) compact 3.0       compact   2.0, 2.1
                                                        3.1 (r18)
========= ================= ========= ================= ========= =========
M1Fil.a1  72                0         54                0         52, 47
M1Fil.b   22                0         6                 0         0, 0
M2Fil.a1  1,662             0         1,761             0         1,687, 1,738
M2Fil.b   1,298             0         1,215             0         1,141, 1,228
M3Fil.a1  4,127             0         3,774             0         3,705, 3,695
M3Fil.b   640               0         486               0         506, 401
M4Fil.a1  570               0         396               0         441, 283
M4Fil.b   317               0         180               0         147, 77
M5Fil.a1  435               0         393               0         57, 50
M5Fil.b   404               0         343               0         34, 21
total     9,547             0         8,608             0         7,770, 7,540
========= ================= ========= ================= ========= =========

The fill cut the room clear of drawn metal into a grid of 5 um squares and
worked tile by tile on the density check's 20 um step. A square that crossed
a tile line was cut into parts, each opened and kept or dropped on its own
by its tile's density aim, so kept parts met at a corner or stood a few nm
apart (the first M1Fil.b marker, at (100.160, 102.680) um, is a tile corner).
The opening kept pieces from 0.99 um wide, and it splits the room at narrow
necks into pieces that can stand closer than 0.42 um. The refill of a
metal-only change had the last two faults too.

.. image:: ../doc/images/r18/metal2_fill_3_0.png
   :width: 45%
.. image:: ../doc/images/r18/metal2_fill_3_1.png
   :width: 45%

Metal2 around the tile corner at (920.160, 422.680) um, release 3.0's fill
on the left and 3.1's on the right, drawn metal in grey (``scripts/fill_closeup.py
--layer 10 --box 908.16 410.68 932.16 434.68 --size 500``).

The fix
-------

Commit a0b0f06 gives each square whole to the tile that holds its centre,
keeps only pieces wider than 1 um, and drops the pieces of a square that
break the width or space rule after the opening; the refill does the last
two. Fill area rose slightly, since whole squares replace cut parts (Metal1
of ``trigger_summary`` 429,178 against 420,731 um2, Metal2 1,212,166 against
1,194,625 um2). The density check passed on both levels:

======== ============================ ============================
Layer    worst step, trigger_summary  worst step, compact
======== ============================ ============================
Metal1   5.4                          4.0
Metal2   13.3                         14.7
Metal3   18.4                         13.2
Metal4   19.6                         14.9
Metal5   19.7                         15.1
======== ============================ ============================

Against the GDS of the 3.0 fill built from the same final DEF, the per-layer
checksums (``scripts/gds_layers.py``) differ only on layers 8, 10, 30, 50
and 67 at datatype 22, the Metal1 to Metal5 fill, on both levels. The refill
of ``make refill-fail``'s added wire gave no marker either.

The check
---------

``make check-fill-rules`` cuts every fill layer, TRANS (26/0) and
PWell:block (46/21), which are all that the extra deck's fill rules read, out
of the final GDS, runs the kit's extra deck on the cut and fails on any
marker, on a deck that does not finish, and on a report without the MnFil.a1
and MnFil.b categories. It takes about 15 s. ``make check-fill-rules-fail``
plants on each metal's fill layer a piece 0.99 um wide, two pieces 0.3 um
apart and two that meet at a corner, and passes only when the check fails
on both rules of every metal and passes on the same shapes moved within the
rules:

.. code-block:: text

   fill_rules:   M1Fil.a1: 3 markers, first at (22.000, 22.000) um
   fill_rules:   M1Fil.b: 3 markers, first at (12.150, 21.000) um
   ...
   fill_rules: FAIL, 30 markers under 10 rules
   fill_rules_bad_inputs: the faulty copy failed on M1Fil.a1 M1Fil.b M2Fil.a1 M2Fil.b M3Fil.a1 M3Fil.b M4Fil.a1 M4Fil.b M5Fil.a1 M5Fil.b, as it must
   fill_rules_bad_inputs: the clean copy passed

The whole extra deck was not run on either die. On a 500 um square cut from
the GDS it took 676 s on two threads, and its markers all lay within 10 um
of the cut's edges, where the cut itself splits shapes. The signoff/pending
row names the extra rules that a release leaves out.

The bench at 24 columns
-----------------------

The release runs at 16 columns, so the gearbox's carry of the previous word
is switched off in every sign-off run, and a lost reset of
``previous_word`` (``if (!(!rst_n))`` in ``rtl/patch_engine.sv``, line 197)
passed every test. ``make check-columns`` runs the twelve bench runs on a
copy of the RTL at 24 columns. With the lost reset every run fails with
331 to 36,870 errors, the first ``ptx word: expected 0f231435 sof 0, got
00000000 sof 0`` in the workload run.

On the RTL as it is, seven runs fail at 24 columns on one error alone, the
own side's latency of 21 cycles against the specification's 20:

.. code-block:: text

   columns: listed miss 'latency 21 cycles on the own_last path, above its 20' in 7 runs: 04_frames 05_partner 06_slots 07_level1 08_ring 09_resets 10_pairing
   columns: listed miss 'the own_last path reached 21 cycles over 25 events, not its worst case of 20' in 1 runs: 05_partner
   columns: 5 passed, 7 with listed misses only, 0 failed
   columns: PASS at ENGINE_COLUMNS=24, with listed misses

Both texts stand in ``tests/columns/listed_misses.txt``. The check fails on
any other error and on a listed miss that no run shows, and ``make
check-columns-fail`` shows it failing on the lost reset, an empty list and a
list with an extra miss. The cause of the extra cycle was not looked into,
and no RTL changed.

The release run
---------------

``make signoff`` exited 0 after 3,674 s, with SIGNOFF PASS under the release
bars on both levels (31 checks passed, rebuilt, levels and faults not
applicable) and every own check passed, ``make check-fill-rules`` among them
with no marker. ``make handoff`` exited 0 after 339 s. Every figure equals
r17's:

================================ ================== ==================
Figure                           trigger_summary    compact
================================ ================== ==================
setup, hold slack                +0.508, +0.043 ns  +0.700, +0.062 ns
power at the peak workload       82.60 mW           83.48 mW
IR drop VSS at peak              12.60 mV           13.24 mV
cell area                        1,456,049 um2      1,459,942 um2
DRC markers, router violations   0, 0               0, 0
fill rule markers (own check)    0                  0
GDS sha256                       ``6ba566ea...``    ``16c36d3a...``
================================ ================== ==================

The GDS of ``trigger_summary`` equals byte for byte the one built in the
work tree before the run. The hand-off found the LEF and the pin table of
both levels identical to release 2.1's, and 744 Liberty arcs changed at
each mode and corner with 309 pins of other attributes (368 to 370 on the
compact level), the same counts as r17. Its comparison names the views
"release 3.0", since the default name was changed to 3.1 only after the run.

CI (``.ci/run`` with an empty home folder) passed on a clean clone of commit
cd06f2f, this record, in 894 s, ``make ci`` in 889 s of them, with the bench
at 24 columns, its three bad inputs and the fill rule check's planted faults.

Not run: the kit's whole extra deck on either die, and the fill rule check
on the GDS of releases 1.0 and 1.1.
