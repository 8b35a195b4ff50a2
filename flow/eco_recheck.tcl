# ============================================================================
# eco_recheck.tcl  Drive and slew judged on the ECO's final wires
# ============================================================================
# One round of the recheck stage, on the database that the ECO stage (or
# the round before) wrote and the SPEF extracted from it. eco_drive.tcl
# judges each net on the wires of the session before it, and then routes
# its own changes: in flow 1.1 that reroute moved net12096 from 0.236 to
# 0.280 pF of wire, and its driver (sg13g2_buf_1) came out at 322 fF
# against 300 fF at the slow corner. Here the same drive and slew rules
# are applied to the wires that the ECO left. A round that
# finds nothing to raise says "eco_recheck: nothing to change" and writes
# nothing; one that raises drivers routes them and writes the database, and
# the Makefile extracts it and runs another round, at most three in all.
# Both scripts take their rules from drive_rules.tcl. A hold miss left by
# the ECO is repaired here too.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl
source $::env(FLOW_DIR)/drive_rules.tcl
source $::env(FLOW_DIR)/hold_mend.tcl

set round $::env(RECHECK_ROUND)
read_db $stage_dir/$::top_module.odb
read_libs
set ::clock_tree_built 1
read_constraints
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

eco_read_spef $stage_dir/round_$round.spef
puts [format "eco_recheck: round %d, setup %.3f ns, hold %.3f ns before" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ----------------------------------------------------------------------------
# Drive rules of drive_rules.tcl, as in eco_drive.tcl
# ----------------------------------------------------------------------------

# The database holds the last ECO route's guides: the resizer needs the
# global router started before its first swap (see eco_drive.tcl)
global_route -start_incremental
eco_begin
drive_limits

# A driver on a clock net or outside the standard cells stops the round
set raised {}
proc raise_driver {driver reason} {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {$name in $::raised} {
        return
    }
    set master [get_property $cell ref_name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"} {
        error "eco_recheck: [get_full_name $driver] ($master), $reason, is no standard cell"
    }
    if {[[sta::sta_to_db_net [get_nets -of_objects $driver]] getSigType] eq "CLOCK"} {
        error "eco_recheck: [get_full_name $driver] ($master), $reason, drives a clock net"
    }
    # A delay cell has no stronger twin, so a buffer on its output takes
    # over the whole net, as in eco_drive.tcl
    set twin [stronger_cell $master]
    if {$twin eq ""} {
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        set buffer recheck_${::round}_[llength $::raised]
        puts "eco_recheck: [get_full_name $driver] ($master), $reason, buffered by $buffer"
        insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets -of_objects $driver] -location $location \
            -buffer_name $buffer -net_name ${buffer}_net
        lappend ::raised $name
        return
    }
    puts "eco_recheck: [get_full_name $driver] $master to $twin, $reason"
    replace_cell $cell $twin
    lappend ::raised $name
}

foreach {name value} [drive_violators capacitance $stage_dir/round_${round}_capacitance.rpt] {
    set driver [get_pins $name]
    if {![drive_cap_over [get_property [get_cells -of_objects $driver] ref_name] $value]} {
        continue
    }
    raise_driver $driver "$value pF"
}
foreach {name value} [drive_violators slew $stage_dir/round_${round}_slew.rpt] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco_recheck: $name slew $value ns, no single cell drives its net"
    }
    raise_driver $driver "slew $value ns at $name"
}

# ----------------------------------------------------------------------------
# Hold after the resize, and the reroute
# ----------------------------------------------------------------------------

# A hold miss on the extracted wires is a change for this stage as well.
# The drive session plans its hold repair on estimated wires for the nets
# that it changes: in eco-wide-rule it stopped at -0.036 ns (RSZ-0064),
# and the extraction after its reroute read +0.016 ns.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {[llength $raised] == 0 && $hold >= 0} {
    puts "eco_recheck: nothing to change"
    exit
}
puts [format "eco_recheck: round %d, %d drivers raised, setup %.3f ns, hold %.3f ns" $round \
    [llength $raised] [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.05 -max_utilization 80
    puts "eco_recheck: [mend_min_paths recheck_mend_$round 3 40 0] delay cells on the misses left"
}

eco_commit recheck_$round 1
eco_antennas recheck_$round
save_checkpoint
