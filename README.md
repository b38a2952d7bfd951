# trigger_summary

`trigger_summary` is the core of the barrel calorimeter trigger summary ASIC:
one flat IHP SG13G2 block at 120.24 MHz with 43,411 synthesized standard cells
and 12 SRAM macros. For every level-0-accepted event it takes its
calorimeter's 48 x 64 grid of tower sums, forms gamma and jet patches,
exchanges subregion sums with the partner chip across the barrel, subtracts
the partner side's median jet energy as the pileup density, and gives four
trigger bits within 80 cycles. On a level-1 accept it reads the frame, the jet
sums and the gamma candidates out on a 64-bit link, with a header that names
the sending chip. A built-in March C- test of the twelve SRAMs is started and
read over the register ring. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/routed.png)

The same netlist has a second layout, `trigger_summary_compact`, for a chip
that budgets this block at 4.30 mm2: a die of 2604.48 x 1648.08 um
(4,292,391 um2, against 5,585,482 um2), with the SRAMs in two columns against
the east edge and the logic in a strip along the west edge. It keeps the
ports, their sides, layers and order, the constraints and the bench. Each
layout is a level with its own settings in `flow/settings/LEVEL/` and its own
build folder, built by the same flow (`make ... LEVEL=trigger_summary_compact`).

![Routed layout of trigger_summary_compact](doc/images/trigger_summary_compact_routed.png)

Release 3.1 is release 3.0 with its metal fill mended. Release 3.0's GDS
breaks the kit's fill width and space rules (MnFil.a1, MnFil.b) on Metal1 to
Metal5 of both levels, in 9,547 and 8,608 markers of the kit's extra deck on
the GDS that its fill gives from the same final DEF. The sign-off's DRC
leaves that deck out at a release of this size. Release run r18
([runs/r18_fill_rules.rst](runs/r18_fill_rules.rst)), `make signoff
SIGNOFF_FLAGS=--release` and `make handoff` on a clean clone of commit
a0b0f06, gave SIGNOFF PASS on both levels with every own check passed,
among them `make check-fill-rules` with no marker. Every layer but the
Metal1 to Metal5 fill equals that GDS's, and every sign-off figure equals
r17's, so the figures below stand for 3.1 too. Use the 3.1 GDS of each
level in place of 3.0's.

Release 3.0, the memory test with a mended partner receiver, is released:
release run r17 ([runs/r17_release_3_0.rst](runs/r17_release_3_0.rst)), `make
signoff SIGNOFF_FLAGS=--release` and `make handoff` on a clean clone of commit
c1a38c7, gave SIGNOFF PASS on both levels with every own check passed: power
82.60 and 83.48 mW at the peak workload, setup +0.508 and +0.700 ns, hold
+0.043 and +0.062 ns. The hand-off views of both levels equal release 2.1's
in LEF and pin table. The RTL is frozen for 3.0 at commit 75ccc81. One
item is open in [signoff/pending](signoff/pending), the kit's extra rules at
a release; the known weaknesses are listed under State. Releases 2.0 and 2.1
are unchanged and stay as released, with the fill fault of 3.0 (State).

Releases 1.0 to 2.1 keep their GDS and carry a fault of the partner receiver
that 3.0 mends: a partner frame whose event has ended can act on a later
event on the same configuration entry. An on-time event is then marked
missing (flags 0x49, median 0), or a late event takes another frame's median
without `trg_error` (flags 0x41). The pairing run's last two cases show both
outcomes, and 3.0's RTL passes them.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | cbb53b6 (built from bcaa036) | r09 | the first release; GDS sha256 `30bea6fe...7df514a45` |
| 1.1 | ca96839 | r11 | 1.0 with header word 0 bit 20 set on the leader chip, a metal-only ECO on spare gates; GDS sha256 `f040cc1c...fa11f1627` |
| 2.0 | 5390088 | r13 | a low-power respin of 1.1, with the same function in every cycle, pins, outline and supply taps; GDS sha256 `38dd8a01...54590942f`, which breaks the kit's fill rules |
| 2.1 | 2654083 | r15 | release 2.0 unchanged, and `trigger_summary_compact`, the same netlist in at most 4.30 mm2 of die; its GDS sha256 `e6320dbc...aec46115`, which breaks the kit's fill rules |
| 3.0 | c1a38c7 | r17 | the SRAM test through the register ring on both levels, with release 2.0's function when it is off; outlines, pins, pin order and taps of 2.0 and 2.1, and the partner receiver's fault of 1.0 to 2.1 mended; its GDS breaks the kit's fill rules |
| 3.1 | a0b0f06 | r18 | release 3.0 with the metal fill mended to the kit's fill width and space rules, every other layer unchanged; GDS sha256 `6ba566ea...f9592522` (`trigger_summary`) and `16c36d3a...7803bf51` (compact) |

A tag may name a release too, but the commit and the run above are what
identify it.

