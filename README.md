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

**The block is not signed off.** The last whole sign-off run (r04) failed on
three checks, which the layout now in the flow repairs; two items stay open
(see State).

## Targets

Figures come from commit 1038113 (the flow of the rebuilt pass, on the RTL
frozen at ef43d29) and the runs named in the last column, which are recorded
in [runs/](runs/). r04 is the whole sign-off run `build/signoff/full2`; its
own-check figures come from `make own-checks` on the same layout after the ECO
repair.

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.466 ns | r04 |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.067 ns (fast) | r04 |
| scan shift at 25 MHz | slack >= 0 | setup +27.37 ns, hold +0.067 ns | r04 |
| level-1 latency | at most 80 cycles | 79 (late partner), 48 (partner last) | r04 bench |
| frame throughput | at most 192 cycles | 192 | r04 bench |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV) | 1.33% (15.9 mV) | r04 |
| antenna, DRC, LVS on the filled GDS | clean | clean, 0 DRC markers | r04 |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 18.8 points (Metal5) | r04 own checks |
| decap | at least 5% of cell area, in every 100 um window | 60.6%, every window | r04 own checks |
| spares | at least 1% of instances, within 150 um | 3.69%, 131.5 um | r04 own checks |
| cells | at most 62,000 | 38,244 synthesized, 58,337 placed with buffers, tree, spares and decap | r04 |
| starting utilization | 53% | 53.0% at freeze, 56.9% routed | r04 |
| scan | nine chains | 9 chains, 256 bits each through every one | r04 own checks |
| no unknown control output after reset (four-state) | none | none | r04 own checks |
| coverage, lines and branches | at least 90% | 98.1%, 97.6% | r04 |
| mutants, all and control | 85%, 70% | 93.3%, 90.0% | r04 |
| clock skew of clk (project's bar) | at most 0.300 ns | 0.456 ns by placement estimates, 0.349 ns on sign-off's parasitics | r04 own checks |
| power, sustained workload | none | 101.75 mW | r04 |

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
- clock tree, routing, the ECO stage, fill and the GDS, with DRC, LVS,
  antenna, IR drop, power, timing and the bench on the final netlist passing
  in r04;
- the hand-off views (`make handoff`) and the CI (`make ci`, passing on a
  clean clone of commit 29d7043).

Open, listed in [signoff/pending](signoff/pending):

- r04 failed `crossings` (the configuration named the ring reset
  synchronizer where the design crosses from the ring side's running flag)
  and `electrical` (one SRAM output pin at 65.2 fF against 64 fF, and
  `ring_rst_n` without a port buffer). The configuration and the ECO stage are
  fixed, and a partial run on the repaired layout passed both checks; a
  whole run on it (`build/signoff/full3`) is not complete in these figures.
- `record`: `runs/signoff.csv` has no row until a clean whole run is recorded.
- the project's clock skew bar: 0.456 ns by its own estimate against 0.300 ns.
  Sign-off's own clock check, which holds the port registers to their mean
  arrival, passes.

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
| `make signoff` | everything from a clean checkout to the filled GDS, the project's own checks, then `signoff run` |
| `make checks` | the project's own checks of what sign-off does not measure |
| `make handoff` | the hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and constraints |

`build/` holds every result and can be a link to a cache folder.
