# floorplan
set macro_row_halo 2
set macro_row_halo_y 0.27

# placement
set place_density 0.62
set place_padding 1

# scan
set scan_chains {clk 4}

# routing, held to the specification's M5
set signal_layers {M2 M5}
set clock_layers {M4 M5}
