source flow/common.tcl

read_physical
read_timing slow
read_verilog $out/synth.v
link_design $level
read_sdc $::env(SDC_FILE)

# outline, macros and pins of the level
level_hook floorplan
if {!$pins_after_grid} {
    level_hook pins
}

# taps, with rows cut around the macros
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_row_halo \
    -halo_width_y $macro_row_halo_y

report_design_area
save_stage 2_floorplan
