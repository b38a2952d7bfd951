Release 3.0
===========

Release 3.0 is the memory test of r16 with a mended partner receiver. This
record gives the fault and its mend, the layout change that the mended
netlist needed, the figures renewed on the new layouts, and the release run:
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then ``make -j2
handoff`` on a clean clone of commit c1a38c7, with ``build/`` an empty cache
folder and the lock folder beside the clone.

The partner receiver
--------------------

The receiver named the owner of a received frame, the search of its words
and the held result by configuration entry and a one-bit generation, and kept
those names after the event had ended. Two later frame starts on the same
entry bring the generation back, so the old name then fits an unrelated
event. In the first case a partner chip is reset after 20 sum words of event
n; event n + 4's header then cuts n's frame and marks n + 4 missing although
its own partner frame is on time. In the second, three one-word frames move
a late event's entry on twice, and the next event takes the late frame's
median without an error. Releases 1.0 to 2.1 have the same receiver.

Commit 75ccc81 drops each name in the cycle after its event ends, before a
second start can reuse it: the receiver's pairing, the done tag that starts
the search, a new flag beside the search tag, and the held result. The
pairing run ends with both cases and checks each stated outcome at the
trigger and in the readout header. On the old receiver:

.. code-block:: text

   [33171] ERROR pairing: event 29: trg_valid at edge 33171 with trg_error 1, expected at edge 33212 with trg_error 0
   [33575] ERROR pairing: event 29: header word 0 flags 49, expected 41
   [33576] ERROR pairing: event 29: header word 1 median 0 with N 0, expected 19327 with N 165
   [35485] ERROR pairing: event 5: trg_valid at edge 35485 with trg_error 0, expected at edge 35494 with trg_error 1
   [35889] ERROR pairing: event 5: header word 0 flags 41, expected 51
   [35890] ERROR pairing: event 5: header word 1 median 19568 with N 165, expected 0 with N 0
   BENCH FAIL event 29: trg_valid at edge 33171 with trg_error 1, expected at edge 33212 with trg_error 0

On the mended one:

.. code-block:: text

   [34310] outcomes: 2 events checked at their trigger, 1 of them in their header
   [36592] outcomes: 2 events checked at their trigger, 1 of them in their header
   summary: 36592 cycles, 59 triggers, 24 headers (2 not stored), 0 errors
   BENCH PASS

The expected median of the first case comes from the bench's own median
model of the partner frame that it sends. The cases are matched to triggers
and headers by their ``tow_sof`` edge through the scoreboard's event list.
The checks of the late events n and A pass on the old receiver as well; they
confirm the set-up.

Release 2.0's RTL fails both cases, so ``make lockstep`` closes the pairing
run's window at the first rise of the bench's flag ``ended_event_cases``,
where the cases begin, and still compares the run's first 30,389 ``clk``
edges and every other run as before:

.. code-block:: text

   lockstep: 12 passed, 0 failed
   lockstep: PASS, 12 runs in 45 s

Without the flag the pairing run differs first at ``clk`` edge 33171
(``trg_valid``), in the first case. ``make lockstep-fail`` still catches each
broken copy.

The channel between banks 2 and 5
---------------------------------

The mended netlist has 43,411 cells against 44,333, one flop more. Laid out
with r16's settings, the route stage's global route of ``trigger_summary``
stopped:

.. code-block:: text

   [WARNING GRT-9012] 2% of the die asks for more than detailed routing can fill, up to 157% near (1108.8, 576.0) um. With 2390 tracks over 115% and 314 gcell edges short of free tracks
   [WARNING GRT-1285] 872 nets must cross the edge of the area from (1101.6, 482.4) to (1864.8, 576.0) um, but at these settings the router counts 818 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

The same flow on r16's commit gave r16's 38 edges short at that stage, so
the cause is the new placement, not the machine. The area is the channel
between banks 2 and 5 of the middle column, whose pins face it. About 1,550
cells sat in the channel at the 50% density cap, most of them logic with no
pin on either SRAM, and their nets leave it across its edge: 834 crossing
nets against 750 on r16's placement, most of the difference in rebuffered
nets and registers placed outside that drive SRAM pins inside. Each candidate
was built to the route stage's global route:

