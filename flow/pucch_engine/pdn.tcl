# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails on M1 and M2, straps on M5, which is also the pin layer
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' own supply pins run across them on M4, so the M5 straps that
# pass over each macro drop onto them. The halo leaves the rails above and
# below each macro in place, since the straps over the grid buffers meet
# the rest of the grid only in the rows between them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2 0 2 0}
add_pdn_connect -grid sram -layers {M4 M5}
