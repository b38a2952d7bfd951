Power of release 1.1, and the levers of 2.0
===========================================

Release 2.0 must draw at most 87.8 mW at the peak workload, 15% below the
103.30 mW of release 1.1 (run r11), with the workload, its window and the
activity source of the sign-off's power check unchanged. This record gives
where release 1.1's power goes, the levers planned from that, and each
lever's figure from the sign-off's power check on a layout.

Where 1.1's power goes
----------------------

``make power-breakdown`` on r11's power run of the ECO level (the layout of
release 1.1) puts every instance into one row. Its sum equals the sign-off's
103.303 mW and the internal, switching and leakage split to 0.0000%.

======================== ========= ======== =======
Row                      Instances Total mW Share %
======================== ========= ======== =======
SRAM macros              12        35.94    34.8
registers                14,309    37.43    36.2
clock tree buffers       2,847     13.57    13.1
spare flops              392       1.98     1.9
clock gates              279       0.73     0.7
synthesized logic        21,215    3.98     3.8
buffers added by layout  15,565    9.62     9.3
fill, decap, ties, rest  198,339   0.05     0.1
total                    252,958   103.30   100.0
======================== ========= ======== =======

The SRAMs take 3.45 writes and 0.85 reads a cycle: three writes of a tower
word into the frame banks while a frame arrives, the jet and candidate
writes, and the readout's reads of one event in four. The Liberty charges a
write about 80 pJ and an enabled idle cycle nothing, so the 35.94 mW are set
by the function. The cut has to come from the 67.36 mW outside the macros,
15.50 mW of it, or 23%.

The clock network draws 41.04 mW of that. Its parts, with the clock pin of
a flop priced at 5.037 uW at clk's rate (the internal power of a spare flop,
whose other inputs are tied) and scaled by the flop's own clock rate:

========================================== ========= ========
Part                                       Instances Total mW
========================================== ========= ========
tree buffers of clk ahead of the gates     625       9.90
tree buffers of clk behind a gate          2,052     3.53
tree buffers of ring_clk                   170       0.14
clock gates                                279       0.73
register clock pins (estimate)             14,309    24.75
spare flops                                392       1.98
========================================== ========= ========

Of the 14,309 registers, 11,210 sit behind gates and 3,099 are clocked in
every cycle. The ungated ones account for 15.57 mW of the clock-pin estimate.

=================== ====== ======== ===========
Unit                Gated  Ungated  Clock share
=================== ====== ======== ===========
partner_rx          4,515  469      41%
event_manager       1,752  75       92%
patch_engine        1,661  367      70%
config_ring         1,205  17       92%
compare_unit        1,036  406      106%
readout_sequencer   650    120      70%
result_store        199    120      87%
frame_store         192    844      99%
partner_tx          0      242      99%
tower_input         0      435      74%
=================== ====== ======== ===========

The clock share is the clock-pin estimate over the registers' internal power.
It passes 100% in the compare unit because a flop's clock-pin energy depends
on its state, and the spare flops that price it sit in reset.

The register groups that drew the most:

=============================================== ===== ===== ========== ==========
Group                                           Flops mW    Clock      Q toggles
                                                            duty       a cycle
=============================================== ===== ===== ========== ==========
u_partner_rx.u_median_unit.gen_patch[*].value   2,970 5.11  0.099      0.025
u_patch_engine.row_buffer                       576   4.36  0.999      high
u_frame_store.bank_capture                      640   2.91  1 (none)   0.028
u_partner_rx.gen_queue[*].stored                1,056 2.22  0.004      low
u_tower_input.word_data, port_data              384   3.06  1 (none)   high
u_frame_store.bank_write_data                   192   1.47  0.999      high
u_patch_engine.patch                            224   1.84  0.999      high
u_partner_tx.count_word, queue_word             194   0.96  1 (none)   low
=============================================== ===== ===== ========== ==========

The patch array and the word queue draw most of their power with the clock
stopped: their D pins follow a shared input bus in nearly every cycle, and a
scan flop's D pin costs about 41 fJ a toggle. The buffers added by the layout
are mostly rebuffering (4.72 mW) and slew repair (3.84 mW) of long nets, 5.88
mW of them on the frame store's write and read buses.

Levers
------

Each lever was planned with an estimate from these tables and then measured
by the sign-off's power check (``signoff run signoff/trigger_summary.toml
--only power``) on a whole layout, from synthesis to the filled GDS, built
with four threads. Each run changes one thing against the one before it.

=== ============================================== =========== ========= ==============
Run Change                                         Estimate mW Power     Kept
=== ============================================== =========== ========= ==============
A   release 1.1's RTL and flow, laid out afresh    none        103.52 mW reference
B   clock tree clusters of 24 sinks in place of 8  2 to 4      not run   no
C   spare flops clocked through a gate held shut   2.3         102.19 mW yes, -1.33 mW
D   power recovery on the slack after setup repair 1 to 2      102.19 mW no, 0.00 mW
E   clock gates inferred by synthesis              3.3         99.15 mW  yes, -3.04 mW
F   first RTL changes (below)                      14.6        85.10 mW  yes, -14.05 mW
G   placement and repair pricing power             1 to 2      85.37 mW  no, +0.27 mW
H   second RTL changes (below), the 2.0 RTL        2.6         82.78 mW  yes, -2.32 mW
=== ============================================== =========== ========= ==============

