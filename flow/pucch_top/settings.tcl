# floorplan
# Rows exist only in the spine and keep their own distance to the engines,
# so tapcell must not cut them again.
set macro_row_halo 0
set macro_row_halo_y 0

# The pins are placed on tracks that the grid leaves clear, so they go in
# after pdngen.
set pins_after_grid 1

# placement
# The passing bus, AXI and scan pins reach the spine over the engine rows.
set place_density 0.45
set place_padding 1
set pins_over_macros 1

# scan, after the engines' chains 0 to 31
set scan_chains {clk 4 s_axi_aclk 1}
set scan_first_chain 32

# routing, held to the specification's M7
set signal_layers {M2 M7}
set clock_layers {M4 M7}
