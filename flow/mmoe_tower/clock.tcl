# MACRO CLOCK PINS
# These pins leave the tree builder and join the register tree afterwards, so that
# the macros are clocked with their registers and not on a tree of their own
set macro_clock_pins {
  fakeram_256x128    {clk}
  fakeram7_64x256    {clk}
  fakeregfile_128x64 {rclk wclk}
}

# TREE
set clock_tree_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40]

# BALANCE
set clock_balance_buffer BUFx4_ASAP7_75t_R
set clock_balance_tolerance 12         ;# ps
