Release 1.0
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then ``make -j2
handoff`` ran on a clean clone of commit bcaa036, with ``build/`` an empty
cache folder. The flow took synthesis to the filled GDS from 18:54 to about
19:06, the project's own checks ran until about 19:11, and the ``signoff``
command with the release bars until 19:52 (``build/signoff/trigger_summary``).
``make signoff`` exited 0 after 3,438 s, and ``make handoff`` exited 0 after
289 s.

Changes since r06
-----------------

The RTL's function is the one frozen at ef43d29, and synthesis gives the same
netlist, so the final DEF equals r06's byte for byte. What changed:

1. The latency budget is derived path by path (20, 48, 79 and 63 cycles), and
   the bench holds every event to its path's figure.
2. A partner that sends faster than its pace is specified, modelled and
   tested; the mutant of the receiver's cut logic that survived in r06 is now
   caught.
3. The RTL asserts the invariants behind the two mutants that are read as
   equivalent, and the four-state check asserts its resets with an edge.
4. The workload run prints the readout link's busy share and its window, and
   power is averaged over that window (r08 chose the accept pattern).
5. The own checks prove the final netlist against the RTL (r07), and the
   worst paths are reported after the sign-off.
6. The box fill finds its room on one thread and the GDS carries no time
   stamps. This did not make the fill repeat (see below).
7. The hand-off gained shift-mode timing models, a physical netlist, the pin
   table, spare list and scan chains, and the IR drop and density reports.
8. The bench's count of the readout queue no longer hits a simulator
   miscompile at one accept in one.

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        16 of 16 items passed, 358 s
   PASS  electrical   19 of 19 items passed, 471 s
   PASS  slack        39 of 39 items passed, 477 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  clocks       16 of 16 items passed, 1026 s
   PASS  coverage     3 of 3 items passed, 1167 s
   PASS  power        4 of 4 items passed, 1191 s
           note: activity is counted from 13768 to 493286 ns of the run's 502417
   PASS  rtl          7 of 7 items passed, 1760 s
           note: not a full proof: 17 of 46410 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1782 s
   PASS  lvs          11 of 11 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 1944 s
   PASS  drc          3 of 3 items passed, 2480 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary: 30 passed; not applicable: frozen, rebuilt, levels, faults

================================ ================ ================
Figure                           r06              r09
================================ ================ ================
setup WNS, slow corner           +0.349 ns        +0.349 ns
hold WNS, fast corner            +0.073 ns        +0.073 ns
shift mode, setup and hold       +27.15, +0.073   +27.15, +0.073 ns
clock skew (sign-off figure)     0.262 ns         0.262 ns
port skew (sign-off figure)      0.069 ns         0.069 ns
power                            100.46 mW        103.30 mW
IR drop, VSS (worst rail)        1.30%, 15.7 mV   1.34%, 16.1 mV
coverage, lines and branches     98.1%, 97.6%     98.3%, 97.9%
mutants, all and control         93.3%, 90.0%     96.7%, 90.0%
latency, largest                 79 cycles        79 cycles
placed cells                     59,185           59,185
DRC markers, router violations   0, 0             0, 0
================================ ================ ================

The power rose by the window alone: over the whole run the layout gives
100.46 mW, and over the frames 103.30 mW (83.57 internal, 19.66 switching,
0.07 leakage). The three mutants that survive are 14 (request synchronizer's
first stage, not equivalent), 96 and 106 (equivalent by the new assertions).

Own checks
----------

Every own check passed in the same ``make signoff``:

.. code-block:: text

   power sources: PASS
   check_floorplan: PASS
   spare_distance: PASS
   scan_shift: PASS
   xprop_tb: PASS
   density_gradient: PASS          Metal5 worst step 18.4 points, limit 25
   decap_windows: PASS             63.01% of cell area, 0 of 450 windows without decap
   spare_share: PASS               392 flops and 1,764 gates, 3.64% of instances
   ok    clk skew 0.191 ns, limit 0.300 ns
   ok    ring_clk skew 0.049 ns, limit 0.300 ns
   clock_report: PASS
   check-equivalence: PASS, exit 0, 16 s

Worst paths
-----------

``make worst-paths`` on the sign-off's parasitics. Levels count every cell
after the launch point, buffers included. Synthesis is flat, so gates carry no
unit's name, and each path is given by the units of its two ends.

.. code-block:: text

   setup at slow_1p08V_125C
   #   slack levels  units                            start > end
   1   0.349      3  u_frame_store > u_frame_store    bank[2].u_sram.u_macro/A_DOUT[48] > bank_capture[2][48]
   2   0.400      3  u_frame_store > u_frame_store    bank[2].u_sram.u_macro/A_DOUT[13] > bank_capture[2][13]
   3   0.462      2  u_frame_store > u_frame_store    bank[2].u_sram.u_macro/A_DOUT[50] > bank_capture[2][50]
   4   0.508      2  u_frame_store > u_frame_store    bank[2].u_sram.u_macro/A_DOUT[51] > bank_capture[2][51]
   5   0.522      2  u_frame_store > u_frame_store    bank[2].u_sram.u_macro/A_DOUT[10] > bank_capture[2][10]

   hold at fast_1p32V_m40C
   #   slack levels  units                            start > end
   1   0.073      5  u_frame_store > u_frame_store    bank_write_data[9] > bank[2].u_sram.u_macro/A_DIN[9]
   2   0.076      1  u_median_unit > u_median_unit    gen_patch[155].value[13] > last_count[4] (SCD)
   3   0.079      2  port > u_partner_rx              prx_data[9] > port_data[9]
   4   0.081      2  port > u_partner_rx              prx_data[10] > port_data[10]
   5   0.081      1  u_median_unit > u_median_unit    gen_patch[157].value[11] > last_count[1] (SCD)

