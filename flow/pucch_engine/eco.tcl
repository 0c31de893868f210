# repair stage: leaf balance on extracted parasitics, and new cells kept
# 6 um off the SRAMs (flow/eco.tcl)
set eco_clock_balance 1
set eco_macro_keep 6.0
