Proof of the median unit's count registers
==========================================

The sign-off's RTL comparison of run r06 passed, with a note that 17 of its
46,410 compare points rest on 20,000 random cycles. Its ``points.txt`` names
them, and they are more than ``last_count``, which r06 and the README named:

.. code-block:: text

   undecided registers u_partner_rx.u_median_unit.last_count[0]
   ...
   undecided registers u_partner_rx.u_median_unit.last_count[4]
   undecided registers u_partner_rx.u_median_unit.pair_count[7]
   ...
   undecided registers u_partner_rx.u_median_unit.pair_count[5]

The check flattens ``pair_count`` to 14 bits, so the list holds bits 0 to 5
of both words. The top bits (``last_count[5]`` and bit 6 of each word) were
proved. This record works on r06's final DEF and synthesis, which are the
same byte for byte in the working tree's build.

Cause
-----

No register was merged, recoded or reset differently. Synthesis kept all
14,309 registers under their own names and polarity, and none of the median
unit's is among the 20 that it removed. In the final netlist each of the 20
bits is a scan flop with an asynchronous clear, named after its RTL bit (for
example ``u_partner_rx.u_median_unit.last_count[0]$_DFFE_PP0P_``, a
``sg13g2_sdfrbpq_1``), and it clears to 0 from the core reset as the RTL
does.

Each point is a combinational function of registers that both designs share.
The data cone of ``last_count`` in the final netlist reads exactly the
registers that the RTL reads: ``candidate[132]`` to ``[164]``, bit 17 of the
same 33 patch values, ``count_all[4]``, ``busy`` and ``last_count`` itself
(74 in all). The cone of ``pair_count[0]`` reads groups 0 and 1 with
``count_all[0]`` and ``count_all[1]`` (142). An unreachable state, an
invariant or a deeper induction therefore can't change the answer.

The sums inside differ. A probe script in the build folder, which is not
kept, ran 1,024 random vectors through each cone with the cells' Liberty
functions and compared every net with every sum of the RTL's adder tree
(``count_group``), bit by bit, allowing the complement:

====================== ==================== =====================
Sum of the RTL         in last_count's cone in pair_count[0]'s cone
====================== ==================== =====================
pairs, 2 bits          9 of 32              14 of 64
fours, 3 bits          0 of 24              0 of 48
eights, 4 bits         0 of 15              0 of 30
sixteens, 5 bits       0 of 8               0 of 16
group count, 6 bits    5 of 5               0 of 10
====================== ==================== =====================

Bits that stayed constant in the run are left out. Synthesis built each count
as one adder tree of its own, and ``pair_count`` adds its 66 bits in one tree
without forming either group's count. A comparison then finds no inner points
to cut at, and has to decide a 33-bit or a 66-bit count against another
whole. The rest that the sign-off's solver left in the check's folder holds
exactly these 17 outputs and no registers: 268 to 525 gates over 70 inputs
for the ``last_count`` bits, 532 to 1,144 over 137 for the ``pair_count``
bits. Its command limits each to 3,000 conflicts. The top bits are
thresholds (32 or more of 33 set), which fit in that budget.

Fix
---

``make check-equivalence`` proves the netlist of the final DEF
(``build/checks/final.v``, written by ``check-netlist``) equal to the RTL,
with the same job as the CI's proof of the placed netlist, and fails unless
the proof ends with exit 0. It is part of ``make checks``, so ``make
signoff`` runs it with the other own checks. ``tools/README.rst`` holds the
job, its log lines and the other settings that were tried.

.. code-block:: text

   check-equivalence: PASS, exit 0, 22 s

The whole target took 33 s on 3 threads, with the netlist written from the
DEF. The proof compared all 4,227 of its compare points and left none open.
It passes without the synthesis stages as hints too (12 s).

``make checks-fail`` now holds two faulty copies of that netlist, each with
the XOR or XNOR gate nearest to one count register swapped for its
complement (both were XNORs). Both failed, as did every older case:

.. code-block:: text

   ok    check-equivalence with one XOR gate of last_count[1] inverted: exit 2 after 110 s, 'check-equivalence: FAIL, exit 2, 109 s'
   ok    check-equivalence with one XOR gate of pair_count[1][3] inverted: exit 2 after 111 s, 'check-equivalence: FAIL, exit 2, 109 s'
   checks_bad_inputs: PASS, every broken input failed

In both the proof named the swapped gate and the register's data bits as
differing (``last_count`` bits 1 to 4 and one more, ``pair_count[1]`` bits 3
to 6).

=================================== ================================= =====================
Item                                r06                               now
=================================== ================================= =====================
sign-off RTL comparison             PASS, 17 points on random cycles  not run again
own proof of the final netlist      none                              PASS, exit 0, 22 s
faulty netlists that fail it        none                              2 of 2
=================================== ================================= =====================

Not checked
-----------

The sign-off was not run again, and its note will stay: its comparison and
its configuration are unchanged, and ``[[retimed]]`` would be wrong for
registers that did not move. The own proof matches the registers itself, with
``scan_en`` and ``scan_mode`` held at 0, an x of the RTL taken as any value
and no search for glitches on clocks and resets, and a pass lists no result
for each register. The two faulty copies are the evidence that it covers
these 17 points. Both ended as no answer (exit 2) rather than as a
difference, because the proof's own runs did not carry the fault to a port;
naming the resets, so that it could search from reset, had found no answer
after 30 minutes on the first copy and was stopped. The CI stops at
placement and does not run this check.