================================================ ================================
Candidate                                        route stage's global route
================================================ ================================
r16's settings                                   314 edges short, stopped
bank registers at their SRAM's pins, gate groups 325 edges short, stopped
routability-driven global placement              the same placement, 314 short
channels at 30%                                  103 edges over
channels at 20%                                  0 over, setup +0.587 ns
================================================ ================================

Commit 059f1fe keeps logic to 20% of each channel on ``trigger_summary``
(``flow/settings/trigger_summary/place.tcl``). The stitch stage then leaves 59
edges short (tightest 128%), the route stage none, and the router ends with
0 violations. The derivative routed at its own settings (stitch stage 3
edges short, router 0 violations) and keeps them.

Renewed figures
---------------

The new layouts move the recorded figures by more than the 2% that the
sign-off's record check allows. They were renewed (commit 28aa3bd) by
``signoff run ... --only lock,design,structure,size,frozen,placement,macros,
grid,routing,antenna,power,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions,goals,record --record`` on each level's layout in the
work tree, which the release run then rebuilt byte for byte (final DEF and
GDS of ``trigger_summary`` with equal sha256). Only the goals check failed
there, because the bench's figures were not measured in those runs, and the
bench's figures did not change.

The memory test's power on the new layout of ``trigger_summary``, by the
sign-off's power check with the whole-test run as its workload (``signoff run
signoff/trigger_summary.toml --only power -D power_run=test=memory -D
power_from=memory_test_from_ns -D power_to=memory_test_to_ns``), is 33.36 mW,
against 33.64 mW on r16's layout.

A run of bench, coverage and mutants on ``trigger_summary`` before the
release run gave lines 98.6%, branches 98.5%, mutants 96.7% (29 of 30) and
control mutants 95.0% (19 of 20), with the two survivors that the README
argues cannot show at a port:

.. code-block:: text

   note: survivor 15 (all): rtl/synchronizer.sv:14: u_config_ring.u_request_sync.first_stage is never reset
   note: survivor 99 (control): rtl/frame_store.sv:239: u_frame_store.active stuck at 1 in 'active & |(bank_ready & take_select)', in the logic of u_frame_store.read_valid

The release run
---------------

``make signoff`` started at 07:28 (UTC) and exited 0 at 08:26, after 3,452 s,
with both levels built from synthesis to the filled GDS, their own checks
passed and SIGNOFF PASS under the release bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  drc          3 of 3 items passed, 1190 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS trigger_summary_compact: 31 passed; not applicable: rebuilt, levels, faults
   signoff: level trigger_summary
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS
   signoff: level trigger_summary_compact
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

``trigger_summary`` ended in ``SIGNOFF PASS trigger_summary: 31 passed; not
applicable: rebuilt, levels, faults`` in the same run. Own checks:

.. code-block:: text

   ok    outline utilization 54.50% on a core pinned at 53% (synthesized cells with scan and macros), not below it
   ok    clk skew 0.279 ns, limit 0.300 ns (earliest u_partner_rx.u_median_unit.gen_patch[152].value[6]$_DFF_PN0_/CLK, latest u_frame_store.bank_capture[2][5]$_DFF_PP0_/CLK)
   Metal4     20.0    37.1   44.6        19.4           0  (1959, 623) 20.1% against (2059, 623) 39.5% ok
   ok    decap is 51.29% of standard-cell area, at least 5%
   ok    farthest site from a spare gate: 131.5 um at (1883.3, 187.1), limit 150
   check-equivalence: PASS, exit 0, 12 s
   taps: PASS, 12 taps (6 VDD, 6 VSS) equal in rail, layer, place and size
   trigger_summary_compact
   ok    clk skew 0.250 ns, limit 0.300 ns
   Metal2     25.8    36.6   42.6        14.3           0  (1600, 1023) 42.4% against (1700, 1023) 28.2% ok
   ok    decap is 10.49% of standard-cell area, at least 5%

