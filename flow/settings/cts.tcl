# The fanout limit of 8 holds on clock nets too, so no cluster is larger.
set cluster_size 8
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_max_skew 0.15
set clock_tree_options {}

# Hold into the SRAMs needs a margin, or the fast corner fails at sign-off.
set hold_margin 0.10
