Inferred clock gates
====================

Release 2.0 must draw 15% less power than release 1.1 (103.30 mW) at the
peak workload. In release 1.1 the 14,701 scan flops drew 39.4 mW, and about
1,000 of them are registers with an enable that synthesis built as a
multiplexer before a flop clocked every cycle. This run lets synthesis put
such registers behind clock gates of their own, beside the 279 gates that the
RTL instantiates, and measures the result through the sign-off's power check.

Cause
-----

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
---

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

Results
-------

The layout was built with ``make final FLOW_THREADS=4`` and judged with
``signoff run signoff/trigger_summary.toml --only
power,size,equiv,rtl,structure,crossings,gatesim,slack -j 4 --out
build/signoff_gating``. Release 1.1's figures are those of its ECO level in
r11.

======================================= ================ ================
Figure                                  Release 1.1      Gated clocks
======================================= ================ ================
synthesized cells                       38,157           36,917
clock gates (inferred)                  279 (0)          423 (144)
register bits behind inferred gates     0                934
setup slack, slow corner                +0.349 ns        +0.471 ns
hold slack, fast corner                 +0.073 ns        +0.075 ns
power, peak workload                    103.30 mW        100.40 mW
sequential cells                        39.40 mW         36.52 mW
buffers                                 20.69 mW         19.97 mW
clock gates                             0.73 mW          1.17 mW
SRAMs                                   35.94 mW         35.94 mW
======================================= ================ ================

The power is 2.8% below release 1.1, against the 15% that release 2.0 needs.

The bits behind inferred gates by unit, with the share of cycles in which their
gates opened in a four-state run of the workload test on the synthesized
netlist (57,663 cycles in the power check's window, 13,768 to 493,286 ns), the
estimate of 5 uW per flop at full clock times the share of cycles with the
gate shut, and the change of the same flops' power between the two power
checks:

==================== ========= ======= =========== =========== ============
Unit                 Enabled   Gated   Gates open  Estimate    Measured
                     bits      bits                (mW)        (mW)
==================== ========= ======= =========== =========== ============
partner_rx           258       244     10%         1.10        0.88
partner_tx           201       194     0%          0.97        0.87
patch_engine         147       142     23%         0.54        0.33
frame_store          144       136     38%         0.42        0.23
readout_sequencer    104       90      83%         0.08        0.05
compare_unit         58        48      1%          0.24        0.22
tower_input          30        29      28%         0.10        0.09
event_manager        16        28      0%          0.14        0.14
result_store         26        23      29%         0.08        0.05
total                991       934     21%         3.67        2.86
==================== ========= ======= =========== =========== ============

Enabled bits are those that synthesis built with a multiplexer enable; the
event manager's saturating counters are gated without one. The 144 new gates
draw 0.44 mW. Release 1.1's activity holds no net of these enables by their
RTL names, so the shares come from the gates themselves.

Checks
------

* The equivalence proof passed on the synthesized netlist and on the placed,
  stitched one, and failed on a copy with one inferred gate held open.
* ``make check-scan`` on the stitched layout passed: 14,318 scan connections
  traced, 423 of 423 clock gates with their test enable on ``scan_en``, 256 of
  256 bits out of each of the nine chains. A layout built without the new step
  failed it (279 of 423 gates, the eight core chains 0 of 256).
* ``make check-xprop-netlist`` passed on the synthesized netlist.
* All eight sign-off checks above passed; gatesim ran the bench's 12 runs on
  both netlists from three random starts and from all ones (24 of 24). The RTL
  comparison proved the clocks and edges of all 14,340 registers, and the next
  states of 14,323, as in release 1.1; the other 17, the median unit's count
  registers, rest on random cycles.

Not checked here: DRC, LVS, IR drop, the electrical and clock checks, the own
checks on the routed layout, and the ring domain, whose registers gained no
gate.
