# trigger_summary

`trigger_summary` is the core of the barrel calorimeter trigger summary ASIC:
one flat IHP SG13G2 block at 120.24 MHz with 38,244 synthesized standard cells
and 12 SRAM macros. For every level-0-accepted event it takes its
calorimeter's 48 x 64 grid of tower sums, forms gamma and jet patches,
exchanges subregion sums with the partner chip across the barrel, subtracts
the partner side's median jet energy as the pileup density, and gives four
trigger bits within 80 cycles. On a level-1 accept it reads the frame, the jet
sums and the gamma candidates out on a 64-bit link. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst) and the notes for chip
integration in [doc/integration.rst](doc/integration.rst).

![Routed layout](doc/images/routed.png)

This is release 1.0. The release run r09, `make signoff SIGNOFF_FLAGS=--release`
then `make handoff` on a clean clone of commit bcaa036 with an empty build
folder, built the block from the RTL to the filled GDS, passed every one of
the project's own checks, ended in SIGNOFF PASS under the release bars and
built every hand-off view with its check passing. Nothing is open in
[signoff/pending](signoff/pending); the known weaknesses are listed under
State. The hand-off views and how to use them are in
[doc/integration.rst](doc/integration.rst). The release commit, tagged
`v1.0`, differs from bcaa036 only in the records, the documents, one comment
of the testbench and one make rule of the hand-off's bad-input target (commit
0cb40ee), which
[runs/r09_release.rst](runs/r09_release.rst) describes.

## Targets

