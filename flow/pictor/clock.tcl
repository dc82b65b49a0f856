# Pictor clock tree

# Build leaves of at most 8 sinks, because the kit's fanout limit of 8 binds clock nets too. Count
# the clock gates as tree levels, so that the ungated registers get as many stages as the gated ones.
clock_tree_synthesis -balance_levels -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 -apply_ndr none -repair_clock_nets -dont_use_dummy_load

# The host input's falling-edge sample registers (5 sinks) got a two-level tree behind their
# inverter, which hung from a leaf and put them 1.0 ns after the mean arrival of clk_hi at slow: the
# inverter now drives them directly and takes its input from the tree's root
source $::env(FLOW_DIR)/lib/clock_balance.tcl
collapse_small_subtrees 8 80.0 sg13g2_inv_4

# Read the constraints again with the tree built, so that clocks propagate and port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The tree builder hangs the clock gates two buffers below the root, so the large gated branches
# arrived up to 1.4 ns after the ungated registers of clk_main at slow: take their gates up to the
# root buffer and delay the early branches until each is within 0.1 ns of the latest
source /opt/signoff/sdc.tcl
balance_gate_branches clk_main slow sg13g2_slgcp_1 0.1 sg13g2_buf_8 20

# The scan chain heads, which take scan_in, sat up to 0.7 ns before the mean arrival of clk_main at
# slow (the specification allows 0.5): delay each register on a port path that arrives more than
# 0.2 ns early, one buffer at a time, judged at the slow corner
balance_port_registers {clk_main clk_hi clk_ho} slow 0.2 sg13g2_buf_2 6 \
  {scan_in[*] hi_frame hi_data[*]} {ho_frame ho_data[*] gsm_strobe umts_strobe irq}
