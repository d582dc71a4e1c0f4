# Top clock tree of release 1.4, the 4.8 GS/s grade at lower power with spare cells

# Free the spare flops for the tree builder, which stops on a dont_touch flop
source $::env(PROJECT_DIR)/flow/kolding_cal/spares.tcl
set_spare_flops_dont_touch 0

# Build one tree from the core_clk pin, which stands at the height of the L's centroid
# The builder's own trunk then runs straight east to the centroid. A trunk of placed buffers with
# separate trees behind the centroid and the clock gates left the gated branches unbalanced
# (441 ps of insertion); one tree for all sinks keeps the gates in step.
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 30

# Hold the spare flops again
set_spare_flops_dont_touch 1