Figures come from run r09, recorded in [runs/](runs/), on commit bcaa036
(the RTL's function frozen at ef43d29, with assertions added since). The
sign-off figures are in `runs/signoff.csv`, and the own checks and hand-off
checks ran on the same build.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.349 ns | r09 |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.073 ns (fast) | r09 |
| scan shift at 25 MHz | slack >= 0 | setup +27.15 ns, hold +0.073 ns | r09 |
| level-1 latency, each path against its own figure | at most 80 cycles | 79 (partner given up at the wait), 63 (frame closed short), 48 (partner last), 20 (own side last); 1 cycle of margin | r09 bench |
| frame throughput | at most 192 cycles | 192 | r09 bench |
| power at the peak workload (one accept in four, over the frames) | none | 103.30 mW (83.57 internal, 19.66 switching, 0.07 leakage), readout link busy 82.8% | r09 |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV), the 24 mV (2%) target at 1.25 times peak power | VSS 16.07 mV (1.34%), VDD 15.26 mV (1.27%); at 1.25 times 20.09 and 19.08 mV against 24 mV | r09 |
| antenna, DRC, LVS on the filled GDS | clean | clean: 0 DRC markers, 0 router violations, LVS clean | r09 |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 18.4 points (Metal5) | r09 own checks |
| decap | at least 5% of cell area, in every 100 um window | 63.0%, every window; 6.6% where there is logic | r09 own checks |
| spares | at least 1% of instances, within 150 um | 3.64%, 131.5 um | r09 own checks |
| cells | at most 62,000 | 38,244 synthesized, 59,185 placed with buffers, tree, spares and decap | r09 |
| die area (outline frozen with the RTL) | 5,585,000 to 5,586,000 um2 | 5,585,482 um2 | r09 |
| scan | nine chains | 9 chains of 14,309 flops, 256 bits through every one | r09 own checks |
| no unknown control output after reset (four-state) | none | none | r09 own checks |
| final netlist against the RTL, proved | exit 0 | exit 0 in 16 s | r09 own checks |
| coverage, lines and branches | at least 90% | 98.3%, 97.9% | r09 |
| mutants, all and control | 85%, 70% | 96.7% (29 of 30), 90.0% (18 of 20) | r09 |
| clock skew of clk at the slow corner, extracted (project's bar) | at most 0.300 ns | 0.191 ns | r09 own checks |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.069 ns; sign-off's clock skew figure 0.262 ns | r09 |

## State

The RTL was frozen at commit ef43d29 with the outline: core 2932.80 x
1833.30 um (5.377 mm2), die 2973.12 x 1878.66 um (5.585 mm2), a 1.6:1 core at
53.0% starting utilization (1.148 mm2 of cells after the scan swap and
1.701 mm2 of SRAM). The engine runs at 16 columns: 43,505 cells against
46,214 at 24 in the first synthesis, so 16 is the width nearer the planned
31,000. The block is flat, so no flat timing across a hierarchy applies.
Since the freeze the RTL has gained three assertions and no change of
function: synthesis gives the same netlist.

Closed:

- the specification, interface and review tables, with the latency budget
  derived path by path and the outcome of a partner that sends too fast; the
  reference model and a self-checking bench of twelve runs, which pass in
  Verilator and in the four-state simulator;
- the RTL of every unit at 16 engine columns, with every path met;
- constraints by mode, synthesis, equivalence of the placed netlist, and the
  designed floorplan, grid, spares and scan;
- a proof of the final netlist against the RTL (`make check-equivalence`),
  which covers the 17 count registers that the sign-off's comparison leaves
  to random cycles (r07);
- clock tree, routing, the ECO stage, fill and the GDS;
- the peak workload for power and IR drop, chosen from four accept patterns
  (r08) and averaged over the frames;
- the release run r09 from a clean clone, with the worst paths on record;
- the hand-off views and reports (`make handoff`), each checked against the
  layout and each check seen to fail on a broken copy, and the CI (`make ci`).

Open: nothing in [signoff/pending](signoff/pending).

Known weaknesses, each listed with its reason:

- three mutants survive while the bars are met. The request synchronizer's
  first stage without reset (draw of all mutants) is not equivalent: the
  first ring transfer after a core reset then commits 41 edges after the
  release instead of 5, a timing that the specification leaves free. Of the
  control draw, `u_frame_store.active` held at 1 in `read_valid` and
  `u_median_unit.last_step` without reset are equivalent by the invariants
  that the RTL now asserts in every bench run (no bank holds a ready word
  while no frame is read; `last_step`'s input is low in reset, and the reset
  synchronizer releases only after both stages are high). No proof has
  checked the equivalence itself.
- the sign-off's equivalence check passes, but 17 of its 46,410 compare
  points (bits 0 to 4 of `u_median_unit.last_count` and bits 0 to 5 of both
  `pair_count` words) rest on 20,000 random cycles rather than a proof.
  Synthesis built these counts as adder trees of its own, and the check's
  solver does not decide them within its budget. The project's own proof of
  the final netlist covers them, and the sign-off keeps its note.
- two fills of one final DEF can differ by a few dozen boxes in the die's
  lower-left corner tile (61 Activ and 6 TopMetal1 boxes between two builds);
  the cause is not found. The hand-off copies the GDS that its own run's DRC
  and LVS checked.
- the bench's count of lost accepts removes a certain loss first and then
  the oldest open one; with the readout queue modelled right, every open loss
  seen so far was kept, so a design that lost an open one behind an older one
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
  current around each tap (99.8% of VDD's and 99.7% of VSS's); the ring
  programming, read-back and reset order in the integration notes were
  written from the RTL and the bench's ring and reset runs, and the SRAM
  test reach from the RTL alone; no scan pattern was generated.

## Using it

You need the IHP SG13G2 kit in `$PDK_ROOT`, the platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, KLayout, Verilator,
Python 3 with pytest, and the `signoff` command, which is the project's
sign-off. The synthesis, place-and-route, simulation and equivalence tools,
their versions and the step that each runs are listed in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and coverage checks, the model's tests, synthesis and placement, equivalence of the placed netlist, early sign-off, the floorplan checks and the four-state check |
| `make synth` | synthesis at the slow corner |
| `make stitched` | floorplan, grid, spares, placement and scan stitching |
| `make layout` | clock tree, routing, ECO, fill and the GDS |
| `make signoff` | everything from a clean checkout to the filled GDS, the project's own checks, then `signoff run` and the worst paths; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release bars |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make checks-fail` | shows that each own check fails on a broken input |
| `make worst-paths` | the five worst setup paths at the slow corner and hold paths at the fast corner, on the sign-off's parasitics |
| `make handoff` | the hand-off views and reports of [doc/integration.rst](doc/integration.rst): GDS, LEF, Liberty for both modes and SPEF at each corner, functional and physical netlists, constraints, pin table, spare list, scan chains, IR drop and density reports, each checked against the layout |
| `make handoff-check-fail` | shows that the hand-off checks fail on a broken copy of each view and report |

`build/` holds every result and can be a link to a cache folder.
