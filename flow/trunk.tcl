# ============================================================================
# trunk.tcl  First estimate of the core_clk trunk and its insertion delay
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint place
read_constraints
read_layer_rc

# The trunk is drawn on wide Metal5, so its wires take that layer's RC
set_wire_rc -clock -layer Metal5

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set buffer_master [[ord::get_db] findMaster $trunk_buffer]

# ----------------------------------------------------------------------------
# Root and sinks
# ----------------------------------------------------------------------------

set pad_pin  [$block findITerm u_pad_core_clk/p2c]
set root_net [$pad_pin getNet]
set pad_box  [$pad_pin getBBox]
set trunk_x  [expr {([$pad_box xMin] + [$pad_box xMax]) / 2.0 / $dbu}]

proc iterm_xy {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne [$pad_pin getInst]} {
        lappend sinks $iterm
    }
}
puts "trunk: [llength $sinks] loads on [$root_net getName]"

# ----------------------------------------------------------------------------
# Buffer chain helpers
# ----------------------------------------------------------------------------

set buffer_count 0

proc add_buffer {input_net x y} {
    global block buffer_master buffer_count dbu
    set name trunk_buffer_$buffer_count
    set inst [odb::dbInst_create $block $buffer_master $name]
    set net  [odb::dbNet_create $block trunk_net_$buffer_count]
    $net setSigType CLOCK
    incr buffer_count
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    return $net
}

# Buffers every trunk_step from (x0, y0) to (x1, y1); the last one sits at the end
proc add_chain {input_net x0 y0 x1 y1} {
    global trunk_step
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / $trunk_step)))}]
    set net $input_net
    for {set i 1} {$i <= $count} {incr i} {
        set fraction [expr {double($i) / $count}]
        set net [add_buffer $net [expr {$x0 + $fraction * ($x1 - $x0)}] \
                                 [expr {$y0 + $fraction * ($y1 - $y0)}]]
    }
    return $net
}

# ----------------------------------------------------------------------------
# Trunk down the middle band
# ----------------------------------------------------------------------------

# Channel centres, from the frame banks: the gap between s1 and s0 of a channel
foreach bank [frame_banks] {
    regexp {u_channel_([0-3])\.u_bank_(s[01])} [$bank getName] -> channel store
    set box [$bank getBBox]
    set bank_box($channel,$store) [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach channel {0 1 2 3} {
    lassign $bank_box($channel,s0) x0 y0 x1 y1
    lassign $bank_box($channel,s1) - s1_y0
    set channel_box($channel) [list $x0 $y1 $x1 $s1_y0]
    set channel_y($channel)   [expr {($y1 + $s1_y0) / 2}]
    set channel_mid($channel) [expr {($x0 + $x1) / 2}]
}

# Trunk stops at each logic tap level and at each channel pair
set tap_levels [lsort -real -decreasing [list \
    [expr {$core_y1 - 0.10 * ($core_y1 - $core_y0)}] $channel_y(1) \
    [expr {($core_y0 + $core_y1) / 2}] $channel_y(0) \
    [expr {$core_y0 + 0.10 * ($core_y1 - $core_y0)}]]]

set net [add_buffer $root_net $trunk_x [expr {$core_y1 - 5}]]
set y_now [expr {$core_y1 - 5}]
set trunk_nodes {}
foreach level $tap_levels {
    set net [add_chain $net $trunk_x $y_now $trunk_x $level]
    lappend trunk_nodes [list $net $level]
    set y_now $level
}

# Logic taps: one buffer off each trunk node
set leaf_nets {}
set logic_taps {}
foreach node $trunk_nodes {
    lassign $node node_net level
    set tap [add_buffer $node_net [expr {$trunk_x + 20}] $level]
    lappend leaf_nets $tap
    lappend logic_taps [list $tap $level]
}

# Channel branches: from the trunk node at the channel level to the channel middle
foreach channel {0 1 2 3} {
    foreach node $trunk_nodes {
        lassign $node node_net level
        if {abs($level - $channel_y($channel)) < 1.0} {
            set start $node_net
        }
    }
    set tap [add_chain $start $trunk_x $channel_y($channel) $channel_mid($channel) $channel_y($channel)]
    lappend leaf_nets $tap
    set channel_tap($channel) $tap
}

# ----------------------------------------------------------------------------
# Sinks onto the taps
# ----------------------------------------------------------------------------

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 - 2 && $y <= $y1 + 2}]
}

foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set target ""
    foreach channel {0 1 2 3} {
        if {[inside $x $y $channel_box($channel)]} {
            set target $channel_tap($channel)
        }
    }
    if {$target eq ""} {
        set best 1e9
        foreach tap $logic_taps {
            lassign $tap tap_net level
            if {abs($y - $level) < $best} {
                set best [expr {abs($y - $level)}]
                set target $tap_net
            }
        }
    }
    $iterm disconnect
    $iterm connect $target
}

# Gated branches get their own trees below the taps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        set gated [[$inst findITerm GCLK] getNet]
        if {$gated ne "NULL"} {
            lappend leaf_nets $gated
        }
    }
}

# ----------------------------------------------------------------------------
# Leaf trees and the estimate
# ----------------------------------------------------------------------------

set leaf_names {}
foreach net $leaf_nets {
    lappend leaf_names [$net getName]
}
clock_tree_synthesis -clk_nets [join $leaf_names " "] -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -dont_use_dummy_load
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_checks -path_delay max -corner slow > /dev/null

set report [open $stage_dir/trunk.rpt w]
puts $report "trunk buffers   $buffer_count x $trunk_buffer, every $trunk_step um"
puts $report [format "%-60s %8s" pin slow_ns]
set worst 0.0
foreach bank [frame_banks] {
    foreach pin {A_CLK A_BIST_CLK} {
        set name [$bank getName]/$pin
        set slow [get_property [get_pins $name] arrival_max_rise]
        set worst [expr {max($worst, $slow)}]
        puts $report [format "%-60s %8.3f" $name $slow]
    }
}
puts $report [format "worst frame-bank clock pin   %.3f ns (limit %.1f)" $worst $insertion_limit]
close $report
report_clock_latency -clock core_clk >> $stage_dir/trunk.rpt
puts [exec cat $stage_dir/trunk.rpt]

save_checkpoint
