# trigger_summary

`trigger_summary` is the core of the barrel calorimeter trigger summary ASIC:
one flat IHP SG13G2 block at 120.24 MHz with 40,661 synthesized standard cells
and 12 SRAM macros. For every level-0-accepted event it takes its
calorimeter's 48 x 64 grid of tower sums, forms gamma and jet patches,
exchanges subregion sums with the partner chip across the barrel, subtracts
the partner side's median jet energy as the pileup density, and gives four
trigger bits within 80 cycles. On a level-1 accept it reads the frame, the jet
sums and the gamma candidates out on a 64-bit link, with a header that names
the sending chip. The specification is in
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

This is release 2.1, commit 2654083, built and signed off by the release run
r15: `make signoff SIGNOFF_FLAGS=--release` and then `make handoff` on a
clean clone of that commit with an empty build folder, over both levels.
`trigger_summary` rebuilt to release 2.0's GDS byte for byte, and
`trigger_summary_compact` ended, like it, in SIGNOFF PASS under the release
bars with its goals met and every one of the project's own checks passed;
the hand-off views of both were built, checked and compared, 2.0's with
release 1.1's and the derivative's with 2.0's (`make signoff` exit 0 after
8,340 s, then `make handoff` exit 0 after 809 s). CI passed in 1,271 s on a
clean clone of commit 06dad58, whose sources differ from the release
commit's only in the IR report's tap regions, one of its broken inputs and
the records, and in 1,251 s on a clean clone of commit 2c433f3, which adds
r15's record. Nothing is open in [signoff/pending](signoff/pending); the
known weaknesses are listed under State. The commits after 2654083 keep the
metal-only tools' work in each level's build folder and add the records and
documents of r15, and a shared-lines count and an antenna probe after it
([runs/r15_release_2_1.rst](runs/r15_release_2_1.rst), After the release);
none changes the RTL, the flow's stages or a layout.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | cbb53b6 (built from bcaa036) | r09 | the first release; GDS sha256 `30bea6fe...7df514a45` |
| 1.1 | ca96839 | r11 | 1.0 with header word 0 bit 20 set on the leader chip, a metal-only ECO on spare gates; GDS sha256 `f040cc1c...fa11f1627` |
| 2.0 | 5390088 | r13 | a low-power respin of 1.1, with the same function in every cycle, pins, outline and supply taps; GDS sha256 `38dd8a01...54590942f` |
| 2.1 | 2654083 | r15 | release 2.0 unchanged, and `trigger_summary_compact`, the same netlist in at most 4.30 mm2 of die; its GDS sha256 `e6320dbc...aec46115` |

A tag may name a release too, but the commit and the run above are what
identify it.

Releases 1.0 and 1.1 are rebuilt from release 1.1's commit:
`make release-rebuild` checks commit ca96839 out into a worktree under
`build/releases/`, runs its own `make signoff` there, which builds release
1.0 with the fill fix and then the header ECO on its database, and fails
unless both GDS files equal the sha256 above. Release 1.0 is rebuilt through
1.1's commit because 1.0's own commit lacks that fix. The worktree has no
lock folder beside it, so its lock check reads N/A. `RELEASE_GOAL="gds
eco-gds"` builds the two GDS files alone. Run that way beside run H of r12,
it gave both GDS files byte for byte (1.0 and 1.1 PASS). The whole goal,
`make signoff` at ca96839, is what release run r11 ran. It was not run again.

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

Figures for 2.0 come from run r13 on commit 5390088, those for the compact
derivative from the recorded pass of run r14 (layout at commit f1012be, own
density check at 06dad58), which the release run r15 repeated on the same
GDS, and those for 1.1 from run r11 on commit ca96839.
The sign-off figures are in `runs/signoff.csv`.

