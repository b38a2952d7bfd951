Compact derivative: outline, field and first full pass
======================================================

``trigger_summary_compact`` lays out release 2.0's synthesized netlist
(40,661 cells, build/synth at the RTL of commit 798c367) in a die of at most
4,300,000 um2. This record gives its outline, the choice of the SRAM field
with the track count behind it, the candidates' global routes and placed
timing, and the first whole pass through the sign-off. The flow runs were
made at commit c278cd6 and the sign-off at b717a6c, with 8 threads for the
chosen field and 4 for the candidates. Release 2.0's level was rebuilt from
the same commit beside them, and its GDS equals the released one
(sha256 ``38dd8a01...54590942f``, ``make check-release-2.0``).

Outline
-------

The core is pinned at 2564.16 x 1602.72 um, which is 5,342 sites of 0.48 um
and 424 rows of 3.78 um, so the flow's rounding leaves it unchanged. With its
margins of 20.16 and 22.68 um the die is 2604.48 x 1648.08 um, or
4,292,391 um2 against the goal of at most 4,300,000 um2. The floorplan stage
gives:

.. code-block:: text

   Area: cells 1156508 um2 (after scan swap), macros 1700615 um2
   Outline pinned at 2564.160 x 1602.720 um
   Outline: die 2604.48 x 1648.08 um, core 2564.16 x 1602.72 um, utilization 69.5%
   North pins: 329 at 7.79 um
   West pins: 44 from y 1613.40 down to 1097.40 um

Track count
-----------

The SRAMs block Metal1 to Metal4, and Metal5 runs east and west, so a net
can cross a row of SRAMs north and south only in a column gap, on Metal2 or
Metal4. The count below takes the nets of the frame store from its RTL: ten
banks of 512 x 64, a registered write bus of 192 bits whose slices feed banks
0 to 3, 4 to 6 and 7 to 9, nine address bits, an enable and a write strobe
per bank, registered beside the bank, and a 64-bit capture register beside
each bank, whose outputs the read select merges into one 64-bit word.

With three columns, every net between the logic band and banks 1 to 9 crosses
row A in the two gaps of 105.36 um, about 219 tracks a layer each, or about
816 after the via stacks of the straps.

================================ ================== ===================
Nets across row A                read select south  read select north
================================ ================== ===================
write slices                     192                192
addresses, enables, strobes      50 to 108          50 to 108
read data                        128                576
clock, scan, reset               about 30           about 30
total                            400 to 458         848 to 906
share of 816 tracks              49 to 56%          104 to 111%
================================ ================== ===================

The address range runs from the three shared address buses with the bank
registers south (27 nets and 23 strobes) to the registers' outputs of every
bank (81 and 27). With the read select south of row A, a bit crosses as the
capture output of bank 0, which sits in row A, going south and the merged bit
going north. The count leaves three columns standing only with the select
held south, in a region over the channel between rows C and B.

With two columns against one core edge, the logic strip lies beside the
whole field, and each bank's nets enter along the channel that its pins face.
The densest channel, between rows E and D, takes banks 4 to 7: 128 write
nets, 256 read nets and about 44 address and strobe nets, about 430 in all,
against about 260 Metal3 tracks in the channel and about 900 Metal5 tracks
over each pair beside it. The channel between rows C and B takes about 364.
The count leaves two columns standing with room to spare.

Candidates
----------

Each candidate ran through placement, scan stitching and global routing at
the stitch stage. The overflow map (``make congestion-map``) colours each
gcell edge short of tracks and sums them by part of the floorplan.

================================= =========== =========== ======== ========= =========
Candidate                         place WNS   stitch WNS  overflow in gaps   logic above
                                  (ns)        (ns)        edges    (edges)   100%
