# ============================================================================
# eco.tcl  Incremental timing repair on the routed database
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/detail_route.tcl

load_checkpoint route
set ::clock_tree_built 1
read_constraints
read_layer_rc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics of the routed wires
# ----------------------------------------------------------------------------

# The extraction rules hold one process corner. Slow and fast read the same
# SPEF here; sign-off scales them by its own RC corners.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage_dir/routed.spef
foreach corner $corner_names {
    read_spef -corner $corner $stage_dir/routed.spef
}
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc master_snapshot {} {
    set snapshot [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set snapshot [$inst getName] [[$inst getMaster] getName]
    }
    return $snapshot
}

proc net_snapshot {} {
    set snapshot [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set snapshot [$net getName] [lsort $pins]
    }
    return $snapshot
}

set masters_before [master_snapshot]
set nets_before    [net_snapshot]

set hold_margin 0.05
repair_design
repair_timing -setup -setup_margin 0.0 -max_utilization 80
repair_timing -hold -hold_margin $hold_margin -max_utilization 80

# Only new and resized cells may move: the rest are locked around the
# legalizer, then released.
set changed {}
set locked  {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: [llength $changed] new or resized cells"

if {[llength $changed] > 0} {
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Nets on every touched cell, and nets whose pins changed, lose their
    # wires and are routed again
    set touched [dict create]
    dict for {name pins} [net_snapshot] {
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
            dict set touched $name [$block findNet $name]
        }
    }
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: [dict size $touched] nets rerouted"

    # A fresh global route with the routing stage's adjustments gives the
    # guides; the nets that kept their wires keep them
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
    global_route -congestion_iterations 100 -congestion_report_file $stage_dir/congestion.rpt
    detail_route $stage_dir/eco_drc.rpt
} else {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Diodes against the antenna faults that the final wiring still shows; each
# round reroutes only the changed nets
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
    global_connect
    detail_route $stage_dir/antenna_drc.rpt
    incr antenna_rounds
}
check_antennas -report_file $stage_dir/antenna.rpt

save_checkpoint
