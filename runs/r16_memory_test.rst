Memory test: first full pass of both levels
===========================================

Release 3.0 adds the memory test to the RTL (``rtl/memory_test.sv`` and the
selects, datapath reset, ring fields and status crossing around it) and lays
both levels out afresh from one synthesized netlist. This record gives the
layout decision that the first global route forced, the slack of the
changed paths at placement, and the first whole pass through the sign-off of
``trigger_summary`` and ``trigger_summary_compact``. The layouts were built at
commit ca24092 with 8 threads, ``trigger_summary`` was signed off at that
commit and ``trigger_summary_compact`` at 2f40494, whose only change is one
more fault in the bench's slots run, with ``make signoff-level
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``, one level after the other.

The second 640-bit bus
----------------------

The first netlist gave the test a select of its own among the twelve capture
registers, as the plan had it. Each frame bank's 64 capture outputs then went
to two places: the readout's merge and the test's select. Both levels placed
with the test's state and select south of the field's middle, and the capture
bus crossed the column gaps twice. The stitch stage's global route of the
compact layout left 1,023 gcell edges short of tracks, 877 of them on Metal4
near (1800, 633) um, at the column gap beside bank 5, against 1 in release
2.1. ``trigger_summary`` left 341 short, 236 on Metal4 near (1828, 576) um.

.. code-block:: text

   Total          3539318        674918           19.07%             4 /  4 / 1023
   [INFO GRT-9011] Tightest area (1800.0, 633.6) (1828.8, 662.4) um: 169% of what detailed routing can fill; 3.9% of the die is above 100%.

The fix (commit cb88aa3) lets the test's bank select steer the frame store's
merge in place of the held ``take_select``, through a two-input select on the
ten select lines, and gives the test only the merged word, the jet word and
the candidate word, registered before the compare. The capture bus crosses
the field once, as in release 2.0, and the test's reads also pass the
function's merge. The rerun from synthesis gave:

================================ ================== ==================
Figure                           trigger_summary    compact
================================ ================== ==================
synthesized cells                44,333             44,333
stitch stage, edges short        52                 0
route stage, edges short         38                 3
CTS stage WNS, hold              +0.678, +0.100 ns  +0.811, +0.100 ns
router violations                0                  0
================================ ================== ==================

Changed paths at placement
--------------------------

``make bank-register-slack`` times the placed layout with placement
estimates at the slow corner and reports the worst setup slack into each
group of the SRAM interface registers, whose D pins now have the test's
select ahead of them, and into the two registers that take the merged frame
word:

.. code-block:: text

   trigger_summary
     group                           flops   slack ns  worst endpoint
     frame bank enable and write        20      2.186  u_frame_store.bank_enable[7]$_DFF_PP0_/D
     frame bank address                 90      1.549  u_frame_store.bank_address[8][3]$_DFFE_PP0P_/D
     frame bank write data             192      2.189  u_frame_store.bank_write_data[173]$_DFF_PP0_/D
     jet and candidate controls         21      3.480  u_result_store.jet_address[2]$_DFFE_PP0P_/D
     jet and candidate write data       96      2.265  u_result_store.jet_write_data[44]$_DFF_PP0_/D
     readout frame word                128      0.908  u_readout_sequencer.ro_data[46]$_DFFE_PN0P_/D
     memory test word                   64      1.704  u_memory_test.word[46]$_DFFE_PP0P_/D
   trigger_summary_compact
     frame bank enable and write        20      1.338  u_frame_store.bank_enable[3]$_DFF_PP0_/D
     frame bank address                 90      1.302  u_frame_store.bank_address[8][0]$_DFFE_PP0P_/D
     frame bank write data             192      2.674  u_frame_store.bank_write_data[159]$_DFF_PP0_/D
     jet and candidate controls         21      1.662  u_result_store.jet_address[2]$_DFFE_PP0P_/D
     jet and candidate write data       96      2.018  u_result_store.jet_write_data[47]$_DFF_PP0_/D
     readout frame word                128      1.328  u_readout_sequencer.ro_data[8]$_DFFE_PN0P_/D
     memory test word                   64      1.514  u_memory_test.word[40]$_DFFE_PP0P_/D