================================= =========== =========== ======== ========= =========
three columns, select region      -2.469      -3.448      10,079   620       24.2%
three columns, no region          +0.769      +0.769      342      0         4.5%
two columns, 5.12 um gap          +0.326      +0.300      7        0         4.6%
two columns, 100.16 um gap        +0.890      +0.826      1        0         2.4%
================================= =========== =========== ======== ========= =========

.. image:: ../doc/images/r14/three_region_stitch.png
   :alt: Overflow of three columns with the read select region

.. image:: ../doc/images/r14/three_open_stitch.png
   :alt: Overflow of three columns without a region

The select region (``flow/select_region.tcl``, found by query from the
capture registers' outputs) held 425 cells of the merge, with 95 nets
leaving them. Placement kept every one of them in the channel, but the
region is a fence to every other cell, so the bank registers and capture
registers of banks 1 to 6, which belong in that channel too, were pushed
into the column gaps and over the pins' rows. The map shows the channel and
the SRAMs' pin edges above and below it short of tracks, and the placed
setup slack fell to -3.45 ns.

Three columns without a region, which the count rejects, placed with no
overflow in the gaps at all: the placer put the merge's first gates next to
the capture registers by itself, so the count's worst case did not arise.
It kept 342 edges short along the channel, at the SRAMs' pin edges.

Two columns with 5.12 um between them placed with 7 edges short, but the
route stage's global routing after clock tree synthesis and repair failed
with 2,956 tracks short on 2,299 edges, nearly all vertical near the gap
between the columns. Buffer trees of the address and write nets that reach
banks in two channels, and the clock gates' nets, crossed there. The
chosen field keeps 100.16 um between the columns, and the strip is 895 um
wide.

.. image:: ../doc/images/r14/two_gap5_route.png
   :alt: Route-stage overflow of two columns 5.12 um apart

.. image:: ../doc/images/r14/two_gap100_route.png
   :alt: Route-stage overflow of two columns 100.16 um apart

With the wider gap the route stage's global routing left 13 edges short
(11 of them at SRAM pin edges), detailed routing ended with 0 violations, and
the ECO stage ended at +0.648 ns of setup and +0.122 ns of hold on the
sign-off's parasitics. Two columns were kept over three without a region for
their lower overflow, their better placed slack, and a logic area in one
piece beside the west ports.

After layout the logic, without fill and decap, takes 1.374 mm2 in the
first pass and 1.383 mm2 in the recorded one (2.0: 1.371 mm2).
``scripts/area_by_part.py`` on the recorded pass's final DEF gives its
density by part, where the logic area is the strip and the bands north and
south of the field:

============== ========= ========== =======
Part           rows mm2  cells mm2  density
============== ========= ========== =======
logic area     1.778     1.142      64.3%
channels       0.404     0.184      45.6%
column gap     0.129     0.057      43.7%
all            2.311     1.383      59.8%
============== ========= ========== =======

First full pass
---------------

``make signoff-level LEVEL=trigger_summary_compact SIGNOFF_JOBS=12`` ran the
own checks and the sign-off on the chosen layout.

The run started at 12:05 (UTC) and the sign-off ended at 12:54. The own
checks passed for the floorplan, scan chains, spares, supply sources, taps,
four-state outputs, scan shift and decap, and failed for:

- the clock skew of clk, 0.386 ns against the project's 0.300 ns, from
  ``u_frame_store.bank_enable[3]`` at 1.998 ns to
  ``u_readout_sequencer.unmatched[1]`` at 2.384 ns;
- the proof of the final netlist, which stopped before it started: the
  step that removes the scan outputs refused the net
  ``scan_out[8]_internal``, which the router had named after the port (a fault
  of that step, fixed in commit 3c594a4, after which the proof passed on the
  same netlist);
- the density check, which was being rewritten for C4 and ran in an
  unfinished state.

The sign-off ended in SIGNOFF FAIL with 26 groups passed:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 65 s
           fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[8]
   FAIL  clocks       14 of 16 items passed, 1373 s
           fail slew/func/typ_1p20V_25C: 177.57 ps (at most 150), u_frame_store.bank_address[1][5]$_DFFE_PP0P_/CLK; 1 of 14704 pins over
   FAIL  equiv        5 of 6 items passed, 1705 s
           fail registers: 6 of 14358 registers' next states differ from the synthesised netlist: u_readout_sequencer.buffer_entry[1].word[61], ...
   FAIL  rtl          5 of 6 items passed, 2472 s
   PASS  power        4 of 4 items passed, 1622 s
   PASS  ir           2 of 2 items passed, 2088 s
   PASS  lvs          11 of 11 items passed, 2386 s
   PASS  drc          3 of 3 items passed, 2958 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL trigger_summary_compact (not signed off): 26 passed; failed: equiv, rtl, structure, clocks, record

================================ ================ ================
Figure                           compact (r14)    2.0 (r13)
================================ ================ ================
die area                         4,292,391 um2    5,585,482 um2
power, peak workload             81.87 mW         82.78 mW
setup WNS, slow corner           +0.606 ns        +0.364 ns
hold WNS, fast corner            +0.106 ns        +0.067 ns
IR drop, worst rail              13.23 mV         12.62 mV
clock skew, port skew            0.455, 0.160 ns  0.255, 0.063 ns
wire length                      4.47 m           4.79 m
DRC, router violations           0, 0             0, 0
================================ ================ ================

The record check failed because ``runs/signoff.csv`` has no figures of the
derivative yet; a run with ``--record`` adds them.

Causes
------

The structure, equiv and rtl failures have one cause. Synthesis drives each
scan output from a buffer of a tie cell, and scan stitching moves the port to
the chain's last register but leaves that buffer driving a net that keeps the
port's name. Repair after clock tree synthesis moved six constant loads of
the readout buffer (word bits 60 to 63 of two entries, which the RTL holds at
zero) onto that net, since it carries the same constant. The layout is right,
and the own proof shows the final netlist equal to the RTL, but the
sign-off's comparison takes a net named ``scan_out[8]`` as the port, and
its structure check sees two drivers on that name. Stitching now removes the
placeholder buffers on the derivative (``drop_scan_placeholders``); on
``trigger_summary`` it stays off, since that layout is release 2.0's.

The clock skew and the slew have one cause too. Global placement leaves
clock nets out, so registers behind one clock gate can land in two
channels: bank 1's address bits 1, 3, 4 and 5 sat in the channel between rows
E and D, 450 um from bits 0 and 2 and their SRAM's pins in the channel between
rows C and B, and the gate's net crossed the field through the column gap.
The tree builder balances on estimated wires, and routing around the SRAMs
added about 190 ps to its 223 ps.

Closure
-------

Each attempt below ran the flow from the floorplan to the GDS in a folder of
its own, with the change in a settings folder over the level's, and was
judged by the own skew check on the flow's extraction and by the worst clock
slew that the timer gives on it (the sign-off's own extraction put the worst
pin of the first pass at 177.6 ps where the flow's gave 96.5 ps, so the flow's
figure only ranks pins).

=========================================== ========== ============ ======== =======
Attempt                                     clk skew   worst clock  setup    hold
                                            (ns)       slew (ps)    (ns)     (ns)
=========================================== ========== ============ ======== =======
first pass, tree bound 0.15 ns              0.386      97 (bank 1)  +0.648   +0.122
tree bound 0.10 ns                          0.333                   +0.768   +0.100
tree bound 0.05 ns                          0.271      98 (bank 1)  +0.641   +0.100
bank registers at their SRAM, bound 0.15    0.369      97           +0.655   +0.130
bank registers at their SRAM, bound 0.05    0.327      106          +0.594   +0.125
and gate groups pulled together, bound 0.05 0.227      91           +0.576   +0.127
=========================================== ========== ============ ======== =======

A tighter bound narrowed the tree, but the late registers stayed those whose
gated nets crossed the field. Moving each bank's enable, write and address
registers to its SRAM's pin edge after global placement removed the address
bits from the far channel, and the late end moved to readout registers that
placement had put beside the read select, away from the rest of their clock
gate's group (``ro_data`` bits 29, 47 and 49 in the channel between rows C
and B, the rest of their group by the north pins). The last step pulls each
register of a synthesized clock gate's group (at most 16 registers) within
200 um of the group's middle register, which moved 31 registers of 18 groups.
A first try without the size limit moved 4,439 registers of 128 groups, since
the RTL's own gates clock whole arrays, and was stopped before its clock
tree. The same layout also drops the scan outputs' placeholder buffers.