================================ ================== ================== ==================
Figure                           trigger_summary    compact            trigger_summary r16
================================ ================== ================== ==================
power, peak workload             82.60 mW           83.48 mW           82.53 mW
setup WNS, slow corner           +0.508 ns          +0.700 ns          +0.619 ns
hold WNS, fast corner            +0.043 ns          +0.062 ns          +0.074 ns
IR drop VSS, VDD at peak         12.60, 11.78 mV    13.24, 12.77 mV    12.56, 11.74 mV
largest density step             19.4 (Metal4)      14.3 (Metal2)      18.7 (Metal3)
coverage, lines and branches     98.6%, 98.5%       98.6%, 98.5%       98.6%, 98.4%
mutants, all and control         96.7%, 95.0%       96.7%, 95.0%       90.0%, 95.0%
bench on the RTL (sign-off)      11.9 s             8.3 s              20.0 s
DRC markers, router violations   0, 0               0, 0               0, 0
================================ ================== ================== ==================

The worst setup paths are the SRAM read paths into the capture registers, as
in r16 (+0.508 ns into ``u_frame_store.bank_capture[2][37]``). The worst hold
path of ``trigger_summary`` is a scan link between two capture registers
(+0.043 ns), and of the derivative the port ``tow_data[108]`` (+0.044 ns in
the project's own session).

Hand-off
--------

``make -j2 handoff`` ran from 09:31 to 09:39 (493 s) and exited 0:

.. code-block:: text

   handoff: level trigger_summary
     PASS VDD: 11.78 mV at peak, 14.73 mV at 1.25 times, target 24 mV
     PASS VSS: 12.60 mV at peak, 15.75 mV at 1.25 times, target 24 mV
   handoff_reports_check: PASS
   handoff compare: LEF: identical
   handoff compare: Liberty func slow_1p08V_125C: 744 arcs changed by more than 0.1 ps, 309 pins with other attributes
   handoff compare: pin table: identical
   handoff: level trigger_summary_compact
     PASS VDD: 12.77 mV at peak, 15.97 mV at 1.25 times, target 24 mV
     PASS VSS: 13.24 mV at peak, 16.55 mV at 1.25 times, target 24 mV
   handoff compare: LEF: identical
   handoff compare: pin table: identical

Each timing view was written in a session of its own, one corner and mode at
a time. The pictures in ``doc/images`` were drawn from this run's final DEF
files and IR results.

Not run in this record: the memory test's power in the release run itself
(it was measured on the work tree's layout, whose final DEF and GDS equal the
release run's), the stricter antenna probe of r15, and the twelve bench runs
one after another. The sign-off's own bench figure is 11.9 s, against 20.0 s
in r16 on the machine of that run, and the pairing run's instruction count
(callgrind) rose by 20.5% with the two cases, so the bench stays within its
40 s on r16's measure only by estimate (about 39.7 s).

After the run
-------------

CI on the landing of commit de7e396, this record, passed in 840 s.

The layout of ``trigger_summary`` was rebuilt on commit 66bd912 (``make
layout``, 43,411 synthesized cells) and the sign-off's power check repeated
on it with both workloads, each followed by ``make power-breakdown``. The
peak workload gave 82.599 mW and the whole memory test 33.359 mW, as in this
run, and the breakdowns by part are the README's columns for this run.

The twelve bench runs were then timed one after another on commit 66bd912,
whose RTL and bench equal this run's. A bench-only sign-off run (``signoff
run signoff/trigger_summary.toml --only bench``, 16 of 16 items passed, its
own figure 10.3 s) built the bench, and each run's command file was repeated
in turn, with a layout run beside it on the same machine. Every run ended in
BENCH PASS, and together they took 9.4 s:

============================================= ======
Run                                           s
============================================= ======
workload                                      0.90
backpressure                                  0.25
gaps                                          0.32
frames, stuck at 1 in the candidates          0.42
partner                                       0.60
slots, address fault in the jet SRAM          0.38
level1, bit line at 1 in the candidates       0.43
ring                                          2.76
resets, stuck at 0 in the candidates          0.79
pairing                                       0.48
powerup                                       0.50
memory                                        1.59
============================================= ======

The 39.4 s in r16 came from another build of the bench whose options are not
on record (its ring run took 13.2 s), so the two measures are not compared.
