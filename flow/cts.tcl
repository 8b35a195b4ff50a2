# ============================================================================
# cts.tcl  Clock trunk, clock trees and post-tree repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint stitch
read_constraints
read_layer_rc

# Clock nets are routed on Metal4 and Metal5 only, so they are estimated
# with Metal5's resistance rather than the platform's blended clock wire
set_wire_rc -clock -layer Metal5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

proc pad_core_net {name} {
    global block
    return [[[$block findInst $name] findITerm p2c] getNet]
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

set trunk_master [$db findMaster $trunk_buffer]
set trunk_insts  {}
set trunk_nets   {}

# A buffer at x, y (um) that drives a new net, fed from the given net
proc trunk_buffer {name input x y} {
    global block trunk_master trunk_insts trunk_nets
    set inst [odb::dbInst_create $block $trunk_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $inst
    lappend trunk_nets $output
    return $output
}

# Buffers at most trunk_spacing apart along an L-shaped path, first along
# y, then x. Returns the net at the far end.
set trunk_spacing 900.0

proc trunk_path {name input x0 y0 x1 y1} {
    global trunk_spacing
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set steps  [expr {max(1, int(ceil($length / $trunk_spacing)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set along [expr {$length * $step / double($steps)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - abs($y1 - $y0))}]
            set y $y1
        }
        set net [trunk_buffer ${name}_$step $net $x $y]
    }
    return $net
}

# Moves sinks from their clock net to a tap net
proc move_sinks {sinks net} {
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
}

# ----------------------------------------------------------------------------
# Core clock: pad, trunk down the middle band, hub
# ----------------------------------------------------------------------------

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set hub_x   [expr {($core_x0 + $core_x1) / 2}]
set hub_y   [expr {($core_y0 + $core_y1) / 2}]

set core_clock_net [pad_core_net u_pad_core_clk]
set core_sinks     [loads_of $core_clock_net]
puts "cts: core_clk has [llength $core_sinks] sinks ahead of the tree"

lassign [pin_location [[$block findInst u_pad_core_clk] findITerm p2c]] pad_x pad_y
set pad_x [expr {$pad_x / double($dbu)}]
set root_y [expr {$core_y1 - 2 * $row_height}]
set root_net [trunk_buffer clock_trunk_root $core_clock_net $pad_x $root_y]
set hub_net  [trunk_path clock_trunk $root_net $pad_x $root_y $hub_x $hub_y]

# ----------------------------------------------------------------------------
# Channel branches
# ----------------------------------------------------------------------------

# Each channel is the gap between bank k of store s0 (below) and store s1.
# Its tap drives the four bank clock pins directly and one buffer for the
# channel's registers, so the banks are clocked a little ahead of their
# capture flops.
set channel_margin 20.0
set channel_sinks {}
for {set channel 0} {$channel < 4} {incr channel} {
    set lower [$block findInst [format $bank_pattern $channel s0]]
    set upper [$block findInst [format $bank_pattern $channel s1]]
    if {$lower eq "NULL" || $upper eq "NULL"} {
        error "cts: frame banks of channel $channel not found"
    }
    set x0 [expr {[[$lower getBBox] xMin] / double($dbu) - $channel_margin}]
    set x1 [expr {[[$lower getBBox] xMax] / double($dbu) + $channel_margin}]
    set y0 [expr {[[$lower getBBox] yMax] / double($dbu)}]
    set y1 [expr {[[$upper getBBox] yMin] / double($dbu)}]
    set channel_box($channel) [list $x0 $y0 $x1 $y1]

    set bank_pins {}
    set flop_pins {}
    foreach iterm $core_sinks {
        set inst [$iterm getInst]
        if {$inst eq $lower || $inst eq $upper} {
            lappend bank_pins $iterm
            continue
        }
        lassign [pin_location $iterm] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            lappend flop_pins $iterm
        }
    }
    if {[llength $bank_pins] == 0} {
        error "cts: channel $channel banks are not on core_clk"
    }
    lappend channel_sinks {*}$bank_pins {*}$flop_pins

    set tap_x [expr {($x0 + $x1) / 2}]
    set tap_y [expr {($y0 + $y1) / 2}]
    set tap_net [trunk_path clock_channel_$channel $hub_net $hub_x $hub_y $tap_x $tap_y]
    set leaf_net [trunk_buffer clock_channel_${channel}_leaf $tap_net $tap_x $tap_y]
    move_sinks $bank_pins $tap_net
    move_sinks $flop_pins $leaf_net
    lappend tree_nets $leaf_net
    puts "cts: channel $channel, [llength $bank_pins] bank clock pins, [llength $flop_pins] register pins"
}

# ----------------------------------------------------------------------------
# Middle band and strips
# ----------------------------------------------------------------------------

# The remaining core_clk sinks are split into the four quadrants about the
# hub, each with a tap at its centroid
foreach iterm $core_sinks {
    if {$iterm in $channel_sinks} continue
    lassign [pin_location $iterm] x y
    set quadrant [expr {($x / double($dbu) >= $hub_x ? 1 : 0) + ($y / double($dbu) >= $hub_y ? 2 : 0)}]
    lappend quadrant_sinks($quadrant) $iterm
    lappend quadrant_x($quadrant) [expr {$x / double($dbu)}]
    lappend quadrant_y($quadrant) [expr {$y / double($dbu)}]
}
foreach quadrant [lsort [array names quadrant_sinks]] {
    set count [llength $quadrant_sinks($quadrant)]
    set tap_x [expr {[tcl::mathop::+ {*}$quadrant_x($quadrant)] / $count}]
    set tap_y [expr {[tcl::mathop::+ {*}$quadrant_y($quadrant)] / $count}]
    set tap_net [trunk_path clock_logic_$quadrant $hub_net $hub_x $hub_y $tap_x $tap_y]
    move_sinks $quadrant_sinks($quadrant) $tap_net
    lappend tree_nets $tap_net
    puts [format "cts: logic quadrant %d, %d sinks, tap at %.0f %.0f" $quadrant $count $tap_x $tap_y]
}

if {[llength [loads_of $hub_net]] > 8 || [llength [loads_of $core_clock_net]] != 1} {
    error "cts: hub drives [llength [loads_of $hub_net]] pins"
}

# Trunk wires: double width and spacing on Metal4 and Metal5
create_ndr -name clock_trunk -spacing {Metal1 0.18 Metal2 0.21 Metal3 0.21 Metal4 0.42 Metal5 0.42} \
    -width {Metal1 0.16 Metal2 0.20 Metal3 0.20 Metal4 0.40 Metal5 0.40}
foreach net $trunk_nets {
    if {$net ni $tree_nets} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# A tap can fall in a full channel: allow it to move out along the rows
set legalize_displacement {1000 500}
detailed_placement -max_displacement $legalize_displacement

# ----------------------------------------------------------------------------
# Trees below the taps, behind clock gates, and of the other clocks
# ----------------------------------------------------------------------------

foreach pad {u_pad_pix_clk u_pad_rpt_clk u_pad_spi_sclk} {
    lappend tree_nets [pad_core_net $pad]
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
        lappend tree_nets [[$inst findITerm GCLK] getNet]
    }
}
set tree_names {}
foreach net $tree_nets {
    lappend tree_names [$net getName]
}

# A plain string of names: a Tcl list would brace the escaped ones
clock_tree_synthesis -clk_nets [join $tree_names " "] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers 200 -balance_levels -apply_ndr none -repair_clock_nets \
    -dont_use_dummy_load

# The tree builder leaves a small gated net on its root buffer alone, over
# the kit's fanout limit of 8 (32 sinks on each score unit's post_clk). Such
# a net's sinks are split by location into groups of at most 8, each behind
# a buffer at the group's centre.
proc split_groups {sinks limit axis} {
    if {[llength $sinks] <= $limit} {
        return [list $sinks]
    }
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    set next [expr {1 - $axis}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $next] \
                   [split_groups [lrange $sorted $half end] $limit $next]]
}

proc split_clock_fanout {limit master_name} {
    global block db
    set master [$db findMaster $master_name]
    set count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clkbuf_* $name] && ![string match clock_* $name]
            && ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            set loads [loads_of $net]
            if {[llength $loads] <= $limit} continue
            set sinks {}
            foreach load $loads {
                lassign [pin_location $load] x y
                lappend sinks [list $x $y $load]
            }
            set groups [split_groups $sinks $limit 0]
            if {[llength $groups] > $limit} {
                error "cts: [$net getName] has [llength $loads] sinks, too many to split once"
            }
            set index 0
            foreach group $groups {
                set sx 0; set sy 0
                foreach sink $group {
                    set sx [expr {$sx + [lindex $sink 0]}]
                    set sy [expr {$sy + [lindex $sink 1]}]
                }
                set buffer [odb::dbInst_create $block $master clkbuf_split_${count}_$index]
                set output [odb::dbNet_create $block clkbuf_split_${count}_${index}_net]
                $output setSigType CLOCK
                foreach sink $group {
                    set load [lindex $sink 2]
                    $load disconnect
                    $load connect $output
                }
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $output
                $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
                $buffer setPlacementStatus PLACED
                incr index
            }
            puts "cts: [$net getName] split from [llength $loads] sinks into $index groups"
            incr count
        }
    }
    return $count
}

