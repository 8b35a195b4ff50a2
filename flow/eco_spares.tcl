# ============================================================================
# eco_spares.tcl  Spare clusters for the cells placed after the spares
# ============================================================================
# spares.tcl places its clusters at placement, over the logic cells that
# stand there. The clock tree, the repeaters of the routing stage and the
# ECO's delay cells come later, in the channels that held no logic at
# placement: in flow-1.2, 99 of them lay beyond the 150 um reach, up to
# 920 um (the core_clk trunk root in the north channel, the repeaters and
# delay cells in the channels beside the SRAM columns). This stage runs
# after the last change of the ECO and before fill. It adds clusters of the
# same mix over the cells out of reach, routes their tie nets as an ECO,
# and fails if any logic cell is still out of reach of a spare of any type.
#
# The cluster layout repeats that of spares.tcl, which is left as it stands
# so that the placement stage keeps its key.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/eco_route.tcl

set spare_prefix       spare_
set spare_reach        150.0
set spare_cluster_span 15.0
set spare_grid         20.0

# The legalizer moves a new cell by a few sites at most in these rows; the
# cover keeps that much more margin than spares.tcl
set spare_legal_margin 15.0

set spare_rows {
    {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf2 sg13g2_buf_2 buf8 sg13g2_buf_8}
    {flop sg13g2_sdfrbp_1}
    {inv sg13g2_inv_2 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 aoi21 sg13g2_a21oi_1}
}
set spare_types {}
foreach cells $spare_rows {
    foreach {kind master_name} $cells {
        lappend spare_types $kind
    }
}

load_checkpoint mend
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tie_low_master [$db findMaster [lindex $tie_low 0]]
set tie_low_pin    [lindex $tie_low 1]

# ----------------------------------------------------------------------------
# Logic cells and spares
# ----------------------------------------------------------------------------

# A logic cell is a standard cell of class CORE with a signal pin, neither
# a tie cell nor a spare: the cells that scripts/spare_map.py judges
set signal_masters [dict create]
proc is_logic {inst} {
    global signal_masters tie_cells spare_prefix
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ${spare_prefix}* [$inst getName]] || $name in $tie_cells
        || [$master getType] ne "CORE"} {
        return 0
    }
    if {![dict exists $signal_masters $name]} {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        dict set signal_masters $name $signals
    }
    return [expr {[dict get $signal_masters $name] > 0}]
}

proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Spares of each type in buckets of the reach, and the highest cluster number
proc spare_buckets {} {
    global block spare_prefix spare_types spare_reach
    set buckets [dict create]
    set last -1
    foreach inst [$block getInsts] {
        if {![regexp "^${spare_prefix}(\\d+)_(\\w+)\$" [$inst getName] -> number kind]} continue
        set last [expr {max($last, $number)}]
        if {$kind ni $spare_types} continue
        lassign [centre $inst] x y
        dict lappend buckets "$kind [expr {int(floor($x / $spare_reach))}] [expr {int(floor($y / $spare_reach))}]" [list $x $y]
    }
    return [list $buckets $last]
}

# Logic cells with no spare of some type within the reach, as {name x y}
proc out_of_reach {} {
    global block spare_types spare_reach
    lassign [spare_buckets] buckets last
    set far {}
    foreach inst [$block getInsts] {
        if {![is_logic $inst]} continue
        lassign [centre $inst] x y
        set bx [expr {int(floor($x / $spare_reach))}]
        set by [expr {int(floor($y / $spare_reach))}]
        foreach kind $spare_types {
            set reached 0
            for {set i [expr {$bx - 1}]} {$i <= $bx + 1 && !$reached} {incr i} {
                for {set j [expr {$by - 1}]} {$j <= $by + 1 && !$reached} {incr j} {
                    if {![dict exists $buckets "$kind $i $j"]} continue
                    foreach point [dict get $buckets "$kind $i $j"] {
                        lassign $point sx sy
                        if {($sx - $x) ** 2 + ($sy - $y) ** 2 <= $spare_reach ** 2} {
                            set reached 1
                            break
                        }
                    }
                }
            }
            if {!$reached} {
                lappend far [list [$inst getName] $x $y]
                break
            }
        }
    }
    return $far
}

set far [out_of_reach]
lassign [spare_buckets] buckets last_cluster
set report [open $stage_dir/reach.rpt w]
puts $report "Logic cells beyond ${spare_reach} um of a spare of some type, before this stage: [llength $far]"
foreach cell $far {
    lassign $cell name x y
    puts $report [format "  %-40s %-22s (%.1f, %.1f)" $name [[[$block findInst $name] getMaster] getName] $x $y]
}
puts "eco_spares: [llength $far] logic cells beyond ${spare_reach} um of a spare of some type"

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# Free points of a 20 um grid: the whole cluster stays clear of every macro
# and its halo, and inside the core
set margin [expr {$macro_halo + $spare_cluster_span}]
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
                          [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
}
set x0 [expr {[$core xMin] / double($dbu) + $spare_cluster_span}]
set y0 [expr {[$core yMin] / double($dbu) + $spare_cluster_span}]
set x1 [expr {[$core xMax] / double($dbu) - $spare_cluster_span}]
set y1 [expr {[$core yMax] / double($dbu) - $spare_cluster_span}]