Recorded pass
-------------

The level's own folder was rebuilt with these settings at commit f1012be,
from the floorplan to the GDS (sha256 ``e6320dbc...aec46115``), equal in
timing to the last attempt above. ``signoff run
signoff/trigger_summary_compact.toml --out build/signoff/trigger_summary_compact
-j 12 --record`` ran from 13:23 to 14:14 (UTC) and wrote the derivative's 22
figures into ``runs/signoff.csv``. The own checks ran beside it on the same
layout (``make power-sources flow-checks check-scan check-xprop check-decap
check-spares check-clocks check-equivalence check-taps``, then
``check-density`` at commit 06dad58), and all passed; ``make checks-fail
LEVEL=trigger_summary_compact`` saw every broken input fail.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 1279 s
   PASS  power        4 of 4 items passed, 1287 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  rtl          7 of 7 items passed, 1833 s
           note: not a full proof: 17 of 46557 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 2021 s
   PASS  lvs          11 of 11 items passed, 2054 s
   PASS  routing      6 of 6 items passed, 2056 s
   PASS  drc          3 of 3 items passed, 2892 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trigger_summary_compact: 30 passed; not applicable: rebuilt, levels, faults, record

.. code-block:: text

     clk      13972 flops, insertion delay 2.100 ns mean, 2.009 to 2.236 ns (early 1.818 ns least)
     ok    clk skew 0.227 ns, limit 0.300 ns (earliest u_frame_store.bank_address[0][7]$_DFFE_PP0P_/CLK, latest u_readout_sequencer.skid_data[45]$_DFF_PP0_/CLK)
   clock_report: PASS
     3728 windows judged, 6150 on SRAMs left out, 665 edge slivers left out (windows that the core edge clips)
     Metal3     25.2    37.7   58.2        21.9           0  (1700, 403) 56.4% against (1700, 503) 34.6% ok
     Metal5     22.6    38.5   49.0        23.1           0  (640, 1383) 48.6% against (640, 1483) 25.4% ok
   density_gradient: PASS
   check-equivalence: PASS, exit 0, 20 s