| Target | Limit | 2.0 (r13) | compact (r14) | 1.1 (r11) |
|---|---|---|---|---|
| power at the peak workload (one accept in four, over the frames) | at most 87.8 mW (goal) | 82.78 mW (65.47 internal, 17.24 switching, 0.07 leakage), 19.9% below 1.1 | 82.03 mW (65.41 internal, 16.58 switching, 0.03 leakage) | 103.30 mW (83.57 internal, 19.66 switching, 0.07 leakage) |
| outputs against release 1.1's RTL, every port and cycle, twelve bench runs | equal | equal, 0 mismatches (`make lockstep`) | the same RTL and synthesized netlist as 2.0 | |
| pins, pin order, outline against 1.1 (sign-off's frozen check); supply taps (own check) | the same | the same: 0 changes; 12 taps equal | ports and pin order the same (frozen check); pins and outline its own; 12 taps equal to its own abstract | |
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.364 ns | +0.668 ns | +0.349 ns |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.067 ns (fast) | +0.103 ns (fast) | +0.073 ns (fast) |
| scan shift at 25 MHz | slack >= 0 | setup +27.43 ns, hold +0.067 ns | setup +27.48 ns, hold +0.103 ns | setup +27.15 ns, hold +0.073 ns |
| level-1 latency, each path against its own figure | at most 80 cycles | 79, 63, 48, 20 | 79, 63, 48, 20 | 79 (partner given up at the wait), 63 (frame closed short), 48 (partner last), 20 (own side last) |
| frame throughput | at most 192 cycles | 192 | 192 | 192 |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV), the 24 mV (2%) target at 1.25 times peak power | VSS 12.62 mV (1.05%), VDD 12.05 mV (1.00%); at 1.25 times 15.77 and 15.06 mV against 24 mV | VSS 13.24 mV (1.10%), VDD 12.76 mV (1.06%); at 1.25 times 16.56 and 15.95 mV against 24 mV | VSS 16.07 mV (1.34%), VDD 15.26 mV (1.27%); at 1.25 times 20.09 and 19.08 mV |
| antenna, DRC, LVS on the filled GDS | clean | clean: 0 DRC markers, 0 router violations, LVS clean | clean: 0 DRC markers, 0 router violations, LVS clean | clean: 0 DRC markers, 0 router violations, LVS clean |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 17.2 points (Metal5) | 23.1 points (Metal5), on a 20 um step with the column gap judged | 18.4 points (Metal5) |
| decap | at least 5% of cell area, in every 100 um window | 61.7%, every window | 13.45%, every window | 63.0%, every window |
| spares | at least 1% of instances, within 150 um | 3.51% free, 131.5 um | 3.01% free, 132.2 um | 3.63% free (5 taken), 131.5 um |
| cells | at most 62,000 | 40,661 synthesized, 61,388 placed with buffers, tree, spares and decap | 40,661 synthesized, 63,160 placed | 38,157 synthesized, 59,185 placed |
| die area (2.0: outline frozen; compact: its own goal) | 5,585,000 to 5,586,000 um2; compact at most 4,300,000 um2 | 5,585,482 um2 | 4,292,391 um2, against at most 4,300,000 um2 (goal) | 5,585,482 um2 |
| scan | nine chains | 9 chains of 14,358 flops, 256 bits through every one | 9 chains of 14,358 flops, 256 bits through every one | 9 chains of 14,309 flops, 256 bits through every one |
| no unknown control output after reset (four-state) | none | none | none | none |
| final netlist against the RTL, proved | exit 0 | exit 0 | exit 0 | exit 0 (patched RTL) |
| coverage, lines and branches | at least 90% | 98.5%, 98.3% | 98.5%, 98.3% | 98.3%, 98.0% |
| mutants, all and control | 85%, 70% | 93.3% (28 of 30), 90.0% (18 of 20) | 93.3% (28 of 30), 90.0% (18 of 20) | 96.7% (29 of 30), 80.0% (16 of 20) in r11; 96.7%, 90.0% with commit 46d8f44 |
| clock skew of clk at the slow corner, extracted (project's bar) | at most 0.300 ns | 0.252 ns | 0.227 ns | 0.191 ns |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.063 ns, clock skew figure 0.255 ns | port skew 0.057 ns, clock skew figure 0.279 ns | port skew 0.069 ns, clock skew figure 0.262 ns |

Power at the peak workload by part, from `make power-breakdown` on each
run's power check, with the clock pin of a flop priced at release 1.1's
5.037 uW (for the derivative, `LEVEL=trigger_summary_compact` on run r14's
recorded pass):

| Part | 2.0 (r13) | compact (r14) | 1.1 (r11) |
|---|---|---|---|
| SRAM macros: 3.45 writes and 0.85 reads a cycle | 35.94 mW | 35.94 mW | 35.94 mW |
| registers (clock pins and data) | 22.09 mW | 22.22 mW | 37.43 mW |
| clock tree buffers | 10.36 mW | 10.36 mW | 13.57 mW |
| clock gates | 1.22 mW (464) | 1.23 mW (464) | 0.73 mW (279) |
| spare flops and their clock gates | 0.35 mW | 0.31 mW | 1.98 mW |
| synthesized logic | 3.66 mW | 4.12 mW | 3.98 mW |
| buffers added by the layout (rebuffering, slew, hold, ports) | 9.11 mW | 7.84 mW | 9.62 mW |
| fill, decap, ties | 0.05 mW | 0.01 mW | 0.05 mW |
| total | 82.78 mW | 82.03 mW | 103.30 mW |

## State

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

Open: nothing in [signoff/pending](signoff/pending).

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
  column gaps) and one on Metal2 (26.2); its layout stays as released.
