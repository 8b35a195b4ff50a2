# ============================================================================
# eco_drive.tcl  Setup and drive repair against the ECO's own extraction
# ============================================================================
# The third ECO session, on the database that eco_shift.tcl wrote and the
# SPEF extracted from it. The first session plans its drive repair on
# estimated wires, so a few long nets still come out over the capacitance
# limit once routed, and nets under case analysis (scan_en, test_mode) are
# never repaired at all. Here every net is judged on its extracted wires,
# with the case analysis lifted, and repaired by hand.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/drive_rules.tcl

read_db $stage_dir/$::top_module.odb
read_libs
set ::clock_tree_built 1
read_constraints
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

eco_read_spef $stage_dir/eco_shift.spef
report_worst_slack -max
report_worst_slack -min

# The database holds the last ECO route's guides, and the resizer plans on
# them: without the global router started, its first buffer or pin swap
# stops with signal 11 (GlobalRouter::getPinGridPositions, addDirtyNet)
global_route -start_incremental
eco_begin

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------

# Every net but the few that this session changes keeps its extracted
# wires, so the slack seen here is the routed one. The clock trunk is
# routed again at the end of the session, which moved the worst correlator
# endpoint (score[0] post_second to score[1] product_q[36]) by 0.03 ns
# against this estimate, so the margin is 0.08 ns.
repair_timing -setup -setup_margin 0.08 -max_utilization 80

# ----------------------------------------------------------------------------
# Drive
# ----------------------------------------------------------------------------

# The rules of drive_rules.tcl: a driver is raised from 85% of its
# capacitance limit, and an input slew over 2.0 ns raises its net's driver
drive_limits

# A cell without a stronger twin (a delay cell) gets a buffer on its
# output that takes over the whole net
set resized {}
set buffered 0
proc raise_driver {driver reason} {
    set cell [get_cells -of_objects $driver]
    if {[get_full_name $cell] in $::resized} {
        return
    }
    set master [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} {
        puts "eco_drive: [get_full_name $driver] ($master), $reason, is no standard cell"
        return
    }
    set twin [stronger_cell $master]
    if {$twin eq ""} {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        set name eco_drive_$::buffered
        puts "eco_drive: [get_full_name $driver] ($master), $reason, buffered by $name"
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $driver] -location $location \
            -buffer_name $name -net_name ${name}_net
        incr ::buffered
        lappend ::resized [get_full_name $cell]
        return
    }
    puts "eco_drive: [get_full_name $driver] $master to $twin, $reason"
    replace_cell $cell $twin
    lappend ::resized [get_full_name $cell]
}

foreach {name value} [drive_violators capacitance $stage_dir/drive_capacitance.rpt] {
    set driver [get_pins $name]
    if {![drive_cap_over [get_property [get_cells -of_objects $driver] ref_name] $value]} {
        continue
    }
    if {[[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK"} {
        puts "eco_drive: $name $value pF is on a clock net, left to the tree"
        continue
    }
    raise_driver $driver "$value pF"
}

foreach {name value} [drive_violators slew $stage_dir/drive_slew.rpt] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {[llength $driver] != 1} {
        puts "eco_drive: $name slew $value ns, no cell drives its net"
        continue
    }
    raise_driver $driver "slew $value ns at $name"
}
puts "eco_drive: [expr {[llength $resized] - $buffered}] drivers raised, $buffered buffered"

# The case analysis of the mode again for hold
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

set hold_margin 0.05
repair_timing -hold -hold_margin $hold_margin -max_utilization 80
report_worst_slack -max
report_worst_slack -min

eco_commit eco_drive 1
eco_antennas eco_drive

save_checkpoint