Releases 2.0 and 2.1 are rebuilt from release 2.1's commit: `make
release-rebuild` checks commit 2654083 out into a worktree under
`build/releases/`, runs its own goal there and fails unless both GDS files
equal the sha256 above. Run once with `RELEASE_GOAL=gds` (1,642 s at 8
threads, beside the 3.0 work), it gave both GDS files byte for byte:

    release-rebuild: 2.0 trigger_summary PASS, sha256 38dd8a01610d87b9c44ef99f296dcc304e49ce88499ecd8276c9e2254590942f
    release-rebuild: 2.1 trigger_summary_compact PASS, sha256 e6320dbc37adc6be2990e3c6653b8de2a830fe349c6aec4bd22f9c84aec46115

The default goal, that commit's whole `make signoff`, is what release run r15
ran; it was not run again. Releases 1.0 and 1.1 are rebuilt from commit
ca96839 by that commit's own `make release-rebuild`.

## Release 3.0

Release 3.0 adds `memory_test`, a March C- test with a solid and a
checkerboard background over the SRAMs that `test_select` names: 20
operations a word, 117,760 cycles (0.98 ms) for all twelve. It reaches the
macros through two-input selects ahead of the existing interface registers,
reads through the function's capture registers and, for the frame banks,
through the frame store's merge, and records the failing read that
`test_skip` names. Its control and status take the low 140 bits of a 381-bit
ring image, above which release 2.0's 241 bits sit unchanged. While
`test_run` is 1 the datapath is held in reset and `trg_busy` is high. With
`test_run` at 0 the RTL gives release 2.0's value at every port but
`ring_dout` in every cycle of every bench run up to its first test start
(`make lockstep`, against commit 798c367), except for the pairing run's last
two cases, which release 2.0 fails.

The bench programs the 381-bit image in every run and reads the status back
over the ring at every update. It runs one whole test of all twelve SRAMs on
fault-free models, four faults (a cell stuck at 0 and at 1, a bit line, an
address that reaches another word) and a `test_skip` walk, and each mode case
of the interface's table in mid-traffic with an access at the first edge
after each release. The faults live in the project's own models of the two
SRAM macros ([tb/macros](tb/macros/README.rst)), which the sign-off uses in
place of the kit's and `make sram-models` holds to the kit's model.

Both levels keep their outlines, ports, pin order and taps and were laid out
afresh; their figures are under Targets below, from release run r17. A second 640-bit
read bus for the test's own select overflowed the compact layout's column gap
at the first global route, so the frame banks share the function's merge
([runs/r16_memory_test.rst](runs/r16_memory_test.rst)). The fill now works
on the density check's 20 um step. The test draws 33.36 mW over a whole test
on `trigger_summary`'s final layout of r17, measured by the sign-off's power
check with the whole-test run as its workload, against 82.60 mW at the peak
workload. The mended receiver's netlist needed logic kept to a fifth of each
SRAM channel on `trigger_summary`, so that the middle column's channel
routes ([runs/r17_release_3_0.rst](runs/r17_release_3_0.rst)).

## Release 2.0

Release 2.0 draws 82.78 mW at the peak workload, against 103.30 mW for
release 1.1 (run r11) and the goal of at most 87.8 mW, with the workload, its
window and its activity source unchanged. Its RTL gives release 1.1's value
at every port in every cycle (`make lockstep`), so the latencies stay 79, 63,
48 and 20 cycles. Pins, pin order, outline and the twelve supply taps are
those of release 1.1, so the ASIC's top level takes it without change; the
floorplan inside is rebuilt.

[runs/r12_power.rst](runs/r12_power.rst) gives where release 1.1's power
went and each lever's measured figure. The levers that were kept:

- registers that load less often than every cycle are clocked through gates:
  in the RTL (the frame store's read capture, the compare unit's stages, the
  result store's capture, the partner sender's and receiver's fields, the
  median unit's counts), and in synthesis, which infers gates for 976
  register bits with an enable;
- idle registers' data pins are kept still: the median unit's patch entries
  see the patch bus only on their own row, and the partner word queue's input
  holds between pushes;
- the engine's row buffer is a ring of three entries in place of a shift
  register, and its subregion accumulator loads one entry a step;
- the 392 spare flops sit behind a clock gate that their group's first flop
  holds shut.

The RTL was frozen for 2.0 at commit 798c367.

## Targets

Figures for 3.0 come from release run r17 on commit c1a38c7, and release run
r18 of 3.1 on commit a0b0f06 gave the same on both levels but for the fill
rows below. Those for 2.0
from run r13 on commit 5390088, and those for the 2.1 derivative from the
recorded pass of run r14, which release run r15 repeated on the same GDS.
Release 1.1's are in run r11. The sign-off figures are in `runs/signoff.csv`.

| Target | Limit | 3.0 (r17) | compact 3.0 (r17) | 2.0 (r13) | compact 2.1 (r14) |
|---|---|---|---|---|---|
| power at the peak workload (one accept in four, over the frames) | at most 87.8 mW (goal) | 82.60 mW (65.46 internal, 17.07 switching, 0.07 leakage) | 83.48 mW (66.64 internal, 16.81 switching, 0.03 leakage) | 82.78 mW | 82.03 mW |
| power over a whole memory test of the twelve SRAMs | below the peak workload's | 33.36 mW (11.18 in the SRAMs), on r17's layout | not run | no test | no test |
| outputs against release 2.0's RTL, every port but `ring_dout`, every cycle up to each run's first test start (the pairing run up to its last two cases), twelve bench runs | equal | equal, 0 mismatches (`make lockstep`) | the same RTL and netlist | equal to 1.1's at every port | the same RTL as 2.0 |
| pins, pin order, outline (sign-off's frozen check); supply taps (own check) | the same | the same as 1.1's: 0 changes; 12 taps equal | ports and pin order as 2.1's: 0 changes; 12 taps equal to its abstract | the same as 1.1's; 12 taps equal | ports and order as 2.0's; 12 taps equal to its abstract |
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.508 ns | +0.700 ns | +0.364 ns | +0.668 ns |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.043 ns (fast) | +0.062 ns (fast) | +0.067 ns | +0.103 ns |
| scan shift at 25 MHz | slack >= 0 | setup +23.25 ns, hold +0.043 ns | setup +23.81 ns, hold +0.062 ns | setup +27.43 ns, hold +0.067 ns | setup +27.48 ns, hold +0.103 ns |
| level-1 latency, each path against its own figure | at most 80 cycles | 79, 63, 48, 20 | 79, 63, 48, 20 | 79, 63, 48, 20 | 79, 63, 48, 20 |
| frame throughput | at most 192 cycles | 192 | 192 | 192 | 192 |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV), the 24 mV (2%) target at 1.25 times peak power | VSS 12.60 mV (1.05%), VDD 11.78 mV (0.98%); at 1.25 times 15.75 and 14.73 mV against 24 mV | VSS 13.24 mV (1.10%), VDD 12.77 mV (1.06%); at 1.25 times 16.55 and 15.97 mV against 24 mV | VSS 12.62 mV, VDD 12.05 mV | VSS 13.24 mV, VDD 12.76 mV |
| antenna, DRC, LVS on the filled GDS | clean | clean: 0 DRC markers, 0 router violations, LVS clean | clean: 0 DRC markers, 0 router violations, LVS clean | clean | clean |
| density step between adjacent 100 um windows, Metal1 to Metal5, on a 20 um step with the gaps at every offset | at most 25 points | 19.4 points (Metal4); 3.1: 19.7 (Metal5, r18) | 14.3 points (Metal2); 3.1: 15.1 (Metal5, r18) | 33.6 points (Metal3) on this check; 17.2 on its 100 um grid | 23.1 points (Metal5) |
| fill rules of the kit's extra deck (MnFil.a1 width, MnFil.b space and the other fill rules) on the fill layers (own check) | no marker | 3.0: 9,547 markers on Metal1 to Metal5; 3.1: none (r18) | 3.0: 8,608 markers; 3.1: none (r18) | 7,770 markers | 7,540 markers |
| decap | at least 5% of cell area, in every 100 um window | 51.29%, every window | 10.49%, every window | 61.7% | 13.45% |
| spares | at least 1% of instances, within 150 um | 4.34% of instances (own check), 131.5 um | 3.84% of instances (own check), 132.2 um | 3.51%, 131.5 um | 3.01%, 132.2 um |
| cells | at most 62,000 | 43,411 synthesized, 65,446 placed with buffers, tree, spares and decap | 43,411 synthesized, 64,854 placed | 40,661 synthesized | 40,661 synthesized |
| die area (outlines frozen) | 5,585,000 to 5,586,000 um2; compact at most 4,300,000 um2 | 5,585,482 um2 | 4,292,391 um2 | 5,585,482 um2 | 4,292,391 um2 |
| scan | nine chains | 9 chains of 15,238 flops, 256 bits through every one | 9 chains of 15,238 flops, 256 bits through every one | 9 chains of 14,358 flops | 9 chains of 14,358 flops |
| no unknown control output after reset (four-state) | none | none | none | none | none |
| final netlist against the RTL, proved | exit 0 | exit 0 | exit 0 | exit 0 | exit 0 |
| coverage, lines and branches | at least 90% | 98.6%, 98.5% | 98.6%, 98.5% | 98.5%, 98.3% | 98.5%, 98.3% |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 95.0% (19 of 20) | 96.7% (29 of 30), 95.0% (19 of 20) | 93.3%, 90.0% | 93.3%, 90.0% |
| clock skew of clk at the slow corner, extracted (project's bar) | at most 0.300 ns | 0.279 ns | 0.250 ns | 0.252 ns | 0.227 ns |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.102 ns, clock skew figure 0.268 ns | port skew 0.102 ns, clock skew figure 0.274 ns | port skew 0.063 ns | port skew 0.057 ns |

Power by part at the peak workload and in the memory test, from `make
power-breakdown` on each run's power check, with the clock pin of a flop
priced at release 1.1's 5.037 uW:

| Part | 3.0, peak workload (r17) | 3.0, memory test (r17's layout) | 2.0, peak workload (r13) | compact 2.1, peak workload (r14) |
|---|---|---|---|---|
| SRAM macros | 35.94 mW (3.45 writes and 0.85 reads a cycle) | 11.18 mW (one access a cycle) | 35.94 mW | 35.94 mW |
| registers (clock pins and data) | 22.57 mW | 8.92 mW | 22.09 mW | 22.22 mW |
| clock tree buffers | 9.66 mW | 7.39 mW | 10.36 mW | 10.36 mW |
| clock gates | 1.22 mW (513) | 0.95 mW (513) | 1.22 mW (464) | 1.23 mW (464) |
| spare flops and their clock gates | 0.35 mW | 0.35 mW | 0.35 mW | 0.31 mW |
| synthesized logic | 4.12 mW | 0.61 mW | 3.66 mW | 4.12 mW |
| buffers added by the layout (rebuffering, slew, hold, ports) | 8.69 mW | 3.91 mW | 9.11 mW | 7.84 mW |
| fill, decap, ties | 0.05 mW | 0.05 mW | 0.05 mW | 0.01 mW |
| total | 82.60 mW | 33.36 mW | 82.78 mW | 82.03 mW |

## State

Release 3.1 is closed. Done, on both levels:

- the fill gives each square of its grid whole to the tile that holds the
  square's centre, keeps only pieces wider than 1 um, and drops pieces that
  stand closer than 0.42 um, in the first fill and in the refill of a
  metal-only change;
- `make check-fill-rules`, part of `make checks`, runs the kit's extra deck
  on the fill layers, TRANS and PWell:block cut out of the final GDS, which
  are all that its fill rules read, and fails on any marker. It found 9,547
  and 8,608 markers on release 3.0's fill and none on 3.1's, and
  `make check-fill-rules-fail`, in `make ci`, shows it failing on planted
  narrow, close and corner-touching pieces on every metal;
- release run r18 on a clean clone of commit a0b0f06: both levels SIGNOFF
  PASS under the release bars with every own check passed, every figure of
  r17 repeated, and only the Metal1 to Metal5 fill layers different from the
  GDS that the flow builds at release 3.0's commit;
- CI on a clean clone of commit cd06f2f, r18's record, passed in 894 s;
- `make check-columns`, in `make ci`, runs the twelve bench runs on a copy of
  the RTL at 24 columns, which no other run reaches, and `make
  check-columns-fail` shows it failing on a lost reset of the gearbox's
  previous word, on an empty list of misses and on a listed miss that no run
  shows.

Open in 3.1, in [signoff/pending](signoff/pending): a release of over 10,000
cells runs the sign-off's DRC without the kit's extra rules. `make
check-fill-rules` stands in for their fill rules; the deck's other extra
rules are not run on the whole die, since a 500 um square of it alone took
676 s on two threads.

Known weaknesses of 3.1, each with its reason:

- at 24 columns the own side's latency is 21 cycles, one above the
  specification's 20, so seven of the twelve runs fail on it at that width
  (listed in [tests/columns/listed_misses.txt](tests/columns/listed_misses.txt)).
  The release runs at 16 columns, where it is 20. Its cause was not looked
  into, and the RTL is not changed for it.
- the GDS of releases 2.0 and 2.1, filled by the same method as 3.0's,
  break the same rules: `make check-fill-rules` found 7,770 and 7,540
  markers on them, rebuilt byte for byte by `make release-rebuild
  RELEASE_GOAL=gds`. They stay as released and are not refilled; a chip
  that takes either must have it refilled, or take 3.1 with its 381-bit ring
  image. The check was not run on the
  GDS of releases 1.0 and 1.1.
- the fill drops a piece that breaks the fill rules rather than reshaping it,
  and its density estimate counts a square's area to the tile that holds its
  centre; the density check on the GDS passed on both levels (r18).

Release 3.0 is closed. Done, on both levels unless named:

- the specification of the memory test, its ring map and its mode cases
  ([doc/specification.rst](doc/specification.rst), Memory test;
  [doc/interface.rst](doc/interface.rst)), and the model's prediction of
  every status field;
- the RTL (`memory_test`, `datapath_reset`, the selects in both stores, the
  381-bit ring with the status crossing), frozen at commit ca24092 and, with the mended partner receiver, at 75ccc81, and the
  sign-off's crossings entries for the status path;
- the project's SRAM models with faults, held to the kit's model by `make
  sram-models`, and the bench's new runs and checks within twelve runs;
- `make lockstep` against release 2.0's RTL up to each run's first test start,
  with its broken copies;
- both layouts from the new netlist, keeping outlines, pins, pin order and
  taps; the fill on the density check's 20 um step, which removes release
  2.0's Metal3 step where channel 1 crosses the column gaps at its cause (33.6
  points on 2.0's GDS, 18.7 on 3.0's); one density check for both levels with
  the gaps judged at every offset;
- the partner receiver mended (commit 75ccc81), with both cases in the
  pairing run, which fail on the old receiver, and the lockstep comparison
  closed where they begin;
- release run r17 on a clean clone of commit c1a38c7: both levels SIGNOFF
  PASS under the release bars with every own check passed, and the test's
  power on the final layout of `trigger_summary` (33.36 mW over the whole
  test, against 82.60 mW at the peak workload);
- the hand-off views of both levels, built in r17 and compared with release
  2.1's: LEF and pin table identical on both, 744 Liberty arcs changed at each
  mode and corner;
- the bench's twelve runs one after another in 9.4 s, against the 40 s that
  they must stay under, each repeated from its command file of a bench-only
  sign-off run on commit 66bd912, whose RTL and bench equal r17's (the
  sign-off's own figure in that run was 10.3 s);
- CI on the landing of commit de7e396, r17's record, passed in 840 s against
  its aim of 20 minutes;
- `make release-rebuild` of releases 2.0 and 2.1 from commit 2654083, run
  once with both GDS files equal to their sha256; release 2.1's hand-off views
  kept in [releases/2.1](releases/2.1/README.rst) as the base of 3.0's
  comparison.

Open in 3.0: its GDS breaks the kit's fill width and space rules on Metal1
to Metal5 of both levels, which release 3.1 mends.

Known weaknesses of 3.0, each with its reason:

- two mutants of r17's draw survive (the first two below), none of them
  visible at a port; r16's draw also left the last two. A fourth, a wrong bit 35 in the compare's reduction,
  survived on `trigger_summary` and is caught since commit 2f40494 by the
  slots run's stuck cell in bit 35 of an unused jet word, as the
  derivative's mutant run at that commit, `trigger_summary`'s sign-off under
  the release bars after r16, and a copy of the RTL with the mutant show.
  - the request synchronizer's first stage without reset: at edge 0 after a
    core reset `request_synced` rises one edge early, or pulses once if the
    ring side dropped its request during the reset, and the core copies the
    same holding register at edge 1 to 3 instead of after its resend, at
    about edge 15 to 25. The specification gives no earliest edge for that
    transfer, so both timings are correct at the ports.
  - `u_frame_store.active` held at 1 in `read_valid`: `bank_ready` is 0
    whenever `active` is 0, since a read is issued only while active, the last
    take clears the last ready bit at the edge that clears `active`, and a
    reset clears both. The RTL asserts this in every cycle, so `read_valid`
    is the same in every cycle.
  - `u_median_unit.last_step` without reset: its input is 0 while `busy` is
    in reset, and every reset spans a clock edge (the synchronizer releases
    two edges after `rst_n`, a test hold from edge C + 1 to C' + 1), so that
    edge clears it before `result_valid` leaves reset.
  - `u_patch_engine.run_phi` without reset: it is read only for a pending
    region, and the first merged step of a region after reset loads it, at
    the latest on the completing step itself, so its reset value is never
    read, as release 1.1's proof showed.
- a copy of the RTL whose test does not clear `issuing` on a stop passes the
  bench: the compare pipeline and `test_active` clear anyway, so no port
  shows it.
- the status reads 0 after a ring reset until the core renews the ring
  side's copy, within 12 `ring_clk` cycles, but the bench cannot read it in
  that time without also transferring the reset control bits, so only the
  renewal is tested.
- the expected median of the first new pairing case comes from the bench's
  own median model, and the events are matched to the ports through the
  scoreboard's event list by their start edge.
- the test's SRAM power is 11.18 mW over the whole test (r17's layout), above the
  plan's estimate of under 10 mW for one access a cycle; the test's total
  stays far below the peak workload's, so the IR sign-off at that workload
  still bounds it. The IR drop during a test is not run on its own.
- the test's word register takes the frame store's merged word, whose
  buffers switch with every readout word, so the held unit still adds
  buffer power at the peak workload (0.80 mW on buffers counted to
  `u_memory_test` in r17's breakdown).

Release 2.0 is closed: it is specified, built from the RTL to its filled
GDS, signed off under the release bars with the power goal met, and its
hand-off views are built and compared with release 1.1's.

Closed in 2.0:

- release 1.1 is folded into the sources: the header bit in `rtl/`, the
  model, its tests and the case generator, and the 1.1 bench in `tb/`, which
  equals the locked testbench;
- the header ECO's level, patches and stage are gone. What a later
  metal-only change needs stays, working on 2.0's database, each with its
  broken inputs: the spare search, which follows tie nets through buffers and
  inverter pairs; the refill; the GDS checksums; the base-layer comparison;
  and the hand-off comparison;
- the power breakdown of release 1.1 and the measured levers
  ([runs/r12_power.rst](runs/r12_power.rst)), and the power goal of at most
  87.8 mW in [signoff/trigger_summary.toml](signoff/trigger_summary.toml);
- the lockstep check of the RTL against release 1.1's at every port in every
  cycle, seen to fail on copies with an output delayed by a cycle;
- the drop-in: the sign-off's frozen check of ports, pins, pin order and
  outline against release 1.1's abstract, and the own check of the twelve
  supply taps, which the frozen check does not compare;
- the rule that no pending row stands under lock, design, bench, gatesim,
  coverage, mutants, rtl or equiv, run in `make ci` with its bad lists;
- the ring run's early `tow_sof` case on both configuration entries (commit
  46d8f44), which the locked bench keeps, so the control mutants that release
  1.1's run r11 let survive are caught again.

Open in 2.0: its GDS breaks the kit's fill width and space rules, as
release 3.0's does (see the known weaknesses of 3.1).

Release 2.1 is closed: the derivative `trigger_summary_compact` was laid out
and closed by run r14
([runs/r14_compact_derivative.rst](runs/r14_compact_derivative.rst)) and
released with 2.0's level by run r15
([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst)).

Closed in 2.1:

- one flow for both levels, each with its own settings over the common ones
  and its own build folder; release 2.0's level rebuilds to the released GDS
  byte for byte, checked on every `make signoff` (`make check-release-2.0`);
- the derivative's outline (die 2604.48 x 1648.08 um, 4,292,391 um2, goal at
  most 4,300,000 um2), its field of two SRAM columns chosen over three by a
  track count and the global routes of the candidates, its pins and its own
  taps, held by its own abstract;
- the density check judges every 100 um window wholly outside the SRAMs on a
  20 um step, with windows of their own along column gaps that the grid
  misses, and names the gaps and channels too narrow for a window;
- the derivative's placement, placed-netlist proof, early sign-off and
  floorplan checks in `make ci`, beside the function checks;
- the metal-only tools on the derivative's database and GDS: the spare
  search, the refill, the per-layer checksums and the base-layer comparison,
  each with its broken inputs (`make spare-search spare-search-fail
  refill-fail gds-checksums check-base-layers-fail
  LEVEL=trigger_summary_compact`, all passed on run r14's recorded pass).

Known weaknesses, each listed with its reason:

- release 2.0's level keeps the density check's 100 um grid, on which it was
  released. On the derivative's 20 um step, 2.0's GDS has 13 pairs of
  windows over 25 points on Metal3 (up to 33.6, where channel 1 crosses the
  column gaps) and one on Metal2 (26.2); its layout stays as released. In
  3.0 the check judges both levels on the 20 um step, with the gaps at every
  offset (28 pairs over 25 on 2.0's GDS), and the fill's cause is removed.
- the derivative's density check aligns the column gap's own windows with
  its west edge only, and compares them only with windows one whole window
  along or across the gap, not with the grid windows offset beside them.
  Closed in 3.0: each gap and channel has a grid of its own at every offset
  of the step, with a broken input that only those offsets catch.
- the sign-off's extraction gives much more resistance than the flow's on
  clock nets with many vias (177.6 ps of slew against the flow's 96.5 ps on
  one pin of run r14's first pass), so the flow's clock slew figures only
  rank pins.
- the count of shared lines over `flow/` and `scripts/`, which found no
  copied stage script, ran after release run r15 and not before it; the
  hand-off reports of r15 name in their headers runs r13 and r14, whose
  layouts they repeat byte for byte
  ([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst), After the release).

- synthesis infers clock gates only from a view of the constraints that
  times `rst_n` and `scan_mode` from `clk`
  ([constraints/synth.sdc](constraints/synth.sdc)), because every core clear
  passes the reset synchronizer's scan bypass and is otherwise untimed.
  Layout and sign-off time the functional constraints; the inferred gates'
  registers are cleared by the same net as those that drive their enables.
- the equivalence tool could not pair the registers of 2.0's RTL with
  release 1.1's (inconclusive after 586 s), so the cycle-by-cycle equality
  with release 1.1 rests on `make lockstep`: the twelve bench runs at one
  clock period and one phase between the clocks, compared at the ports on
  rising edges.
- the sign-off's power counts no glitches, since its activity comes from a
  zero-delay run. The median unit's per-row select added about 3,000
  inverters, whose glitch power is not in the figure.
- each spare group's clock gate takes its enable from the group's first flop,
  held at 0 by its tied reset. A change that takes that flop must first give
  the gate another enable; the spare search reports the flop as free.
- four mutants survive while the bars are met (93.3% of all, 90.0% of the
  control draw). The request synchronizer's first stage without reset (all)
  and, of the control draw, `u_frame_store.active` held at 1 in
  `read_valid` and `u_median_unit.last_step` without reset survive as in
  release 1.1. New is `u_patch_engine.run_phi` without reset (all), which a
  proof replaced in release 1.1 as changing no output and which did not end
  within the proof's time limit on the 2.0 RTL. Stuck-at-1 mutants of the
  frame store's new capture-gate enables would survive if drawn: they change
  only what the capture registers hold between reads, which neither the bench
  nor the proof, which cuts the memories out, can see. The bench never fills
  the partner sender's word queue, whose entries are now gated, as in 1.1.
- the ports do not show the edge where a ring transfer commits, so the bench
  narrows it from the headers around it (to 4 edges with `ro_ready` high, 6
  under backpressure) and does not pin the header that enters at that edge
  itself; a header held in the skid register across a commit is bounded, not
  pinned. The reference run's events all have `count_leader` 0.
- the refill of a metal-only change puts back every piece of the grid that
  fits within its margin of the changed wires, without the density aim of
  the first fill.
- the per-layer GDS checksums are taken over KLayout's text form of each
  polygon, so another KLayout version may change every per-layer figure; the
  whole file's sha256 does not depend on it.
- the sign-off's rtl check proves every register's clock and edge and all but 17 of 46,557 next states; bits 0
  to 4 of `u_median_unit.last_count` and bits 0 to 5 of both `pair_count`
  words rest on 20,000 random cycles, as in release 1.1. The project's own
  proof of the final netlist covers them.
- the bench's count of lost accepts removes a certain loss first and then
  the oldest open one, so a design that lost an open one behind an older one
  would be checked against the wrong event. The workload at one accept in
  one, two and three is not one of the twelve sign-off runs.
- the skew check times the final layout on its extraction; placement
  estimates are no guide to the routed skew here.
- the decap share is 61.7% of cell area: rows without logic keep their
  decap in place of plain fill, for supply capacitance and device-layer
  density, at a leakage that the cells' library puts at 0.79 nW a cell.
- the hand-off's tap currents are the report's own sum of the top-metal
  current around each tap; the ring programming, read-back and reset order
  in the integration notes were written from the RTL and the bench's ring
  and reset runs, and the SRAM test reach from the RTL alone; no scan
  pattern was generated.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, the platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: the pending-list rule, sign-off's lock, design, bench, mutants and coverage checks with the derivative's placement, placed-netlist proof, early sign-off and floorplan checks beside them, the lockstep check with release 2.0, the bench at 24 columns, the SRAM models against the kit's, the model's tests, and for `trigger_summary` synthesis and placement, equivalence of the placed netlist, early sign-off, the floorplan checks, the four-state check and the fill rule check's planted faults |
| `make synth` | synthesis at the slow corner, with inferred clock gates; `SYNTH_GATE_BITS=off` synthesizes without them, as releases 1.0 and 1.1 were |
| `make stitched` | floorplan, grid, spares, placement and scan stitching |
| `make layout` | clock tree, routing, the timing ECO (`make timing-eco`), fill and the GDS |
| `make signoff` | from a clean checkout, for each level in turn (`trigger_summary`, then `trigger_summary_compact`): the layout, the own checks, `signoff run` and the worst paths; passes only on SIGNOFF PASS at every level with every own check passed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_LEVELS=...` picks levels, and `make signoff-level LEVEL=...` runs one |
| `make check-release-2.0`, `make check-release-2.0-fail` | holds the GDS of `trigger_summary` rebuilt by `make release-rebuild` to release 2.0's sha256, and shows the check failing on a changed and on a missing GDS |
| `make congestion-map` | the stitch stage's global-routing overflow (`CONGESTION_STAGE=route` for the route stage) as a picture over the SRAM field, summed by column gaps, channels, logic and SRAMs |
| `make checks` | the project's own checks of what sign-off does not measure, on the final layout |
| any of the above with `LEVEL=trigger_summary_compact` | the same step on the derivative, in `build/trigger_summary_compact/`; `FLOW_FIELD=three` builds the three-column candidate of run r14 |
| `make checks-fail`, `make check-taps-fail` | show that the own checks fail on broken inputs |
| `make check-fill-rules`, `make check-fill-rules-fail` | the fill rules of the kit's extra deck on the fill layers, TRANS and PWell:block of the final GDS (part of `make checks`); and the check failing on planted narrow, close and corner-touching pieces on every metal |
| `make check-columns`, `make check-columns-fail` | the twelve bench runs on a copy of the RTL at 24 columns, passing when every error is a listed miss of [tests/columns/listed_misses.txt](tests/columns/listed_misses.txt) and every listed miss is seen; and the check failing on a lost reset of the gearbox's previous word, an empty list and a listed miss that no run shows |
| `make lockstep` | every bench run on release 2.0's RTL and the current RTL side by side; fails unless every output but `ring_dout` matches at every rising clock edge up to the run's first test start |
| `make lockstep-fail` | shows that the lockstep check fails on copies of the RTL with `trg_valid`, `ro_data` bit 17, `trg_busy` or `ptx_valid` delayed by one cycle, and on a copy that releases the datapath a cycle late after a core reset |
| `make sram-models`, `make sram-models-fail` | holds the project's SRAM models ([tb/macros](tb/macros/README.rst)), which the sign-off uses in place of the kit's, to the kit's model at every output and edge over random operations, and shows the check failing on changed copies |
| `make check-pending`, `make check-pending-fail` | fails on a pending row under lock, design, bench, gatesim, coverage, mutants, rtl or equiv, or on two lists; and shows it failing on such lists |
| `make power-breakdown` | splits the power of a sign-off run (`POWER_SIGNOFF`, by default `build/signoff/trigger_summary`) into SRAMs, clock network, registers by unit and group, and logic and buffers by unit, as tables and CSV files in `build/checks/power_breakdown` |
| `make power-breakdown-fail` | shows that the breakdown fails on broken copies of the sign-off folder |
| `make abstract ABSTRACT_DEF=...` | rewrites [signoff/release_1.1_abstract.def](signoff/release_1.1_abstract.def) from release 1.1's final DEF, with the outline, rows and pins that the sign-off's frozen check holds 2.0 to |
| `make check-taps` | compares the twelve supply taps of the final layout with that abstract, which the frozen check does not (part of `make checks`) |
| `make bank-register-slack` | the worst setup slack at placement into each group of SRAM interface registers, the readout's frame word and the memory test's word, on placement estimates at the slow corner |
| `make worst-paths` | the five worst setup paths at the slow corner and hold paths at the fast corner, on the sign-off's parasitics |
| `make handoff` | for each level in turn, the hand-off views and reports of [doc/integration.rst](doc/integration.rst), each checked against its layout, and their changes: each level's from release 2.1's views of the same level in [releases/2.1](releases/2.1/README.rst), whose LEF and pin table it must equal; `make handoff-level LEVEL=...` builds one level; the IR and density reports name in their headers the run of `HANDOFF_REPORTS_RUN`, by default r18, the release run of 3.1 |
| `make handoff-check-fail`, `make handoff-compare-fail` | show that the hand-off checks and the comparison fail on broken copies |
| `make spare-search`, `make spare-search-fail` | the nearest free spare group of each kind for named registers or points, on the final database, for a metal-only change; and its broken copies |
| `make refill`, `make refill-fail` | the fill of a metal-only change, taken off and put back only near changed wires; and its broken inputs |
| `make gds-checksums`, `make check-gds-checksums`, `make check-base-layers-fail` | whole-file and per-layer checksums of the final GDS, the check of a GDS against them, and the base-layer comparison's broken copies |
| `make release-rebuild` | rebuilds releases 2.0 and 2.1 from release 2.1's commit 2654083 in a worktree under `build/releases/` and compares both GDS files with the ones on record; `RELEASE_GOAL=gds` builds the GDS files alone, the default runs that commit's `make signoff` |

