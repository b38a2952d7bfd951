Peak workload for power and IR drop
===================================

The requirements define the peak workload as central-collision frames at full
rate during readout. The bench's workload run accepted one event in four at
level 1, so the readout link was idle for part of the run, and the power and
IR figures could sit below the peak. The workload run now takes the accept
pattern as a plusarg (``+accept_every=N``, one event in N, default 4) with
``ro_ready`` held high, and prints the readout link's busy share as
``FIGURE readout_busy_pct``: the cycles with ``ro_valid`` high over the cycles
from the first frame to the last trigger. It also prints the share over the
whole run, which is the window that the power check averages over.

Each pattern ran through the sign-off's power and IR checks on the final
layout that r06 signed off (``build/flow``), with a copy of the configuration
whose ``[power]`` workload named the plusargs, for example ``signoff run
build/cfg/p3.toml --only power,ir --out build/p3 -j 4``, two runs at a time.
The activity log of each run shows the plusarg on its command line and the
pattern's own header counts.

Results
-------

========== ============== ============ ============= ============ ============
Accepted   Readout busy,  Busy, whole  Frames        Headers      Run
           first frame to run          stored        (not         (cycles)
           last trigger                              stored)
========== ============== ============ ============= ============ ============
one in 4   82.8%          80.6%        300           75 (0)       60,415
one in 3   92.8%          90.6%        243           100 (12)     63,046
one in 2   93.8%          91.5%        238           150 (62)     62,586
every one  96.0%          93.5%        92            212 (120)    64,089
========== ============== ============ ============= ============ ============

The frames stored were counted on the RTL in a scratch copy of the bench that
looked inside the design, which the committed bench does not do.

========== ====================== ======== ================ ================ =======
Accepted   Power, mW (internal,   SRAMs,   IR drop VDD      IR drop VSS      Folder
           switching, leakage)    mW
========== ====================== ======== ================ ================ =======
one in 4   100.46 (81.24, 19.14,  34.52    1.242%, 14.9 mV  1.305%, 15.7 mV  p4
           0.07)
one in 3   95.09 (76.23, 18.79,   30.24    1.196%, 14.4 mV  1.254%, 15.0 mV  p3
           0.07)
one in 2   95.15 (76.22, 18.86,   30.10    1.198%, 14.4 mV  1.256%, 15.1 mV  p2
           0.07)
every one  83.47 (65.06, 18.34,   19.57    1.110%, 13.3 mV  1.160%, 13.9 mV  p1x
           0.07)
========== ====================== ======== ================ ================ =======

The folders are under ``build/``. Every run annotated 100% of 215,315 pins
and ran ``clk`` at 8.316 ns. The run of one in four gives exactly r06's
figures (100.459 mW, 15.659 mV), so the new level-1 process in the bench
decides as the old one did.

Cause
-----

A frame takes a slot at its first word and is written to the frame store as
it arrives, whether or not it is later accepted. At one in four the readout
keeps up, so every frame finds a free slot and all 300 are written. Above that
rate, an accepted event holds its slot until its readout ends, which takes
about 680 cycles against 192 for a frame, so the eight slots fill, later
frames go unstored and the writes stop. A tower word writes three SRAM words
while the readout reads at most one word a cycle, so the writes saved outweigh
the extra reads. The SRAM power falls from 34.5 mW to 30.2 mW at one in three
and 19.6 mW at every event, and the total follows it.

One in four is therefore the peak workload and stays the workload run's
default. ``[power]`` now names it (``workload = "test=workload
+accept_every=4"``), so a change of the bench's default cannot move the
sign-off's power without a change to the configuration. A run of the committed
configuration (``signoff run signoff/trigger_summary.toml --only power,ir``,
``build/final``) ran the workload with ``+accept_every=4`` and gave 100.46 mW
and the same drops as ``build/p4``.

IR drop at peak
---------------

The static drop scales with current, so the requirement of 24 mV (2%) a rail
at 1.25 times peak power is the locked 1.6% (19.2 mV of 1.2 V) at peak power.
For one in four:

====== ================ ============= =========
Rail   Drop at peak     Times 1.25    Limit
====== ================ ============= =========
VDD    14.9 mV (1.242%) 18.6 mV       24 mV
VSS    15.7 mV (1.305%) 19.6 mV       24 mV
====== ================ ============= =========

.. code-block:: text

   drop/VDD 1.2421 % (at most 1.6), 14.9 mV at clkbuf_7_37__f_clk (1287.32, 1772.37)
   drop/VSS 1.3049 % (at most 1.6), 15.7 mV at _28523_ (1392.08, 1686.21)

Averaging window
----------------

The power check averages over the whole run, which includes about 1,650
cycles of configuration before the first frame and the last readout after the
last trigger. A further run of one in four with ``[power]`` from 13,768 to
493,285 ns, the first frame to the last trigger (``build/p4w``), gave
103.30 mW (83.57 internal, 19.66 switching, 0.07 leakage) and an IR drop of
1.272% (15.3 mV) on VDD and 1.339% (16.1 mV) on VSS, which is 20.1 mV at 1.25
times that power, within 24 mV. The configuration keeps the whole run for now;
a window would need the bench to print its bounds as figures.

Failures and what was not checked
---------------------------------

Accepting every event fails the bench on the final netlist and on the RTL,
with 8 errors, the first being:

.. code-block:: text

   [15741] ERROR workload: event 49 header lost accept count: expected 1 to 5, got 0

At that rate the readout queue of 16 fills, and some accepts arrive when it
holds exactly 16 with an event on the link, which the bench leaves open as
possibly lost. A header whose count takes one such loss removes the oldest
open loss rather than the one that was lost. When the lost event's header is
later found missing, the bench expects its loss once more. By our reading the
design counts each loss once, as the interface describes, and the fault is in
the bench's bookkeeping, which was not changed here. The power of that pattern
(``build/p1x``) comes from a scratch copy of the project whose bench skipped
the lost-accept count. Nothing else differed, and the check does not act on
the stimulus. The first run with the committed bench (``build/p1``) ended with
the error above and gave no power.

``signoff run signoff/trigger_summary.toml --only bench,coverage``
(``build/s_bench``) passed all 12 runs and printed ``bench_frame_cycles``
192, ``bench_trigger_latency_cycles`` 48 and the new
``bench_readout_busy_pct`` 82.8, which the sign-off marks as recorded.
runs/signoff.csv has no row for it yet, so the record check will report it
until the next whole run with ``--record``. Coverage stayed at 98.1% of lines
and 97.6% of branches. Mutants, gate-level simulation and the rest of the
sign-off were not run.
