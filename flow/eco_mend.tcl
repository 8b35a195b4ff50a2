# ============================================================================
# eco_mend.tcl  Hold and removal at the fast corner on fast wires
# ============================================================================
# The ECO sessions read one nominal extraction at every corner, and the
# removal checks that repair_timing leaves are mended only below zero there.
# Sign-off takes the fast corner on capacitance 0.88 times nominal, which
# makes data arrive earlier: in flow-1.4 the removal of rst_n at the core
# reset synchronizer in shift mode read -0.034 ns at sign-off. This session
# judges one mode (MEND_MODE) at the fast corner on that extraction and puts
# a delay cell before every hold or removal endpoint below the margin. The
# margin covers the spare ties and fill that later stages add. A frame-bank
# read path takes no cell between the macro pin and its capture flop, so an
# endpoint that a macro drives stops the stage.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl

set mode $::env(MEND_MODE)
read_db $stage_dir/$::top_module.odb
read_libs
set ::clock_tree_built 1
if {$mode eq "shift"} {
    read_sdc $::env(SHIFT_SDC)
} else {
    read_constraints
}
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef -corner fast $stage_dir/fast_$mode.spef

# MEND_MARGIN replaces the margin only to show the macro check failing
set mend_margin 0.01
if {[info exists ::env(MEND_MARGIN)]} {
    set mend_margin $::env(MEND_MARGIN)
}
set ends {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $mend_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {$name ni $ends} {
        lappend ends $name
        puts [format "eco_mend: %s fast, %s at %.4f ns" $mode $name [get_property $path_end slack]]
    }
}
if {[llength $ends] == 0} {
    puts "eco_mend: $mode, nothing to mend"
    exit
}
if {[llength $ends] > 40} {
    error "eco_mend: $mode, [llength $ends] endpoints below $mend_margin ns, more than 40 to mend by hand"
}

foreach name $ends {
    foreach driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        if {[[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] getType] eq "BLOCK"} {
            error "eco_mend: $name is driven by the macro pin [get_full_name $driver]"
        }
    }
}

eco_begin
set count 0
foreach name $ends {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
        -buffer_name mend_${mode}_$count -net_name mend_${mode}_${count}_net
    incr count
}
puts "eco_mend: $mode, $count delay cells"
eco_commit mend_$mode
eco_antennas mend_$mode
save_checkpoint
