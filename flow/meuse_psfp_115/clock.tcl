# TREE SHAPE
# Liberty's fanout limit of 8 holds on clock nets too, so no cluster of sinks has more than 8. A cluster may
# span 120 um, so that leaves fill up to the limit. A limit on the distance between buffers
# made the clk tree 14 to 20 cells deep and 3.1 ns late at the slow corner, so the builder spaces them itself.
# The weakest buffers left slow edges at the registers. The buf_16 roots each tree, also those behind the clock
# gates, which therefore get a buffer of their own to drive it (flow/lib/cts.tcl).
# On the sign-off's slow RC the buf_4 leaves put the latest sink 2.824 ns after the clock port, over the 2.7 ns
# insertion limit; buf_8 and buf_16 keep the leaves' slew with fewer levels, as in the 135 MHz grade.
set_cts_config -sink_clustering_size 8 -sink_clustering_max_diameter 120 -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16

# TREES
# Of the 0.6 ns of skew allowed, 0.15 ns stays in hand for routing.
set clock_max_skew 0.45
set clock_max_slew 0.2
build_clock_trees
