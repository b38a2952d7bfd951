First placement on the designed floorplan
=========================================

The first flow run took the 24-column netlist (46,214 cells) through the
floorplan, grid, spares, placement and scan stitching (``make stitched``).

The outline came out at 2966.40 x 1855.98 um of core (die 3006.72 x
1901.34 um) for 52.94% utilization, counted as the cell area after the scan
swap (1,214,004 um2) plus the SRAMs (1,700,615 um2). The column gaps are
294 um and the two channels 83.16 and 82.26 um.

Global routing after the first placement overflowed on 749 edges, all in
channel 1 of the middle column, where the read buses of two SRAM rows face
each other and the placer had packed the bank registers. A full soft blockage
over the channel removed the overflow but pushed the read-capture flops away
from the macros and cost timing on the SRAM read path. The next run kept the
logic in that channel to 50% density during global placement only.

=========================== ============== ============== ==============
Figure                      no limit       blocked fully  50% density
=========================== ============== ============== ==============
overflow edges              749            0              51
=========================== ============== ============== ==============

The worst setup slack after stitching with the 50% limit was -0.038 ns at the
slow corner, against the stage's target of -0.42 ns.

That worst path is a recovery check at a frame-store address
register on ideal clocks; the worst ordinary path has +0.28 ns. The
spare-distance script found every row site within 121 um of a spare flop and
a spare gate, against 150 um (finding R8). The first clock tree and route
followed in the same session: 166 ps of skew, setup +0.66 ns and hold +0.10 ns
by the router's estimates, and no router violation. That run had 64,168
instances, above the 62,000-cell ceiling, mostly buffer trees for ``scan_en``
and the reset, 2,292 spare cells, clock buffers and hold buffers.
