# fill every row, with fillers of each threshold flavour in use
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

# A net that shares its name with an instance cannot be read back by Yosys
# or Verilator, so such nets get a suffix.
set instance_names {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set instance_names [$inst getName] 1
}
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        $net rename [$net getName]_net
        incr renamed
    }
}
puts "nets renamed apart from instances: $renamed"

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $out/$result.odb
write_def $out/$result.def

set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]] && [$master getName] ni $physical_only} {
        lappend physical_only [$master getName]
    }
}
write_verilog -remove_cells $physical_only $out/$result.v

# parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves every corner. It
# is read for each corner, since a single read annotates the first alone.
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$result.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/$result.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
puts "routed, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > $out/${result}_timing_$corner.rpt
}
report_design_area

# worst and total negative slack of each corner
foreach corner {slow fast} {
    foreach side {max min} {
        set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack] 0] slack]
        set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
            -group_path_count 100000 -endpoint_path_count 1]
        set total 0.0
        foreach path $failing {
            set total [expr {$total + [get_property $path slack]}]
        }
        puts [format "slack %s %s: worst %.1f ps, total %.1f ps, %d failing endpoints" \
            $corner $side $worst $total [llength $failing]]
    }
}

# GDS, streamed with the platform's layer map, the kit's cell layouts and the
# layouts of hardened blocks (BLOCK_GDS)
# The fakeram macros have no layout in the kit and stay empty cells. The
# technology file names its LEFs relative to the DEF's folder, or the vias
# go missing with only a warning.
set lef_files [concat [list $tech_lef] $cell_lefs [sram_lefs] $extra_lefs]
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $kit/KLayout/asap7.lyt --output $out/klayout.lyt \
    --lef-files {*}$lef_files --reference-dir $out
set cell_gds [lmap vt {R L SL} { set gds $kit/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
if {[info exists ::env(BLOCK_GDS)]} {
    lappend cell_gds {*}$::env(BLOCK_GDS)
}
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$out/$result.def \
    -rd in_files=[join $cell_gds] \
    -rd seal_file= \
    -rd out_file=$out/$result.gds \
    -rd tech_file=$out/klayout.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >& $out/${result}_gds.log
puts "gds: $out/$result.gds"