proc free_site {x y} {
    global blocked x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
        return 0
    }
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            return 0
        }
    }
    return 1
}

# Greedy cover, as in spares.tcl: the lowest-left cell out of reach takes
# the free grid point near it that covers the most such cells, and of
# those the nearest to it
set cover_radius [expr {$spare_reach - $spare_cluster_span - $spare_legal_margin}]
set pending [lsort -real -index 2 [lsort -real -index 1 $far]]
set centres {}
while {[llength $pending] > 0} {
    lassign [lindex $pending 0] first fx fy
    set best {}
    set best_cells -1
    set best_distance 0
    set steps [expr {int(ceil($cover_radius / $spare_grid))}]
    set gx [expr {round($fx / $spare_grid)}]
    set gy [expr {round($fy / $spare_grid)}]
    for {set i [expr {$gx - $steps}]} {$i <= $gx + $steps} {incr i} {
        for {set j [expr {$gy - $steps}]} {$j <= $gy + $steps} {incr j} {
            set sx [expr {$i * $spare_grid}]
            set sy [expr {$j * $spare_grid}]
            if {($sx - $fx) ** 2 + ($sy - $fy) ** 2 > $cover_radius ** 2 || ![free_site $sx $sy]} continue
            set cells 0
            foreach cell $pending {
                lassign $cell name cx cy
                if {($sx - $cx) ** 2 + ($sy - $cy) ** 2 <= $cover_radius ** 2} {
                    incr cells
                }
            }
            set distance [expr {($sx - $fx) ** 2 + ($sy - $fy) ** 2}]
            if {$cells > $best_cells || ($cells == $best_cells && $distance < $best_distance)} {
                set best [list $sx $sy]
                set best_cells $cells
                set best_distance $distance
            }
        }
    }
    if {$best eq {}} {
        error "eco_spares: no free site within [format %.0f $cover_radius] um of $first at $fx $fy"
    }
    lappend centres $best
    lassign $best sx sy
    set left {}
    foreach cell $pending {
        lassign $cell name cx cy
        if {($sx - $cx) ** 2 + ($sy - $cy) ** 2 > $cover_radius ** 2} {
            lappend left $cell
        }
    }
    set pending $left
}
puts "eco_spares: [llength $centres] clusters, cover radius [format %.0f $cover_radius] um"

# ----------------------------------------------------------------------------
# Cells, ties and routing
# ----------------------------------------------------------------------------

# The database holds the last ECO route's guides: the global router starts
# incrementally before the first new cell
global_route -start_incremental
eco_begin

set row_height_dbu [expr {round($row_height * $dbu)}]
set site_dbu       [expr {round($site_width * $dbu)}]
set cluster [expr {$last_cluster + 1}]
set new_insts {}
set new_ties {}
foreach centre $centres {
    lassign $centre cx cy
    puts $report [format "Cluster %d added at (%.1f, %.1f)" $cluster $cx $cy]
    set row_y [expr {[$core yMin] + int(($cy * $dbu - [$core yMin]) / $row_height_dbu) * $row_height_dbu}]
    set row 0
    foreach cells $spare_rows {
        set y [expr {$row_y + ($row - 1) * $row_height_dbu}]
        set tie_name ${spare_prefix}${cluster}_tie_$row
        set tie [odb::dbInst_create $block $tie_low_master $tie_name]
        set tie_net [odb::dbNet_create $block ${tie_name}_lo]
        [$tie findITerm $tie_low_pin] connect $tie_net
        lappend new_ties $tie_net
        set members [list $tie]
        foreach {kind master_name} $cells {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] ${spare_prefix}${cluster}_$kind]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend members $inst
        }

        set width 0
        foreach inst $members {
            incr width [[$inst getMaster] getWidth]
        }
        set x [expr {round($cx * $dbu) - $width / 2}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_dbu) * $site_dbu}]
        foreach inst $members {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [[$inst getMaster] getWidth]
            lappend new_insts $inst
        }
        incr row
    }
    incr cluster
}

# Supply pins first: global_connect passes over dont_touch cells. Then the
# gates, ties and tie nets are held as in spares.tcl; the flops stay free.
global_connect
foreach inst $new_insts {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $new_ties {
    $net setDoNotTouch 1
}
puts "eco_spares: [llength $new_insts] cells added, ties included"

eco_commit spares 1
eco_antennas spares

# ----------------------------------------------------------------------------
# Reach after legalization
# ----------------------------------------------------------------------------

set far [out_of_reach]
puts $report "Logic cells beyond ${spare_reach} um of a spare of some type, after this stage: [llength $far]"
foreach cell $far {
    lassign $cell name x y
    puts $report [format "  %-40s (%.1f, %.1f)" $name $x $y]
}
close $report
if {[llength $far] > 0} {
    error "eco_spares: [llength $far] logic cells still beyond ${spare_reach} um of a spare of some type, first [lindex $far 0]"
}
puts "eco_spares: every logic cell within ${spare_reach} um of a spare of every type"

save_checkpoint