No interface register is near the clock, and the readout's frame word, which
now passes the merge's select lines, keeps 0.9 ns or more. The memory test
has no region: its word register lands between the merge and the result
SRAMs' capture registers, and the worst setup paths of the final layouts are
the SRAM read paths into the capture registers, as in release 2.0.

trigger_summary
---------------

The first pass ended with the sign-off's verdict PASS and one own check
failed. The floorplan check held the starting utilization to the 53% that
the core was pinned at, and release 3.0's cells fill the frozen core to
54.63%:

.. code-block:: text

   FAIL  outline utilization 54.63% against 53% (synthesized cells with scan and macros)
   signoff: FAIL, own checks exit 2, sign-off exit 0, verdict PASS

The outline is frozen for the drop-in, so the starting utilization is now a
result, not a setting. The check (commit 80c8c8d) holds a pinned core to at
least the utilization it was pinned at, and fails on a pinned core sized for
80%. The own checks then passed on the same layout (``make own-checks`` and
``make signoff-verdict`` at commit 80c8c8d):

.. code-block:: text

   ok    outline utilization 54.63% on a core pinned at 53% (synthesized cells with scan and macros), not below it
   ok    clk skew 0.257 ns, limit 0.300 ns (earliest u_frame_store.bank_address[6][7]$_DFFE_PP0P_/CLK, latest u_config_ring.status_holding[53]$_DFF_PP0_/CLK)
   ok    farthest site from a spare gate: 131.5 um at (1883.3, 187.1), limit 150
   Metal3     24.3    38.2   44.0        18.7           0  (845, 383) 43.6% against (845, 483) 24.9% ok
   check-equivalence: PASS, exit 0, 23 s
   taps: PASS, 12 taps (6 VDD, 6 VSS) equal in rail, layer, place and size
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1107 s
   PASS  gatesim      24 of 24 items passed, 1657 s
   PASS  coverage     3 of 3 items passed, 1604 s
   PASS  mutants      2 of 2 items passed, 2703 s
   PASS  crossings    11 of 11 items passed, 683 s
   PASS  rtl          7 of 7 items passed, 2028 s
   PASS  power        4 of 4 items passed, 1794 s
   PASS  ir           2 of 2 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 3358 s
   PASS  lvs          11 of 11 items passed, 2489 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS trigger_summary: 30 passed; not applicable: rebuilt, levels, faults, record

The record check reads N/A because the run renewed ``runs/signoff.csv``.

trigger_summary_compact
-----------------------

The derivative passed at the first attempt, with the floorplan check already
corrected, and its mutant run took the slots run's new fault (below):

.. code-block:: text

   ok    outline utilization 71.47% on a core pinned at 70% (synthesized cells with scan and macros), not below it
   ok    clk skew 0.240 ns, limit 0.300 ns (earliest u_frame_store.bank_capture[1][27]$_DFF_PP0_/CLK, latest u_frame_store.bank_capture[7][0]$_DFF_PP0_/CLK)
   PASS  frozen       2 of 2 items passed, 414 s
   PASS  mutants      2 of 2 items passed, 2480 s
   PASS  drc          3 of 3 items passed, 3042 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS trigger_summary_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: PASS, own checks exit 0, sign-off exit 0, verdict PASS

Its worst setup path is new: it starts at the test's bank select and runs
through the frame store's merge into the readout's output register, 18
levels across the strip, with +0.532 ns. The path is timed as a real one,
although the readout is held in reset whenever the test's select is active.

Figures
-------

