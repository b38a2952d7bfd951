# Clock tree settings of trigger_summary_compact, over the common ones

# Bound the tree's skew tighter than trigger_summary's
# Clock gates whose registers lie in two channels drive nets that cross the field through the column gap, and
# routing added about 190 ps to the tree's own skew (0.386 ns extracted at 0.15 ns, 0.271 ns at 0.05 ns).
set cts_max_skew 0.05