================================ ================ ================ ================
Figure                           compact, first   compact,         2.0 (r13)
                                 pass             recorded
================================ ================ ================ ================
die area                         4,292,391 um2    4,292,391 um2    5,585,482 um2
power, peak workload             81.87 mW         82.03 mW         82.78 mW
setup WNS, slow corner           +0.606 ns        +0.668 ns        +0.364 ns
hold WNS, fast corner            +0.106 ns        +0.103 ns        +0.067 ns
shift mode, setup and hold       +26.95, +0.106   +27.48, +0.103   +27.43, +0.067
IR drop, worst rail              13.23 mV         13.25 mV         12.62 mV
clk skew (own), clock slew       0.386 ns, 178 ps 0.227 ns, 93 ps  0.252 ns
sign-off clock and port skew     0.455, 0.160 ns  0.279, 0.057 ns  0.255, 0.063 ns
wire length                      4.47 m           4.65 m           4.79 m
placed cells                     62,044           63,160           61,388
DRC, router violations           0, 0             0, 0             0, 0
================================ ================ ================ ================

The five worst setup paths at the slow corner and hold paths at the fast
corner, on the sign-off's parasitics (``make worst-paths
LEVEL=trigger_summary_compact``), are a bank's read into its capture
register, as in 2.0, and scan links and one bank strobe:

