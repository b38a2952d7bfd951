First synthesis at both engine widths
=====================================

The whole RTL was synthesized at the slow corner (``make synth`` with
``ENGINE_COLUMNS`` at 24 and at 16, commit ac8c264) to set the engine width
and correct the planned size.

=================================== ============ ============
Figure                              24 columns   16 columns
=================================== ============ ============
cells, macros aside                 46,214       43,505
logic cells, buffers and ties aside 43,590       41,050
flops                               14,314       13,887
clock gates                         238          238
cell area (um2)                     1,006,000    962,266
synthesis time                      12.7 s       9.4 s
=================================== ============ ============

Neither width comes near the planned 31,000 cells. The difference lies
outside the engine, which is 10,216 cells at 24 columns and 7,415 at 16, close
to its plan. The partner path came to about 14,600 cells against 8,800
planned, because the 165-entry median array alone is 2,970 flops with their
shift multiplexers, and the event manager to about 7,800 against 700, because
it keeps 24 header records in flops and the library has no enable flop.

The engine was set to 16 columns, the width nearer 31,000 cells (commit
326fd57). The specification's planned size is corrected to the measured
figure; the ceiling of 62,000 cells in the limits still holds, and the
synthesized netlist may hold 1.5 times that.

The ideal-clock timing report of the same run showed paths up to 1.67 ns
short: the engine's region maximum tree behind its step token, the compare
unit's subtraction from the issuing entry, the partner receiver's count from
the compare unit's open entry, the frame-store bank address and the event
manager's missing-decision count. These go back to the RTL owners before the
outline is frozen.