- the derivative's density check aligns the column gap's own windows with
  its west edge only, and compares them only with windows one whole window
  along or across the gap, not with the grid windows offset beside them.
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
| `make ci` | the test command: the pending-list rule, sign-off's lock, design, bench, mutants and coverage checks with the derivative's placement, placed-netlist proof, early sign-off and floorplan checks beside them, the lockstep check with release 2.0, the SRAM models against the kit's, the model's tests, and for `trigger_summary` synthesis and placement, equivalence of the placed netlist, early sign-off, the floorplan checks and the four-state check |
| `make synth` | synthesis at the slow corner, with inferred clock gates; `SYNTH_GATE_BITS=off` synthesizes without them, as releases 1.0 and 1.1 were |
| `make stitched` | floorplan, grid, spares, placement and scan stitching |
| `make layout` | clock tree, routing, the timing ECO (`make timing-eco`), fill and the GDS |
| `make signoff` | from a clean checkout, for each level in turn (`trigger_summary`, then `trigger_summary_compact`): the layout, the own checks, `signoff run` and the worst paths; passes only on SIGNOFF PASS at every level with every own check passed. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars, `SIGNOFF_LEVELS=...` picks levels, and `make signoff-level LEVEL=...` runs one |
| `make check-release-2.0`, `make check-release-2.0-fail` | holds the GDS of `trigger_summary` rebuilt by `make release-rebuild` to release 2.0's sha256, and shows the check failing on a changed and on a missing GDS |
| `make congestion-map` | the stitch stage's global-routing overflow (`CONGESTION_STAGE=route` for the route stage) as a picture over the SRAM field, summed by column gaps, channels, logic and SRAMs |
| `make checks` | the project's own checks of what sign-off does not measure, on the final layout |
| any of the above with `LEVEL=trigger_summary_compact` | the same step on the derivative, in `build/trigger_summary_compact/`; `FLOW_FIELD=three` builds the three-column candidate of run r14 |
| `make checks-fail`, `make check-taps-fail` | show that the own checks fail on broken inputs |
| `make lockstep` | every bench run on release 2.0's RTL and the current RTL side by side; fails unless every output but `ring_dout` matches at every rising clock edge up to the run's first test start |
| `make lockstep-fail` | shows that the lockstep check fails on copies of the RTL with `trg_valid`, `ro_data` bit 17, `trg_busy` or `ptx_valid` delayed by one cycle, and on a copy that releases the datapath a cycle late after a core reset |
| `make sram-models`, `make sram-models-fail` | holds the project's SRAM models ([tb/macros](tb/macros/README.rst)), which the sign-off uses in place of the kit's, to the kit's model at every output and edge over random operations, and shows the check failing on changed copies |
| `make check-pending`, `make check-pending-fail` | fails on a pending row under lock, design, bench, gatesim, coverage, mutants, rtl or equiv, or on two lists; and shows it failing on such lists |
| `make power-breakdown` | splits the power of a sign-off run (`POWER_SIGNOFF`, by default `build/signoff/trigger_summary`) into SRAMs, clock network, registers by unit and group, and logic and buffers by unit, as tables and CSV files in `build/checks/power_breakdown` |
| `make power-breakdown-fail` | shows that the breakdown fails on broken copies of the sign-off folder |
| `make abstract ABSTRACT_DEF=...` | rewrites [signoff/release_1.1_abstract.def](signoff/release_1.1_abstract.def) from release 1.1's final DEF, with the outline, rows and pins that the sign-off's frozen check holds 2.0 to |
| `make check-taps` | compares the twelve supply taps of the final layout with that abstract, which the frozen check does not (part of `make checks`) |
| `make worst-paths` | the five worst setup paths at the slow corner and hold paths at the fast corner, on the sign-off's parasitics |
| `make handoff` | for each level in turn, the hand-off views and reports of [doc/integration.rst](doc/integration.rst), each checked against its layout, and their changes: `trigger_summary`'s from release 1.1's views in [releases/1.1](releases/1.1), which its LEF and pin table must equal, and the derivative's from `trigger_summary`'s; `make handoff-level LEVEL=...` builds one level; the IR and density reports name in their headers the run of `HANDOFF_REPORTS_RUN`, by default r13 and r14, whose layouts the releases keep |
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
datapath is held from the next edge on. Each run reports how many edges it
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
