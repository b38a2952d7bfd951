Release 2.0
===========

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` and then ``make -j2
handoff`` ran on a clean clone of commit 5390088, with ``build/`` an empty
cache folder and the lock folder beside the clone. The run started at 08:57
(UTC), built the layout from synthesis to its filled GDS by 09:13, ran the
own checks and the sign-off, and ended at 10:22. ``make signoff`` exited
0 after 4,657 s, and ``make handoff`` exited
0 after 413 s, having built and checked the views
and compared them with release 1.1's. CI (``.ci/run``) passed beside it on a
clean clone of the same commit in 1,217 s.

The layout repeats: its final DEF and GDS equal those of run H of r12 byte
for byte, built from the same sources at the same thread count. The GDS has
sha256 ``38dd8a01610d87b9c44ef99f296dcc304e49ce88499ecd8276c9e2254590942f``
(127,815,500 bytes).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 12 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  placement    3 of 3 items passed, 223 s
   PASS  equiv        6 of 6 items passed, 228 s
   PASS  antenna      1 of 1 items passed, 284 s
   PASS  bench        16 of 16 items passed, 292 s
   PASS  crossings    8 of 8 items passed, 306 s
   PASS  grid         7 of 7 items passed, 317 s
   PASS  frozen       4 of 4 items passed, 321 s
   PASS  parasitics   3 of 3 items passed, 400 s
   PASS  electrical   19 of 19 items passed, 400 s
   PASS  slack        39 of 39 items passed, 423 s
   PASS  coverage     3 of 3 items passed, 434 s
   PASS  corners      12 of 12 items passed, 434 s
   PASS  exceptions   3 of 3 items passed, 1240 s
   PASS  clocks       16 of 16 items passed, 1243 s
   PASS  constrained  19 of 19 items passed, 1248 s
   PASS  gatesim      24 of 24 items passed, 1329 s
   PASS  sdc          21 of 21 items passed, 1330 s
   PASS  macros       11 of 11 items passed, 1332 s
   PASS  power        4 of 4 items passed, 1558 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  rtl          7 of 7 items passed, 1922 s
           note: not a full proof: 17 of 46557 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 2369 s
   PASS  routing      6 of 6 items passed, 2398 s
   PASS  mutants      2 of 2 items passed, 2444 s
           note: survivor 0 (all): rtl/patch_engine.sv:902: u_patch_engine.run_phi is never reset
           note: survivor 14 (all): rtl/synchronizer.sv:14: u_config_ring.u_request_sync.first_stage is never reset
           note: survivor 96 (control): rtl/frame_store.sv:229: u_frame_store.active stuck at 1 in 'active & |(bank_ready & take_select)', in the logic of u_frame_store.read_valid
           note: survivor 107 (control): rtl/median_unit.sv:77: u_partner_rx.u_median_unit.last_step is never reset
   PASS  lvs          11 of 11 items passed, 2618 s
   PASS  drc          3 of 3 items passed, 3246 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS trigger_summary: 31 passed; not applicable: rebuilt, levels, faults
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

================================ ================ ================
Figure                           2.0 (r13)        1.1 (r11)
================================ ================ ================
power, peak workload             82.78 mW         103.30 mW
setup WNS, slow corner           +0.364 ns        +0.349 ns
hold WNS, fast corner            +0.067 ns        +0.073 ns
shift mode, setup and hold       +27.43, +0.067   +27.15, +0.073 ns
clock skew, port skew            0.255, 0.063 ns  0.262, 0.069 ns
clk insertion delay, slow        2.393 ns         1.724 ns
IR drop, VSS and VDD             12.6, 12.0 mV    16.1, 15.3 mV
coverage, lines and branches     98.5%, 98.3%     98.3%, 98.0%
mutants, all and control         93.3%, 90.0%     96.7%, 80.0%
latency, largest                 79 cycles        79 cycles
synthesized cells                40,661           38,157
placed cells                     61,388           59,185
clock gates, inferred ones       464, 148         279, 0
DRC markers, router violations   0, 0             0, 0
global route overflow edges      136              46
================================ ================ ================

The frozen check found 0 changes in ports, pins, pin order and outline
against release 1.1's abstract. Its figures of added cells count every cell
against an abstract that holds one macro, and no goal reads them. The
mutant survivors are 0 and 14 of the whole draw and 96 and 107 of the
control draw; 0, ``u_patch_engine.run_phi`` without reset, was replaced by a
proof in release 1.1 and did not end within the proof's time limit here.

Own checks and worst paths
--------------------------

Every own check passed on the layout (``build/flow/own_checks.status`` 0):

.. code-block:: text

   power sources: PASS
   check_floorplan: PASS
     ok    farthest site from a spare flop: 129.1 um at (1883.3, 183.3), limit 150
     ok    farthest site from a spare gate: 131.5 um at (1883.3, 187.1), limit 150
     ok    spares are 4.54% of instances, at least 1%
   spare_distance: PASS
   scan_shift: PASS
   xprop_tb: PASS
     Metal1     39.4    40.5   45.4         5.9           0  (2520, 1623) 45.3% against (2520, 1723) 39.4% ok
     Metal2     29.0    39.2   42.7         9.6           0  (1920, 823) 40.2% against (1920, 923) 30.6% ok
     Metal3     28.7    39.4   42.6        11.0           0  (1420, 1623) 28.7% against (1420, 1723) 39.7% ok
     Metal4     26.7    39.2   42.1        12.3           0  (820, 923) 27.7% against (820, 1023) 40.0% ok
     Metal5     19.8    39.3   42.6        17.2           0  (620, 1723) 37.4% against (620, 1823) 20.2% ok
   density_gradient: PASS
     ok    decap is 61.70% of standard-cell area, at least 5%
   decap_windows: PASS
     ok    spare flops and gates are 3.51% of instances, at least 1%
   spare_share: PASS
     ok    clk skew 0.252 ns, limit 0.300 ns (earliest spare_g4_flop1/CLK, latest u_frame_store.bank_address[5][8]$_DFFE_PP0P_/CLK)
     ok    ring_clk skew 0.070 ns, limit 0.300 ns (earliest u_config_ring.ring_shift[194]$_DFF_PP0_/CLK, latest u_config_ring.ring_holding[78]$_DFF_PP1_/CLK)
   clock_report: PASS
   check-equivalence: PASS, exit 0, 18 s
   taps: PASS, 12 taps (6 VDD, 6 VSS) equal in rail, layer, place and size

The five worst paths on the sign-off's parasitics (``make worst-paths``):

.. code-block:: text

   worst_paths: setup at slow_1p08V_125C on build/signoff/trigger_summary/parasitics/slow_1p08V_125C.spef
   #      slack levels  units                              start                                                      end
   1      0.364     27  u_patch_engine > u_patch_engine    u_patch_engine.row_pointer[3]$_DFFE_PP1P_/Q                u_patch_engine.patch[96]$_DFF_PP
   2      0.376     27  u_patch_engine > u_patch_engine    u_patch_engine.row_pointer[3]$_DFFE_PP1P_/Q                u_patch_engine.patch[97]$_DFF_PP
   3      0.414     30  u_patch_engine > u_patch_engine    u_patch_engine.row_pointer[1]$_DFFE_PP0P_/Q                u_patch_engine.patch[54]$_DFF_PP
   4      0.456      3  u_frame_store > u_frame_store      u_frame_store.bank[5].u_sram.u_macro/A_DOUT[31]            u_frame_store.bank_capture[5][31
   5      0.483     27  u_patch_engine > u_patch_engine    u_patch_engine.row_pointer[1]$_DFFE_PP0P_/Q                u_patch_engine.patch[69]$_DFF_PP
   worst_paths: PASS, 5 paths

   worst_paths: hold at fast_1p32V_m40C on build/signoff/trigger_summary/parasitics/fast_1p32V_m40C.spef
   #      slack levels  units                              start                                                      end
   1      0.059      2  port > u_tower_input               tow_data[121]                                              u_tower_input.port_data[121]$_DFF_PP0_/D
   2      0.067      1  u_patch_engine > u_patch_engine    u_patch_engine.jet_group[2].slot[9].owned.value_q[11]$_DFF_PP0_/Q u_patch_engine.chunk[0].subregion_q
   3      0.067      1  u_patch_engine > u_patch_engine    u_patch_engine.jet_group[2].slot[8].owned.value_q[11]$_DFF_PP0_/Q u_patch_engine.column_upper[40]$_DF
   4      0.069      2  port > u_partner_rx                prx_data[10]                                               u_partner_rx.port_data[10]$_DFF_PP0_/D
   5      0.071      1  u_patch_engine > u_patch_engine    u_patch_engine.jet_group[1].slot[3].owned.value_q[14]$_DFF_PP0_/Q u_patch_engine.upper_last[13]$_DFFE
   worst_paths: PASS, 5 paths

The project's own hold report reads 0.059 ns on ``tow_data[121]``, where the
sign-off's slack check reads +0.067 ns as the worst hold slack. Both are
above 0. The project's report times the port with its own session of the
functional constraints; the sign-off's figure is the one signed off.

Hand-off
--------

.. code-block:: text

   ir_report: PASS
   density_report: PASS
   handoff check: PASS
   handoff_reports_check: PASS
   handoff compare: LEF: identical
   handoff compare: Liberty func slow_1p08V_125C: 744 arcs changed by more than 0.1 ps, 319 pins with other attributes
   handoff compare: pin table: identical
   handoff compare: wrote build/handoff/changes.txt
   release: make handoff exit 0 after 413 s, 2026-12-21T10:22:13Z

The LEF and the pin table equal release 1.1's. The Liberty models moved on
744 arcs and on the input capacitance of 318 or 319 pins, since the clock
tree and the wiring behind the ports are new (Integration notes, section
Release 2.0).

Pictures
--------

The drop map ``doc/images/r13/ir_drop.png`` was drawn by r13's ``make
handoff``. The placed and routed pictures (``doc/images/r13/placed.png`` and
``routed.png``) were drawn by ``make picture doc/images/placed.png
picture-routed`` from run H's stitched and final DEF, whose sha256 equal
r13's, and kept under ``doc/images/r13`` when release 3.0's layout took the
pictures' own names.

Not run
-------

The kit's extra DRC rules were not run, as for earlier releases of over
10,000 cells. No scan patterns were generated. ``make release-rebuild`` was
run with ``RELEASE_GOAL="gds eco-gds"`` beside run H of r12, not with its
whole goal.
