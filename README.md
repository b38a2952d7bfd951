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

**The block is not yet signed off.** The last whole run of the `signoff`
command (r05) gives SIGNOFF PASS, but one of the project's own checks, the
clock skew bar, still fails (see State).

## Targets

Figures come from the layout that the flow of commit 1038113 built from the
RTL frozen at ef43d29, and from the runs named in the last column, which are
recorded in [runs/](runs/). r05 is the whole sign-off run `build/signoff/full4`
(SIGNOFF PASS, recorded in `runs/signoff.csv`); the own checks come from
`make own-checks` on the same layout (r04's record).

| Target | Limit | Measured | Run |
|---|---|---|---|
| setup at 120.24 MHz (8.316 ns), slow corner, 5% OCV, 0.25 ns uncertainty | slack >= 0 | +0.245 ns | r05 |
| hold at every corner, 0.05 ns uncertainty | slack >= 0 | +0.075 ns (fast) | r05 |
| scan shift at 25 MHz | slack >= 0 | setup +27.28 ns, hold +0.075 ns | r05 |
| level-1 latency | at most 80 cycles | 79 (late partner), 48 (partner last) | r05 bench |
| frame throughput | at most 192 cycles | 192 | r05 bench |
| static IR drop at peak power, six taps a rail | at most 1.6% (19.2 mV) | 1.33% (15.9 mV) | r05 |
| antenna, DRC, LVS on the filled GDS | clean | clean, 0 DRC markers | r05 |
| density step between adjacent 100 um windows, Metal1 to Metal5 | at most 25 points | 18.8 points (Metal5) | r04 own checks |
| decap | at least 5% of cell area, in every 100 um window | 60.6%, every window | r04 own checks |
| spares | at least 1% of instances, within 150 um | 3.69%, 131.5 um | r04 own checks |
| cells | at most 62,000 | 38,244 synthesized, 58,354 placed with buffers, tree, spares and decap | r05 |
| starting utilization | 53% | 53.0% at freeze, 56.9% routed | r05 |
| scan | nine chains | 9 chains, 256 bits each through every one | r04 own checks |
| no unknown control output after reset (four-state) | none | none | r04 own checks |
| coverage, lines and branches | at least 90% | 98.1%, 97.6% | r05 |
| mutants, all and control | 85%, 70% | 93.3%, 90.0% | r05 |
| clock skew of clk (project's bar) | at most 0.300 ns | 0.456 ns by placement estimates, 0.349 ns on sign-off's parasitics | r04 own checks |
| port registers' clock arrival (sign-off's clocks check) | within 2% of the period or 300 ps of the mean | port skew 0.099 ns | r05 |
| power, sustained workload | none | 101.75 mW | r05 |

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
- clock tree, routing, the ECO stage, fill and the GDS; the whole sign-off
  run r05 gives SIGNOFF PASS, with DRC, LVS, antenna, IR drop, power, timing
  in both modes at every corner, crossings, equivalence and the bench on both
  netlists passing;
- the hand-off views (`make handoff`) and the CI (`make ci`, passing on a
  clean clone of commit 1f214c0).

Open, listed in [signoff/pending](signoff/pending):

- the project's clock skew bar: 0.456 ns by its own estimate against
  0.300 ns (0.349 ns on the sign-off's slow parasitics). The frame-store bank
  capture flops arrive about 0.1 ns after the rest, and the cause is not
  traced yet. Sign-off's own clock check, which holds the port registers to
  their mean arrival, passes.
- `make signoff` has not yet been run whole from a clean clone; for r05 its
  stages ran one by one in the working tree.
- two mutants of the sign-off draw survive while its bars are met: the
  request synchronizer's first stage without reset, which changes only the
  cycle of a ring transfer that the specification leaves free, and a stuck
  term in the partner receiver's cut logic that shows only when its 32-word
  queue overflows, whose timing the specification does not fix. The hand-off
  SPEF files are identical across corners, since the platform's extraction
  rules hold one model.
- the decap share is 60.6% of cell area where about 6% was planned: the
  route stage thins decap only in windows that hold logic. The target (at
  least 5% in every window) is met.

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