The five setup paths are reads of frame-store bank 2, whose SRAM is the
farthest from its capture registers. The SRAM's clock-to-output at the slow
corner is most of each path, and the ECO's output buffers (on ``A_DOUT[48]``,
``[13]``, ``[51]`` and ``[10]``) add a stage. Capture flops placed against the
bank's pin edge, or an SRAM clock taken earlier off the tree, would move them.

Hold path 1 is the SRAM input hold of the review's finding R9, met with four
delay cells; it moves with the SRAM's clock arrival against the register's.
Paths 2 and 5 are scan links into the median unit's count registers, timed in
the functional mode because the flop's scan input is still a data pin; a
delay cell in the link or a longer chain hop would move them. Paths 3 and 4
are the partner inputs at their 0 ns minimum budget, held by the repair's
input buffers; they move with the clock's insertion delay at the port
registers (0.81 ns at the fast corner).

Hand-off
--------

.. code-block:: text

   handoff check: physical netlist 252958 instances for 252958 in the DEF
   handoff check: pin table 385 pins for 385 in the DEF, north order of pinorder/north.txt (329 pins)
   handoff check: spare list 196 groups for 196 in the DEF, 2352 cells for 2352
   handoff check: scan chains 9 chains, 14309 flops for 14309 scan flops in the DEF, 0 broken links
   handoff check: Liberty func and shift models at slow, typ and fast, 373 pins each
   handoff check: build/handoff/trigger_summary.gds equals build/flow/trigger_summary.final.gds
   handoff check: PASS
   ir_report: VDD 15.26 mV at peak, 19.08 mV at 1.25 times; VSS 16.07 mV, 20.09 mV; target 24 mV: PASS
   density_report: PASS

=================== ======================== ===========
Stage               Time                     Memory
=================== ======================== ===========
synthesis           9 s                      0.35 GB
place and stitch    32 s                     0.64 GB
clock tree          28 s                     1.0 GB
route               394 s                    2.4 GB
ECO                 58 s                     1.8 GB
final and GDS       102 s                    0.9 GB
own checks          about 5 min
sign-off            2,480 s (drc last)
hand-off            289 s
=================== ======================== ===========

Bad inputs
----------

Each check was then run on broken inputs in the same build. ``make
checks-fail`` ran 13 cases in 6 min 43 s, and every one failed as it should
(``checks_bad_inputs: PASS, every broken input failed``), among them:

.. code-block:: text

   ok  check-scan with a chain list one flop short on chain 3: exit 2, 'scan_shift: FAIL'
   ok  check-xprop with event_manager without its 8 resets: exit 2, 'xprop_tb: FAIL'
   ok  check-density with a solid 100 um Metal3 square: exit 2, 'density_gradient: FAIL'
   ok  check-clocks with no parasitics file: exit 2, 'clock_report: FAIL, no parasitics file ...'
   ok  worst-paths with no parasitics folder: exit 2, 'worst_paths: FAIL, missing ...'
   ok  check-equivalence with one XOR gate of last_count[1] inverted: exit 2 after 98 s

``make handoff-check-fail`` first failed in this build: its nine broken views
stopped on the reports' check, then a prerequisite of ``handoff-check``, for
want of a reports folder in each copy, so no view was read. Commit 0cb40ee
took that prerequisite off, and the same target, run again on this build with
that make file, failed every broken view as it should (``handoff_bad_inputs:
PASS, every broken view failed``, 3 min 32 s), and the nine broken report
inputs of the reports' own driver failed as well (``handoff_reports_bad_inputs:
PASS``). ``make handoff-check`` and ``make handoff-reports-check`` passed
again after the change. The CI script passed on a clean clone of bcaa036 in
807 s.

Failed or unchecked
-------------------

- The first release attempt, on commit 28604b3, ran the flow and the own
  checks and then stopped with ``SIGNOFF ERROR: CI and releases compare
  figures with the record``, because it asked for ``--record`` too. The
  record was then written by ``signoff run --only bench,power --record`` on
  the same layout (its final DEF equals this run's), committed as bcaa036,
  and this run compared every figure with it.
- The GDS of this run is not byte for byte the one of an earlier build of the
  same DEF: the Activ and TopMetal1 fill of the die's lower-left corner tile
  varies between builds (61 and 6 boxes), and the cause is not found. The
  hand-off copies this run's GDS, which its DRC and LVS checked.
- Sign-off's notes stand: the kit's extra DRC rules are not run at a release
  of over 10,000 cells, the SRAMs are black boxes to DRC and LVS, glitch
  power is left out, and 17 compare points of the RTL comparison rest on
  random cycles (the own proof covers them).
- No scan pattern was generated and no capture was simulated; the SRAMs have
  no test (see the integration notes).
