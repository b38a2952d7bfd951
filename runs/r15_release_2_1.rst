Release 2.1
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then ``make -j2
handoff`` ran on a clean clone of commit 2654083, with ``build/`` an empty
cache folder and the lock folder beside the clone. The run started at 14:39
(UTC) and built and signed off ``trigger_summary`` and then
``trigger_summary_compact``, each from synthesis to its filled GDS, its own
checks and the sign-off under the release bars.

Both levels ended in SIGNOFF PASS under the release bars, with every own
check passed, and ``make signoff`` exited 0 after 8,340 s (16:58). Release
2.0's GDS rebuilt to its released sha256, and the derivative's GDS equals
that of run r14's recorded pass byte for byte (sha256
``e6320dbc37adc6be2990e3c6653b8de2a830fe349c6aec4bd22f9c84aec46115``), so its
figures repeat r14's. ``make -j2 handoff`` then built the views of both levels, checked each
against its layout and compared them, and exited 0 after 809 s (17:13).

Release 2.0's level
-------------------

The rebuilt GDS of ``trigger_summary`` equals release 2.0's, and its figures
repeat run r13's:

.. code-block:: text

   check-release-2.0: PASS, build/flow/trigger_summary.final.gds sha256 38dd8a01610d87b9c44ef99f296dcc304e49ce88499ecd8276c9e2254590942f
   PASS  frozen       4 of 4 items passed, 369 s
   PASS  power        4 of 4 items passed, 1512 s
   PASS  drc          3 of 3 items passed, 3101 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary: 31 passed; not applicable: rebuilt, levels, faults
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

Its power is 82.78 mW, its setup slack +0.364 ns, its hold slack +0.067 ns
and its worst drop 12.62 mV, as in r13.

The derivative
--------------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 409 s
   PASS  power        4 of 4 items passed, 1494 s
   PASS  drc          3 of 3 items passed, 2962 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary_compact: 31 passed; not applicable: rebuilt, levels, faults
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

================================ ================ ================
Figure                           compact (r15)    2.0 (r15)
================================ ================ ================
die area                         4,292,391 um2    5,585,482 um2
power, peak workload             82.03 mW         82.78 mW
setup WNS, slow corner           +0.668 ns        +0.364 ns
hold WNS, fast corner            +0.103 ns        +0.067 ns
IR drop, worst rail              13.25 mV         12.62 mV
sign-off clock and port skew     0.279, 0.057 ns  0.255, 0.063 ns
DRC markers                      0                0
================================ ================ ================

Hand-off
--------

.. code-block:: text

   handoff: level trigger_summary
   handoff compare: LEF: identical
   handoff compare: pin table: identical
   handoff: level trigger_summary_compact
   handoff_reports_check: PASS
   handoff compare: LEF: 384 pins and 14 obstruction shapes differ
   handoff compare: pin table: 768 lines differ
   make handoff exit 0 after 809 s

The views of ``trigger_summary`` equal release 1.1's in LEF and pin table, as
in r13. The derivative's differ from them in every pin but the west VSS tap
at y = 325.08 um, as its outline and pins are its own, and in 744 Liberty
arcs a mode and corner. The hand-off reports carry the run names r13 and r14
in their headers, the runs whose layouts and figures they repeat; they were
made in r15.

Not run in this record: CI on the release commit. It passed on commit
06dad58 (r14), whose sources differ from 2654083 only in the IR report's tap
regions, one of its broken inputs, and the records.

After the release
-----------------

CI (``.ci/run``) passed in 1,251 s on a clean clone of commit 2c433f3, the
commit that adds this record; its sources differ from 2654083 in the
metal-only tools' build folder per level and in documents and records.

A shared-lines finder (runs of six or more equal or same-shape lines) was run
on ``flow/`` and ``scripts/`` at commit 2c433f3, after the release run and not
before it. It listed 11 pairs in ``flow/`` and 19 in ``scripts/``. The list
was read, and the lines of the pairs between stage scripts and of the pair in
the settings; none is a copied stage script. Between the Tcl stage scripts the
pairs are their six-line heads, which source the common settings and the
level's and read the stage's database; the GDS merge and the refill share
their last eight lines, which write the file. The pair in the settings is
``flow/settings/floorplan.tcl`` against the derivative's three-column
candidate, which both list the same macro rows, in the same order. The other
pairs lie within or between check, report and bad-input scripts; the longest
are eleven equal lines shared by the hand-off's two bad-input scripts and a
fourteen-line shape within the power breakdown's script.

A probe, not a project check: the kit's antenna deck changed to count a
driver's diffusion only where the metal being judged already joins it (the
stricter copy that the sign-off tool's notes on closing give) ran once on each
final GDS of this record, on 4 threads: 0 markers in each of its 31 rules, in
2,052 s for the derivative and 2,471 s for ``trigger_summary``. The copy is
not committed and was not run on a bad input, so its zero is no verdict; it
found nothing that the sign-off's antenna check passes over.