split_clock_fanout 8 sg13g2_buf_8
detailed_placement -max_displacement $legalize_displacement

# ----------------------------------------------------------------------------
# Timing repair with propagated clocks
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}
estimate_parasitics -placement
report_clock_latency -clock core_clk

# Useful skew where a capture is tight and its launches are not
source $::env(FLOW_DIR)/capture_skew.tcl
set skew_target     0.30
set skew_spread     0.30
set skew_max_levels 3
for {set pass 1} {$pass <= $skew_max_levels} {incr pass} {
    if {[capture_skew_pass $pass $skew_target $skew_spread $skew_max_levels sg13g2_buf_2] == 0} {
        break
    }
    estimate_parasitics -placement
}
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_worst_slack -max

# Routed wires cost about 0.2 ns of setup against this estimate, so setup
# is repaired here to a margin and the routed ECO is left the last paths
set setup_margin 0.5
set hold_margin  0.1

# The placement repair can string dozens of rebuffer cells in series on one
# side path and then stop on it (45 buffers, 4.5 ns, on a warp engine path).
# Every rebuffer that drives or is driven by another is removed before the
# setup repair, which then buffers those nets afresh.
proc rebuffer_chains {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set chained 0
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
            set chained 1
        }
        foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load isInputSignal] && [string match rebuffer* [[$load getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    return $names
}

for {set pass 1} {$pass <= 2} {incr pass} {
    set chain_names [rebuffer_chains]
    puts "cts: pass $pass, [llength $chain_names] rebuffer cells in chains"
    # remove_buffers with no name would strip every buffer, the tree too
    if {[llength $chain_names] > 0} {
        remove_buffers {*}$chain_names
        estimate_parasitics -placement
    }
    repair_timing -setup -setup_margin $setup_margin -max_utilization 75
    if {[llength [rebuffer_chains]] == 0} {
        break
    }
}

# The second repair can build new strings too (164 cells, 4.3 ns on a fit
# accumulator path). Any that remain are removed and the repair runs once
# more without buffering, so it cannot build another.
set chain_names [rebuffer_chains]
if {[llength $chain_names] > 0} {
    puts "cts: [llength $chain_names] rebuffer cells in chains, repair without buffering"
    remove_buffers {*}$chain_names
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_margin -max_utilization 75 -skip_buffering
}
puts "cts: [llength [rebuffer_chains]] rebuffer cells in chains after setup repair"
# Setup repair removes buffers, which can leave a register over the fanout
# limit of 8: slew, capacitance and fanout are repaired again before hold
repair_design
repair_timing -hold -hold_margin $hold_margin -max_utilization 75
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

# The trunk stays where it is through the later legalizations
foreach inst $trunk_insts {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency > $stage_dir/latency.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -digits 3 > $stage_dir/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 > $stage_dir/hold.rpt
set summary [open $stage_dir/summary.rpt w]
puts $summary [format "setup_wns_ns   %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ns   %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ns    %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "utilization    %.3f" [rsz::utilization]]
close $summary
puts [exec cat $stage_dir/summary.rpt]

save_checkpoint
