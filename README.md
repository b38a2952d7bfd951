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

The block is signed off: the whole `make signoff` on a clean clone of
commit f3aa7d9 (run r06) built it from the RTL to the filled GDS, passed every
one of the project's own checks and ended in SIGNOFF PASS. Nothing is open in
[signoff/pending](signoff/pending); the known weaknesses are listed under
State.

## Targets

Figures come from run r06, recorded in [runs/](runs/): `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit f3aa7d9, with the RTL
frozen at ef43d29. The sign-off figures are in `runs/signoff.csv`, and the own
checks ran in the same `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.349 ns | r06 |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.073 ns (fast) | r06 |
| scan shift at 25 MHz | slack >= 0 | setup +27.15 ns, hold +0.073 ns | r06 |
| level-1 latency | at most 80 cycles | 79 (late partner), 48 (partner last) | r06 bench |
| frame throughput | at most 192 cycles | 192 | r06 bench |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV) | 1.30% (15.7 mV) | r06 |
| antenna, DRC, LVS on the filled GDS | clean | clean, 0 DRC markers | r06 |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 18.4 points (Metal5) | r06 own checks |
| decap | at least 5% of cell area, in every 100 um window | 63.0%, every window; 6.6% where there is logic | r06 own checks |
| spares | at least 1% of instances, within 150 um | 3.64%, 131.5 um | r06 own checks |
| cells | at most 62,000 | 38,244 synthesized, 59,185 placed with buffers, tree, spares and decap | r06 |
| starting utilization | 53% | 53.0% at freeze, 56.9% routed | r06 |
| scan | nine chains | 9 chains, 256 bits each through every one | r06 own checks |
| no unknown control output after reset (four-state) | none | none | r06 own checks |
| final netlist against the RTL, proved | exit 0 | exit 0 in 22 s | r07 own check |
| coverage, lines and branches | at least 90% | 98.1%, 97.6% | r06 |
| mutants, all and control | 85%, 70% | 93.3%, 90.0% | r06 |
| clock skew of clk at the slow corner, extracted (project's bar) | at most 0.300 ns | 0.191 ns | r06 own checks |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.069 ns; sign-off's clock skew figure 0.262 ns | r06 |
| power, sustained workload | none | 100.46 mW | r06 |

## State

The RTL was frozen at commit ef43d29 with the outline: core 2932.80 x
1833.30 um (5.377 mm2), die 2973.12 x 1878.66 um (5.585 mm2), a 1.6:1 core at
53.0% starting utilization (1.148 mm2 of cells after the scan swap and
1.701 mm2 of SRAM). The engine runs at 16 columns: 43,505 cells against
46,214 at 24 in the first synthesis, so 16 is the width nearer the planned
31,000. The block is flat, so no flat timing across a hierarchy applies.

Closed:

- the specification, interface and review table; the reference model and a
  self-checking bench of twelve runs, which pass in Verilator and in the
  four-state simulator;
- the RTL of every unit at 16 engine columns, with every path met;
- constraints by mode, synthesis, equivalence of the placed netlist, and the
  designed floorplan, grid, spares and scan;
- a proof of the final netlist against the RTL (`make check-equivalence`,
  run r07), which covers the 17 count registers that the sign-off's
  comparison leaves to random cycles;
- clock tree, routing, the ECO stage, fill and the GDS; the clock tree is
  balanced on wire estimates from the extraction rules, which brought the
  extracted skew from 0.349 ns to 0.191 ns;
- the whole `make signoff` from a clean clone (r06, 56 minutes): the
  project's own checks all pass, and the `signoff` command gives SIGNOFF
  PASS with DRC, LVS, antenna, IR drop, power, timing in both modes at every
  corner, crossings, equivalence and the bench on both netlists passing;
- the hand-off views (`make handoff`), with each corner's SPEF extracted at
  that corner's capacitance, and the CI (`make ci`).

Open: nothing in [signoff/pending](signoff/pending).

Known weaknesses, each listed with its reason:

- four mutants survive while the bars are met. Of the draw of all mutants:
  the request synchronizer's first stage without reset, which changes only
  the cycle of a ring transfer that the specification leaves free, and a
  stuck term in the partner receiver's cut logic that shows only when its
  32-word queue overflows, whose timing the specification does not fix. Of
  the control draw: `u_frame_store.active` held at 1 in `read_valid`, and
  `u_median_unit.last_step` without reset; by our reading of the RTL both are
  equivalent (no bank holds a ready word while no frame is read, and the
  reset synchronizer holds the core in reset for two clock edges while
  `last_step`'s input is low), which no proof or test has checked.
- the sign-off's equivalence check passes, but 17 of its 46,410 compare
  points (bits 0 to 4 of `u_median_unit.last_count` and bits 0 to 5 of both
  `pair_count` words) rest on 20,000 random cycles rather than a proof.
  Synthesis built these counts as adder trees of its own, with few inner
  points in common with the RTL's, and the check's solver does not decide
  them within its budget. The project's own proof of the final netlist
  covers them (r07), and the sign-off will keep its note.
- the skew check times the final layout on its extraction; on placement
  estimates the same tree reads 0.612 ns, so the estimate is no guide to the
  routed skew here.
- the decap share is 63.0% of cell area: rows without logic keep their
  decap in place of plain fill, for supply capacitance and device-layer
  density, at a leakage that the cells' library puts at 0.79 nW a cell.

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
| `make signoff` | everything from a clean checkout to the filled GDS, the project's own checks, then `signoff run`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make worst-paths` | the five worst setup paths at the slow corner and hold paths at the fast corner, on the sign-off's parasitics |
| `make handoff` | the hand-off views and reports of [doc/integration.rst](doc/integration.rst): GDS, LEF, Liberty for both modes and SPEF at each corner, functional and physical netlists, constraints, pin table, spare list, scan chains, IR drop and density reports, each checked against the layout |
| `make handoff-check-fail` | shows that the hand-off checks fail on a broken copy of each view and report |

`build/` holds every result and can be a link to a cache folder.