.. code-block:: text

   worst_paths: setup at slow_1p08V_125C
   1      0.668      1  u_frame_store.bank[3].u_sram.u_macro/A_DOUT[33]       u_frame_store.bank_capture[3][33]$_DFF_PP0_/D
   2      0.671      1  u_frame_store.bank[3].u_sram.u_macro/A_DOUT[38]       u_frame_store.bank_capture[3][38]$_DFF_PP0_/D
   3      0.671      1  u_frame_store.bank[3].u_sram.u_macro/A_DOUT[36]       u_frame_store.bank_capture[3][36]$_DFF_PP0_/D
   4      0.672      1  u_frame_store.bank[3].u_sram.u_macro/A_DOUT[40]       u_frame_store.bank_capture[3][40]$_DFF_PP0_/D
   5      0.674      1  u_frame_store.bank[3].u_sram.u_macro/A_DOUT[34]       u_frame_store.bank_capture[3][34]$_DFF_PP0_/D
   worst_paths: hold at fast_1p32V_m40C
   1      0.103      1  u_event_manager.waiting_entry[2].record[2]$_DFF_PP0_/Q u_event_manager.waiting_head[1]$_DFF_PP0_/SCD
   2      0.111      1  u_frame_store.bank_capture[0][20]$_DFF_PP0_/Q        u_frame_store.bank_write_data[77]$_DFF_PP0_/SCD
   3      0.114      4  u_frame_store.bank_write[3]$_DFF_PP0_/Q              u_frame_store.bank[3].u_sram.u_macro/A_WEN
   4      0.114      1  u_frame_store.bank_capture[0][28]$_DFF_PP0_/Q        u_frame_store.bank_write_data[81]$_DFF_PP0_/SCD
   5      0.114      1  u_frame_store.bank_write_data[127]$_DFF_PP0_/Q       u_frame_store.bank_write_data[133]$_DFF_PP0_/SCD

The hand-off views of the derivative were built and checked from this
layout (``make handoff-level LEVEL=trigger_summary_compact``, after the
views of ``trigger_summary`` that it compares with); the IR report's tap
regions had to be widened for the derivative's east VSS taps, where a mesh
segment stepped over the first region's edge, and the report now widens them
in steps until the taps' sum meets the rail current.

.. image:: ../doc/images/r14/trigger_summary_compact_placed.png
   :alt: Placed layout of trigger_summary_compact

.. image:: ../doc/images/r14/trigger_summary_compact_ir_drop.png
   :alt: Static drop of VDD (left) and VSS (right) at peak power, 0 to 14 mV

The drop is worst north of the field's west column, farthest from the taps,
where the logic is densest, at 12.76 mV on VDD and 13.24 mV on VSS.

The metal-only tools ran on the same layout with their broken inputs, and
all passed: ``make spare-search spare-search-fail refill-fail gds-checksums
check-base-layers-fail LEVEL=trigger_summary_compact`` (the checksums of the
44 layers of the GDS took 592 s on 4 threads).

Continuous integration
----------------------

``.ci/run`` passed on a clean clone of commit 06dad58 with an empty home
folder in 1,271 s (``ci: make ci took 1271 s``), against 1,217 s for release
2.0's commit. The derivative's placement and scan stitching, placed-netlist
proof, early sign-off and floorplan checks ran in the background beside the
sign-off's function checks, and the two together took 743 s:

.. code-block:: text

   ci: trigger_summary_compact layout steps exit 0, function checks exit 0, 743 s
   ci: all steps passed
   ci: make ci took 1271 s

Not run here: the release bars (``--release``), the hand-off views' full
check and comparison for the record, and the lockstep check, which does not
depend on the layout. Release 2.0's level was not signed off again on this
machine; its GDS equals the released one.
