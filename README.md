# trigger_summary

`trigger_summary` is the core of the barrel calorimeter trigger summary ASIC:
one flat IHP SG13G2 block at 120.24 MHz with 38,244 synthesized standard cells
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

This is release 1.1, commit ca96839, built and signed off by the
release run r11: `make signoff SIGNOFF_FLAGS=--release` and then `make
handoff` on a clean clone of that commit with an empty build folder. The run
rebuilt release 1.0 from the RTL to its filled GDS, which equalled the GDS of
record byte for byte, then made the header ECO on its database. Both levels
ended in SIGNOFF PASS under the release bars, every one of the project's own
checks passed on both layouts, and both sets of hand-off views were built and
checked (`make signoff` exit 0 after 8,393 s, then `make handoff`). Nothing is open in [signoff/pending](signoff/pending);
the known weaknesses are listed under State. The commits after ca96839 add
the records and documents, a better ring run in the patched bench (commit
46d8f44, run after the release run on a build whose layout equals r11's) and the target `make
eco-bench-fail`; none changes the RTL, the flow or the layout.

| Release | Commit | Run | What it is |
|---|---|---|---|
| 1.0 | cbb53b6 (built from bcaa036) | r09 | the first release, whose layers below Metal1 1.1 reuses; GDS sha256 `30bea6fe...7df514a45` |
| 1.1 | ca96839 | r11 | 1.0 with header word 0 bit 20 set on the leader chip, a metal-only ECO on spare gates; GDS sha256 `f040cc1c...fa11f1627` |

A tag may name a release too, but the commit and the run above are what
identify it.

## Release 1.1

The two chips of a pair differ only in the ring's `count_leader` bit. In
release 1.1, header word 0 bit 20 carries that bit of the core's
configuration, so the readout of the two chips can be told apart from the
data alone. Release 1.0 sends 0 there. The change is a patch on a copy of the
frozen RTL, model and testbench ([eco/](eco/)), and a scripted stage
(`make eco`, [flow/header_eco.tcl](flow/header_eco.tcl)) on release 1.0's
final database. The stage finds the registers and the nearest free spare
gates by query, takes five spares off their ties (four gates of group 60 at
about (1950, 1057) um and a buffer of group 32 beside the leader register),
wires the term, and routes only the 14 touched nets again. No cell is added,
moved, resized or removed, every layer below Metal1 is the same as in 1.0,
and metal fill is taken off and put back only within 5 um of the changed
wires. [runs/r10_header_eco.rst](runs/r10_header_eco.rst) records the change
and its failed attempts.

![Close-up of the change: the spare gates of the term and their loads, with only the rerouted nets wired](doc/images/eco_closeup.png)

## Targets

Figures for 1.1 come from run r11 on commit ca96839, those for 1.0
from run r09 on commit bcaa036. The sign-off figures of both levels are in
`runs/signoff.csv`.

| Target | Limit | 1.1 (r11) | 1.0 (r09) |
|---|---|---|---|
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.349 ns | +0.349 ns |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.073 ns (fast) | +0.073 ns (fast) |
| scan shift at 25 MHz | slack >= 0 | setup +27.15 ns, hold +0.073 ns | setup +27.15 ns, hold +0.073 ns |
| level-1 latency, each path against its own figure | at most 80 cycles | 79, 63, 48, 20 | 79 (partner given up at the wait), 63 (frame closed short), 48 (partner last), 20 (own side last) |
| frame throughput | at most 192 cycles | 192 | 192 |
| power at the peak workload (one accept in four, over the frames) | none | 103.30 mW | 103.30 mW (83.57 internal, 19.66 switching, 0.07 leakage), readout link busy 82.8% |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV), the 24 mV (2%) target at 1.25 times peak power | VSS 16.07 mV (1.34%), VDD 15.26 mV (1.27%) | VSS 16.07 mV (1.34%), VDD 15.26 mV (1.27%); at 1.25 times 20.09 and 19.08 mV against 24 mV |
| antenna, DRC, LVS on the filled GDS | clean | clean: 0 DRC markers, 0 router violations, LVS clean | clean: 0 DRC markers, 0 router violations, LVS clean |
| layers below Metal1 and cell placements against 1.0 (own check) | the same | the same: 11 base layers, 252,958 placements | |
| rebuilt 1.0 GDS against the one on record | byte for byte | equal, sha256 `30bea6fe...7df514a45` | |
| cells added, removed, moved, resized; nets rerouted (ECO goals) | 0, 0, 0, 0; at most 14 | 0, 0, 0, 0; 14 | |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 18.4 points (Metal5) | 18.4 points (Metal5) |
| decap | at least 5% of cell area, in every 100 um window | 63.0%, every window | 63.0%, every window; 6.6% where there is logic |
| spares | at least 1% of instances, within 150 um | 3.63% free (5 taken), 131.5 um | 3.64%, 131.5 um |
| cells | at most 62,000 | 38,157 synthesized from the patched RTL, 59,185 placed | 38,244 synthesized, 59,185 placed with buffers, tree, spares and decap |
| die area (outline frozen with the RTL) | 5,585,000 to 5,586,000 um2 | 5,585,482 um2 | 5,585,482 um2 |
| scan | nine chains | 9 chains of 14,309 flops, 256 bits through every one | 9 chains of 14,309 flops, 256 bits through every one |
| no unknown control output after reset (four-state) | none | none | none |
| final netlist against the RTL, proved | exit 0 | exit 0 (patched RTL) | exit 0 in 16 s |
| coverage, lines and branches | at least 90% | 98.3%, 98.0% | 98.3%, 97.9% |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 80.0% (16 of 20) in r11; 96.7%, 90.0% with commit 46d8f44 | 96.7% (29 of 30), 90.0% (18 of 20) |
| clock skew of clk at the slow corner, extracted (project's bar) | at most 0.300 ns | 0.191 ns | 0.191 ns |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.069 ns, clock skew figure 0.262 ns | port skew 0.069 ns; sign-off's clock skew figure 0.262 ns |

## State

Release 1.1 is closed: the change is specified
([doc/interface.rst](doc/interface.rst), header word 0 and the table of where
requests meet), tested, built as a metal-only ECO and signed off, and its
hand-off views are built and compared with 1.0's
([doc/integration.rst](doc/integration.rst), Release 1.1).

Closed in 1.1:

- the fill of the GDS repeats: the fill's tile receiver now copies each
  tile's box, which the tiling processor freed after handing it over, so
  that the first tile's box fill no longer came out empty in some builds.
  Release 1.0's GDS rebuilds byte for byte, its checksums stand in
  [eco/release_1.0_gds_layers.txt](eco/release_1.0_gds_layers.txt), and the
  ECO's GDS stage stops unless the rebuilt GDS equals them;
- the patched testbench checks bit 20 and bits 23:21 of every header word 0
  against the patched model, on both chips of the two-chip runs and across
  ring transfers that flip `count_leader`; release 1.0's RTL fails it, and so
  do two mutants of the new term (`make eco-bench-fail`);
- the ECO level's own sign-off configuration
  ([signoff/trigger_summary_eco1.toml](signoff/trigger_summary_eco1.toml))
  with the locked limits, a `[frozen]` table against 1.0's final DEF and its
  own goals: no cell added, removed, moved or resized, and at most the 14
  nets that the change needs rerouted;
- the project's own comparison of every layer below Metal1 and every cell
  placement of the two GDS files (`make eco-base-layers`), seen to fail on a
  copy with one cell moved by one site and on one with a moved Activ fill box;
- scan shift through every chain, the four-state check, the floorplan, density,
  decap, spare and clock checks, and the proof of the final netlist against
  the patched RTL, all on the ECO's layout (`make eco-own-checks`);
- both releases' hand-off views, with a comparison of each 1.1 view against
  1.0's (`make handoff`).

Open: nothing in [signoff/pending](signoff/pending).

Known weaknesses, each listed with its reason:

- the release run r11 ran on commit ca96839, whose patched bench had moved
  the ring run's early `tow_sof` case behind the new `count_leader` flips.
  Two control mutants of the compare unit's short-frame logic (100 and 103),
  caught in release 1.0, survived there, and the ECO level's control score
  was 80.0% against its bar of 70%. Commit 46d8f44 runs that case as in 1.0
  and again on the other configuration entry; the ECO level's bench,
  mutants and coverage then gave 96.7% and 90.0% with the survivors of 1.0,
  and its bench and gatesim passed again on r11's layout
  ([runs/r11_release_1_1.rst](runs/r11_release_1_1.rst), After the run).
  The layout, RTL and netlists are those of r11.
- the ports do not show the edge where a ring transfer commits, so the bench
  narrows it from the headers around it (to 4 edges with `ro_ready` high, 6
  under backpressure) and does not pin the header that enters at that edge
  itself; a header held in the skid register across a commit is bounded, not
  pinned. The reference run reads release 1.0's event file, whose events all
  have `count_leader` 0.
- the ECO's refill puts back every piece of the release's grid that fits
  within 5 um of the changed wires, without the density aim of the first
  fill, so those windows hold a little more metal than before; the density
  check passes with the same worst steps.
- the GDS checksums of [eco/release_1.0_gds_layers.txt](eco/release_1.0_gds_layers.txt)
  are taken over KLayout's text form of each polygon, so another KLayout
  version may change every per-layer figure; the whole file's sha256 does
  not depend on it, and the ECO's stage compares that first.
- three mutants survive on both levels while the bars are met. The request
  synchronizer's first stage without reset (draw of all mutants) is not
  equivalent: the first ring transfer after a core reset then commits 41
  edges after the release instead of 5, a timing that the specification
  leaves free. Of the control draw, `u_frame_store.active` held at 1 in
  `read_valid` and `u_median_unit.last_step` without reset are equivalent by
  the invariants that the RTL asserts in every bench run. No proof has
  checked the equivalence itself.
- the sign-off's equivalence check passes on both levels, but 17 of its
  46,410 compare points (bits 0 to 4 of `u_median_unit.last_count` and bits
  0 to 5 of both `pair_count` words) rest on 20,000 random cycles rather
  than a proof. The project's own proof of each final netlist covers them,
  and the sign-off keeps its note.
- the bench's count of lost accepts removes a certain loss first and then
  the oldest open one, so a design that lost an open one behind an older one
  would be checked against the wrong event. The workload at one accept in
  one, two and three passes in both simulators but is not one of the twelve
  sign-off runs.
- the skew check times the final layout on its extraction; on placement
  estimates the same tree reads 0.612 ns, so the estimate is no guide to the
  routed skew here.
- the decap share is 63.0% of cell area: rows without logic keep their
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
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the patched copy's lock, design and bench checks and model tests, the model's tests, synthesis and placement, equivalence of the placed netlist, early sign-off, the floorplan checks and the four-state check |
| `make synth` | synthesis at the slow corner, with inferred clock gates; `SYNTH_GATE_BITS=off` synthesizes as releases 1.0 and 1.1 were |
| `make stitched` | floorplan, grid, spares, placement and scan stitching |
| `make layout` | clock tree, routing, the timing ECO (`make timing-eco`), fill and release 1.0's GDS |
| `make eco` | release 1.1: the header ECO on release 1.0's final database, then its GDS |
| `make eco-source`, `make eco-synth` | the patched copy of the RTL, model and testbench, and its synthesis |
| `make signoff` | both levels from a clean checkout: release 1.0 to its filled GDS, its own checks, `signoff run` and worst paths, then the ECO, its own checks, `signoff run` and worst paths; passes only when both levels pass. `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks`, `make eco-own-checks` | the project's own checks of what sign-off does not measure, on release 1.0 and on the ECO |
| `make checks-fail`, `make check-base-layers-fail`, `make check-taps-fail`, `make eco-bench-fail` | show that the own checks fail on broken inputs, and that the patched bench fails on release 1.0's RTL and on mutants of the new term |
| `make abstract ABSTRACT_DEF=...` | rewrites [signoff/release_1.1_abstract.def](signoff/release_1.1_abstract.def) from release 1.1's final DEF, with the outline, rows and pins that the sign-off's frozen check holds a respin to |
| `make check-taps` | compares the twelve supply taps of the final layout with that abstract, which the frozen check does not (part of `make checks`) |
| `make worst-paths`, `make eco-worst-paths` | the five worst setup paths at the slow corner and hold paths at the fast corner, on each level's sign-off parasitics |
| `make handoff` | both releases' hand-off views and reports of [doc/integration.rst](doc/integration.rst), each checked against its layout, and the changes from 1.0 to 1.1 |
| `make handoff-check-fail` | shows that the hand-off checks and the comparison fail on broken copies |
| `make power-breakdown` | splits the power of a sign-off run (`POWER_SIGNOFF`, by default `build/signoff/trigger_summary`) into SRAMs, clock network, registers by unit and group, and logic and buffers by unit, as tables and CSV files in `build/checks/power_breakdown` |
| `make power-breakdown-fail` | shows that the breakdown fails on broken copies of the sign-off folder |
| `make lockstep` | every bench run on release 1.1's RTL and the current RTL side by side; fails unless every output matches at every rising clock edge |
| `make lockstep-fail` | shows that the lockstep check fails on copies of the RTL with `trg_valid`, `ro_data` bit 17 or `trg_busy` delayed by one cycle |

`make lockstep` holds the RTL in `rtl/` to release 1.1's RTL, which it reads
from commit 04ee071 (`LOCKSTEP_REFERENCE` in [make/lockstep.mk](make/lockstep.mk)),
so the clone needs that commit in its history. Both copies are written to
`build/lockstep/sources` with a prefix on their module names, under a
generated wrapper named `trigger_summary` that drives the ports from the
current copy. The locked bench runs on the wrapper once for each of its
twelve runs, with `+period_ns=8.316`. At every rising edge of `clk` and
`ring_clk` the wrapper compares each output bit of the two copies, with an
unknown bit taken as a value of its own, and the first difference is an error
that names the port, the time and the edge. A run passes when the bench
passes, the simulator exits 0 and the wrapper's closing line counts no
mismatch.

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

`build/` holds every result and can be a link to a cache folder.