================================ ================ ================ ================
Figure                           3.0 (r16)        compact 3.0      2.0 (r13)
================================ ================ ================ ================
power, peak workload             82.53 mW         83.34 mW         82.78 mW
setup WNS, slow corner           +0.619 ns        +0.532 ns        +0.364 ns
hold WNS, fast corner            +0.074 ns        +0.085 ns        +0.067 ns
shift mode, setup and hold       +25.08, +0.074   +23.90, +0.085   +27.43, +0.067
clk skew (own), port skew        0.257, 0.068 ns  0.240, 0.157 ns  0.252, 0.063 ns
IR drop, VSS and VDD             12.56, 11.74 mV  13.29, 12.61 mV  12.62, 12.05 mV
density step, 20 um, gaps        18.7 (Metal3)    15.8 (Metal5)    33.6 (Metal3)
coverage, lines and branches     98.6%, 98.4%     98.6%, 98.4%     98.5%, 98.3%
mutants, all and control         90.0%, 95.0%     93.3%, 95.0%     93.3%, 90.0%
latency, largest                 79 cycles        79 cycles        79 cycles
synthesized cells                44,333           44,333           40,661
placed cells                     65,557           67,798           61,388
flops                            15,237           15,237           14,358
decap share                      53.0%            9.24%            61.7%
DRC markers, router violations   0, 0             0, 0             0, 0
================================ ================ ================ ================

The crossings check lists the status crossing as its own scheme: one request
synchronizer into the ring domain, 111 qualified bits of the status holding
register, and the acknowledge back.

Mutants
-------

The draw of 30 mutants over all modules and 20 in control logic left four
survivors on ``trigger_summary``:

.. code-block:: text

   survivor 0 (all): rtl/patch_engine.sv:902: u_patch_engine.run_phi is never reset
   survivor 7 (all): rtl/memory_test.sv:329: u_memory_test.compare_bits[35] stuck at 0 in '|compare_bits', in the logic of u_memory_test.failing
   survivor 15 (all): rtl/synchronizer.sv:14: u_config_ring.u_request_sync.first_stage is never reset
   survivor 99 (control): rtl/frame_store.sv:239: u_frame_store.active stuck at 1 in 'active & |(bank_ready & take_select)', in the logic of u_frame_store.read_valid

Survivor 7 is new. Every single-bit fault of the bench sat in the candidate
SRAM, whose words are 32 bits, and the address fault in the jet SRAM makes
whole words wrong, so no failing read had bit 35 alone wrong. The slots run
now also has a cell stuck at 0 in bit 35 of jet word 61, which the function
never writes (commit 2f40494). A copy of the RTL with that mutant fails the
run: the count reads 4 where the model gives 8. The derivative's mutant run, at that commit
with the same draw, caught it too: 28 of 30. The other three survive
since release 2.0; the README gives, for each, the cycle argument why no
port can show it.

Memory test power
-----------------

The sign-off's power check ran on the final layout of ``trigger_summary`` with
the bench's memory run as its workload, averaged over the whole test of all
twelve SRAMs, in a folder of its own:

.. code-block:: text

   signoff run signoff/trigger_summary.toml --only power -D power_run=test=memory \
       -D power_from=memory_test_from_ns -D power_to=memory_test_to_ns --out build/signoff/power_memory_test -j 4
   PASS  power        4 of 4 items passed, 700 s
           note: activity is counted from 41311 to 1.02064e+06 ns of the run's 1.04356e+06
   figures: power_mw=33.636

``make power-breakdown POWER_SIGNOFF=build/signoff/power_memory_test``
splits it: 11.19 mW in the SRAMs, 8.90 mW in the registers, 7.77 mW in the
clock tree and 3.83 mW in the layout's buffers. The test draws 33.64 mW
against 82.53 mW at the peak workload, so its supply current stays well below
the one that the IR sign-off judges. Its SRAM power is above the plan's
estimate of under 10 mW for one access a cycle, since a read costs more than
the estimate took.

Bench run times
---------------

The sign-off ran the twelve runs on the RTL in 20.0 s in all (its figure
``rtl_simulation_s``). One after another in Verilator, as the testbench's
author timed them before the bench landed, they took 39.4 s:

======================================= ====== =========================================
Run                                     s      Test cases
======================================= ====== =========================================
workload                                3.99   none; 381-bit image only
backpressure, gaps                      0.93,  none
                                        0.79
