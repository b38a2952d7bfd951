# Clock tree settings

# Corners for hold repair
set timing_corners {slow fast}

# Tree and repair
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_max_skew 0.15
set hold_margin 0.1