`make lockstep` holds the RTL in `rtl/` to release 2.0's RTL, which it reads
from commit 798c367 (`LOCKSTEP_REFERENCE` in [make/lockstep.mk](make/lockstep.mk)),
so the clone needs that commit in its history. Both copies are written to
`build/lockstep/sources` with a prefix on their module names, under a
generated wrapper named `trigger_summary` that drives the ports from the
current copy. The bench runs on the wrapper once for each of its twelve runs,
with `+period_ns=8.316` and the project's SRAM models. At every rising edge of
`clk` and `ring_clk` the wrapper compares each output bit of the two copies
but `ring_dout`, whose image now starts with the memory test's status, with an
unknown bit taken as a value of its own, and the first difference is an error
that names the port, the time and the edge. The comparison stops at the `clk`
edge where the current copy's pending `test_run` first rises, since the
datapath is held from the next edge on, or at the first rise of the bench's
flag `ended_event_cases`, whichever comes first. The bench raises that flag
where the pairing run's last two cases begin: a partner frame whose event
has ended must not act on a later event there, and release 2.0's receiver
lets it, so the outputs differ from that point on by design. The pairing run
is compared over all its earlier edges (30,389 `clk` edges), and no other run
has the flag. Each run reports how many edges it
compared and where it stopped, and a run that compares none fails. A run
passes when the bench passes, the simulator exits 0 and the wrapper's closing
line counts no mismatch.

The check sees only what reaches a port by a rising edge, in these twelve
runs at one clock period and one phase between the two clocks. A difference
that stays inside the block, or a pulse that comes and goes between two
edges, is not seen. Scan is off in every run, so `scan_out` is compared
only at its functional value. An output that both copies hold unknown
passes. The comparison takes the values held up to the edge, so an output
that the edge changes in the same time step through a blocking assignment
could race it. Every run of the bench asserts the resets at its start, and
the reset run adds core and ring resets in mid-run at the bench's chosen
times, but no other reset times are tried.

The project keeps one pending list,
[signoff/pending](signoff/pending).

`build/` holds every result and can be a link to a cache folder.