frames, stuck at 1 in the candidates    1.11   candidate SRAM, words around the release
partner                                 2.40   none
slots, address fault and stuck at 0     1.90   jet SRAM, first-edge accesses after release
in the jet SRAM
level1, bit line at 1 in the            0.96   ``test_run`` set in mid-frame and cleared
candidates                                     in mid-test
ring                                    13.20  none
resets, stuck at 0 in the candidates    3.64   skip walk, ``rst_n``, ``ring_rst_n`` and a
                                               new image during a test
pairing                                 1.67   none
powerup, with the reference events      2.23   none
memory                                  6.62   ``test_select`` 0, then the whole test
======================================= ====== =========================================

Worst paths
-----------

``make worst-paths`` on each level's sign-off parasitics, the five worst setup
paths at the slow corner and hold paths at the fast corner:

.. code-block:: text

   worst_paths: setup at slow_1p08V_125C on build/signoff/trigger_summary/parasitics/slow_1p08V_125C.spef
   #      slack levels  units                              start                                                      end
   1      0.619      3  u_frame_store > u_frame_store      u_frame_store.bank[2].u_sram.u_macro/A_DOUT[50]            u_frame_store.bank_capture[2][50]$_DFF_PP0_/D
   2      0.682      2  u_frame_store > u_frame_store      u_frame_store.bank[3].u_sram.u_macro/A_DOUT[22]            u_frame_store.bank_capture[3][22]$_DFF_PP0_/D
   3      0.702      3  u_frame_store > u_frame_store      u_frame_store.bank[4].u_sram.u_macro/A_DOUT[36]            u_frame_store.bank_capture[4][36]$_DFF_PP0_/D
   4      0.715      3  u_frame_store > u_frame_store      u_frame_store.bank[1].u_sram.u_macro/A_DOUT[38]            u_frame_store.bank_capture[1][38]$_DFF_PP0_/D
   5      0.716      2  u_frame_store > u_frame_store      u_frame_store.bank[3].u_sram.u_macro/A_DOUT[19]            u_frame_store.bank_capture[3][19]$_DFF_PP0_/D
   worst_paths: PASS, 5 paths
   worst_paths: hold at fast_1p32V_m40C on build/signoff/trigger_summary/parasitics/fast_1p32V_m40C.spef
   #      slack levels  units                              start                                                      end
   1      0.028      3  port > u_tower_input               tow_data[108]                                              u_tower_input.port_data[108]$_DFF_PN0_/D
   2      0.032      2  port > u_tower_input               tow_data[99]                                               u_tower_input.port_data[99]$_DFF_PN0_/D
   3      0.033      2  port > u_tower_input               tow_data[96]                                               u_tower_input.port_data[96]$_DFF_PN0_/D
   4      0.034      3  port > u_tower_input               tow_data[36]                                               u_tower_input.port_data[36]$_DFF_PN0_/D
   5      0.038      2  port > u_tower_input               tow_data[98]                                               u_tower_input.port_data[98]$_DFF_PN0_/D
   worst_paths: PASS, 5 paths