* B built the same tree as A (2,835 buffers against 2,819): the sign-off's
  fan-out limit of 8 on IHP, which the tree keeps to on clocks too, bounds a
  cluster before the cluster size does. Its power run was stopped.
* C: each spare group's two flops hang on an ``sg13g2_slgcp_1`` whose enable
  is the first flop's output, held at 0 by its tied reset. A tie cell on the
  enable would make timing see the gated clock as a constant and leave the
  flops unclocked, which the flow's own constraint check refused. A spare
  counts as taken only when it drives a cell outside its group. The release
  layout puts the gate's test enable on ``scan_en``, as on every clock gate,
  which the own scan check asks; run C had it tied low.
* D: ``repair_timing -recover_power 100`` after setup repair at the clock
  tree and global route stages resized 1,601 and 438 cells down and moved
  nothing measurable.
* E: see Inferred clock gates below.
* G: ``set_opt_config -area_per_power 1`` before placement cost 0.27 mW and
  0.32 ns of setup slack.

The RTL changes, each in a commit of its own with its reason, and the change
of their registers' power between runs E and F from ``make
power-breakdown`` (the registers alone; the tree behind them fell by 2.48
mW as well):

=================================================== ======== ==========
Change                                              Estimate Measured
=================================================== ======== ==========
engine row buffer as a ring of three step entries   2.7      -2.03 mW
frame-store capture clocked only when data arrive   2.5      -2.46 mW
engine subregion accumulator, one entry a step      0.6      -0.32 mW
median patch entries see the bus only on their row  3.1      -2.92 mW
word queue input held between pushes                2.0      -1.94 mW
partner port and stage data loaded only when valid  0.29     -0.31 mW
median counts, rank and results behind one gate     0.49     -0.16 mW
partner result fields behind a gate                 0.22     -0.23 mW
subregion row buffer slots see their own word only  0.13     -0.00 mW
partner pairing counts behind a gate                0.55     -0.09 mW
=================================================== ======== ==========

The second set, in the 2.0 RTL as well: the compare unit's issue, subtract
and descriptor fields clocked only when an event enters each stage
(estimate 1.4 mW), the result store's capture registers clocked only when a
read's data arrive (0.33 mW), and the partner sender's count and word queue
entries clocked only when each loads (0.9 mW). Run H is the whole ``make
signoff SIGNOFF_FLAGS=--record`` of the 2.0 sources at eight threads, which
renewed ``runs/signoff.csv`` and ended in SIGNOFF PASS with the lock check
not applicable (no lock folder beside that clone). Its layout also puts the
spare clock gates' test enable on ``scan_en``.

=========================== ========== ==========
Part (make power-breakdown) r11, 1.1   run H, 2.0
=========================== ========== ==========
SRAM macros                 35.94      35.94
registers                   37.43      22.09
clock tree buffers          13.57      10.36
clock gates                 0.73       1.22
spare flops and their gates 1.98       0.35
synthesized logic           3.98       3.66
buffers added by layout     9.62       9.11
fill, decap, ties           0.05       0.05
total                       103.30     82.78
=========================== ========== ==========


Not tried: moving the readout's logic into the empty north-east beside its
pins, the hold buffers (0.32 mW in all) and the clock tree's buffer sizes.

Inferred clock gates
--------------------

Cause
~~~~~

Synthesis keeps an enable as a multiplexer when the register that drives it
has a clear that synthesis can't time and that is not a reset input. Every
core register is cleared by the reset synchronizer's output, which in test mode
passes ``rst_n`` straight through (``rst_n_out = scan_mode ? rst_n_in :
second_stage``). The functional constraints leave ``scan_mode`` without an
input delay and put ``rst_n`` under a maximum delay, so that clear is untimed,
and since every enable of the core comes from such registers, no register at
all got a gate. Small test designs showed the same: an enable from a register
behind the bypass got no gate, one from a port or from a register behind a
synchronizer without the bypass did, and timing both ports was enough.

The RTL was left as it is. Removing the bypass would give synthesis a plain
clear, but it would also take the reset away from the tester in scan mode.

Fix
~~~

* ``constraints/synth.sdc`` reads the functional mode and, for synthesis
  alone, times ``rst_n`` and ``scan_mode`` from ``clk`` in place of the reset
  exceptions. Layout and sign-off keep ``constraints/func.sdc``. The
  assertion of the reset stays asynchronous, but every register behind a gate
  is cleared by the same net as the registers that drive its enable.
* Synthesis infers gates on ``sg13g2_slgcp_1`` with 4 to 16 bits behind a
  gate (``SYNTH_GATE_BITS=4:16``). The registers keep their names. The
  settings tried and their figures are in tools/README.rst.
* Synthesis ties the scan enable of the gates that it infers low, so the
  floorplan stage now moves ``SCE`` of every clock gate onto ``scan_en``
  after the scan swap::

      Scan swap: 14309 flops on scan masters
      Scan swap: 144 clock gates moved onto scan enable

In run E the 144 inferred gates took 934 register bits, open 21% of the
cycles on average, and the tree behind them; the flops saved 2.86 mW and the
clock buffers 0.72 mW, and the new gates draw 0.44 mW. Equivalence of the
synthesized and the placed netlist with the RTL passed without extra hints,
and a copy with one inferred gate held open failed it.

RTL freeze
----------

The 2.0 RTL was frozen at commit 798c367, with the levers of runs F and H
in. ``make lockstep`` passes on it: every output of all twelve bench runs
equals release 1.1's in every cycle.
