# ============================================================================
# eco_recheck.tcl  Drive and slew judged on the ECO's final wires
# ============================================================================
# One round of the recheck stage, on the database that the ECO stage (or
# the round before) wrote and the SPEF extracted from it. eco_drive.tcl
# judges each net on the wires of the session before it, and then routes
# its own changes: in flow 1.1 that reroute moved net12096 from 0.236 to
# 0.280 pF of wire, and its driver (sg13g2_buf_1) came out at 322 fF
# against 300 fF at the slow corner. Here the same drive and slew rules as
# in eco_drive.tcl are applied to the wires that the ECO left. A round that
# finds nothing to raise says "eco_recheck: nothing to change" and writes
# nothing; one that raises drivers routes them and writes the database, and
# the Makefile extracts it and runs another round, at most three in all.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl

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
# Drive rules, as in eco_drive.tcl
# ----------------------------------------------------------------------------

# Sign-off takes the extraction's capacitance times 1.12 at the slow
# corner, against the kit's 0.3 pF times the drive strength in the cell's
# name. A driver is raised to the next strength from 85% of that limit on
# the nominal wires (95% of it as sign-off reads them). An input slew over
# 2.0 ns (limit 2.507 ns) raises its net's driver. The case analysis on the
# scan ports is lifted, so that their nets are judged too.
# The database holds the last ECO route's guides: the resizer needs the
# global router started before its first swap (see eco_drive.tcl)
global_route -start_incremental
eco_begin

set drive_cap_share  0.85
set drive_slew_limit 2.0
set_max_capacitance [expr {0.3 * $drive_cap_share}] [current_design]
set_max_transition $drive_slew_limit [current_design]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

proc drive_violators {kind} {
    set report $::stage_dir/round_${::round}_$kind.rpt
    report_check_types -max_$kind -violators > $report
    set handle [open $report]
    set text [read $handle]
    close $handle
    set found {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)} $line -> name value]
            && [string first / $name] > 0 && ![regexp {^(u_pad_|IO_BOND_)} $name]} {
            lappend found $name $value
        }
    }
    return $found
}

proc stronger_cell {master} {
    if {![regexp {^(.*)_(\d+)$} $master -> family strength]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells ${family}_*] {
        set name [get_name $cell]
        if {[regexp "^${family}_(\\d+)\$" $name -> size] && $size > $strength
            && ($best eq "" || $size < [lindex $best 0])} {
            set best [list $size $name]
        }
    }
    return [lindex $best 1]
}

# A driver without a stronger twin, or on a clock net, or outside the
# standard cells stops the round: this stage only resizes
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
    set twin [stronger_cell $master]
    if {$twin eq ""} {
        error "eco_recheck: [get_full_name $driver] ($master), $reason, has no stronger twin"
    }
    puts "eco_recheck: [get_full_name $driver] $master to $twin, $reason"
    replace_cell $cell $twin
    lappend ::raised $name
}

foreach {name value} [drive_violators capacitance] {
    set driver [get_pins $name]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    if {![regexp {_(\d+)$} $master -> strength] || $value <= 0.3 * $strength * $drive_cap_share} {
        continue
    }
    raise_driver $driver "$value pF"
}
foreach {name value} [drive_violators slew] {
    set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
    if {[llength $driver] != 1} {
        error "eco_recheck: $name slew $value ns, no single cell drives its net"
    }
    raise_driver $driver "slew $value ns at $name"
}

if {[llength $raised] == 0} {
    puts "eco_recheck: nothing to change"
    exit
}
puts "eco_recheck: round $round, [llength $raised] drivers raised"

# ----------------------------------------------------------------------------
# Timing after the resize, and the reroute
# ----------------------------------------------------------------------------

set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "eco_recheck: round %d, setup %.3f ns, hold %.3f ns after the resize" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
if {$hold < 0} {
    repair_timing -hold -hold_margin 0.05 -max_utilization 80
}

# As in eco_drive.tcl, the wide-rule clock nets are routed whole again,
# since the router can leave them open while it routes their neighbours
set eco_reroute_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend eco_reroute_nets [$net getName]
    }
}

eco_commit recheck_$round 1
eco_antennas recheck_$round
save_checkpoint