.. code-block:: text

   worst_paths: setup at slow_1p08V_125C on build/signoff/trigger_summary_compact/parasitics/slow_1p08V_125C.spef
   #      slack levels  units                              start                                                      end
   1      0.532     18  u_memory_test > u_readout_sequencer u_memory_test.bank3[1]$_DFF_PP0_/Q                         u_readout_sequencer.ro_data[34]$_DFFE_PN0P_/D
   2      0.555      1  u_frame_store > u_frame_store      u_frame_store.bank[5].u_sram.u_macro/A_DOUT[0]             u_frame_store.bank_capture[5][0]$_DFF_PP0_/D
   3      0.590      1  u_frame_store > u_frame_store      u_frame_store.bank[5].u_sram.u_macro/A_DOUT[1]             u_frame_store.bank_capture[5][1]$_DFF_PP0_/D
   4      0.595      1  u_frame_store > u_frame_store      u_frame_store.bank[5].u_sram.u_macro/A_DOUT[7]             u_frame_store.bank_capture[5][7]$_DFF_PP0_/D
   5      0.595      1  u_frame_store > u_frame_store      u_frame_store.bank[5].u_sram.u_macro/A_DOUT[6]             u_frame_store.bank_capture[5][6]$_DFF_PP0_/D
   worst_paths: PASS, 5 paths
   worst_paths: hold at fast_1p32V_m40C on build/signoff/trigger_summary_compact/parasitics/fast_1p32V_m40C.spef
   #      slack levels  units                              start                                                      end
   1      0.085      2  u_frame_store > u_patch_engine     u_frame_store.bank_write_data[68]$_DFF_PP0_/Q              u_patch_engine.cand_tag[0]$_DFF_PN0_/SCD
   2      0.085      1  u_memory_test > u_frame_store      u_memory_test.test_fail[9]$_DFF_PP0_/Q                     u_frame_store.bank_address[8][5]$_DFFE_PP0P_/SCD
   3      0.087      1  u_config_ring > u_config_ring      u_config_ring.core_staging[24]$_DFF_PP0_/Q                 u_config_ring.core_staging[25]$_DFF_PP0_/SCD
   4      0.088      2  u_partner_rx.u_median_unit > u_partner_rx.u_median_unit u_partner_rx.u_median_unit.gen_patch[24].value[12]$_DFF_PN0_/Q u_partner_rx.u_median_unit.gen_patch[26].value[12]$_DFF_PN0_/SCD
   5      0.090      1  u_memory_test > u_frame_store      u_memory_test.test_fail[11]$_DFF_PP0_/Q                    u_frame_store.bank_address[8][8]$_DFFE_PP0P_/SCD
   worst_paths: PASS, 5 paths

The project's hold report times the ports with its own session of the
functional constraints, so its +0.028 ns on ``tow_data[108]`` stands beside
the sign-off's +0.074 ns. The compact layout's worst hold paths are scan
links into the SRAM interface registers.

Release bars on trigger_summary
-------------------------------

After the record commit, ``signoff run signoff/trigger_summary.toml --release
--out build/signoff/release_probe_main -j 12`` ran on the same layout of
``trigger_summary`` with the bench of commit 2f40494. It is not the release
run: the layout was not rebuilt on a clean clone, and the derivative was not
run this way.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2464 s
           note: survivor 0 (all): rtl/patch_engine.sv:902: u_patch_engine.run_phi is never reset
           note: survivor 15 (all): rtl/synchronizer.sv:14: u_config_ring.u_request_sync.first_stage is never reset
           note: survivor 99 (control): rtl/frame_store.sv:239: u_frame_store.active stuck at 1 in 'active & |(bank_ready & take_select)', in the logic of u_frame_store.read_valid
   PASS  drc          3 of 3 items passed, 3037 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS trigger_summary: 31 passed; not applicable: rebuilt, levels, faults

Survivor 7 is caught here too (28 of 30), and the figures lie within 2% of
the ones that r16 recorded.

Pictures
--------

The routed layouts of both levels and their drop maps, drawn from r16's final
DEF files and sign-off results (``make picture-routed`` and ``make
handoff-level HANDOFF_REPORTS_RUN=r16``):

.. image:: ../doc/images/routed.png
   :alt: Routed layout of trigger_summary, release 3.0

.. image:: ../doc/images/trigger_summary_compact_routed.png
   :alt: Routed layout of trigger_summary_compact, release 3.0

.. image:: ../doc/images/ir_drop.png
   :alt: Static drop of trigger_summary at the peak workload

.. image:: ../doc/images/trigger_summary_compact_ir_drop.png
   :alt: Static drop of trigger_summary_compact at the peak workload

Not run here
------------

The hand-off views of both levels were built from r16's layouts after the
sign-off (``make handoff-level LEVEL=... HANDOFF_REPORTS_RUN=r16``) and
compared with release 2.1's: the LEF and the pin table of each level are
identical, and 744 Liberty arcs changed at each mode and corner. The release run r17 has not been
made, and the IR drop during a memory test was not run on its own.
