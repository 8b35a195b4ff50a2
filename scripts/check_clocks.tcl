# ============================================================================
# check_clocks.tcl  Clock insertion delay at every register and SRAM
# ============================================================================

# Run as: openroad -exit -no_init scripts/check_clocks.tcl, from the project
# root. Each mode and corner is read in a session of its own, so that no
# latency mixes two corners.

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file    [setting CLOCK_CHECK_ODB build/flow/final/pipestone.odb]
set netlist     [setting CLOCK_CHECK_NETLIST ""]
set top_name    [setting CLOCK_CHECK_TOP ""]
set spef_dir    [setting CLOCK_CHECK_SPEF ""]
set limit       [setting CLOCK_CHECK_LIMIT $insertion_limit]
set modes       [setting CLOCK_CHECK_MODES {func bist}]
set report_dir  [setting CLOCK_CHECK_REPORTS build/backend/clocks]
set sdc_file    [setting CLOCK_CHECK_SDC ""]

# One SPEF for every corner, or a folder of CORNER.spef
proc corner_spef {spef_dir corner} {
    if {[file isdirectory $spef_dir]} {
        return $spef_dir/$corner.spef
    }
    return $spef_dir
}

# ----------------------------------------------------------------------------
# One mode at one corner
# ----------------------------------------------------------------------------

if {[info exists ::env(CLOCK_CHECK_MODE)]} {
    set mode   $::env(CLOCK_CHECK_MODE)
    set corner $::env(CLOCK_CHECK_CORNER)

    if {$netlist ne ""} {
        read_lef $tech_lef
        read_lef $cell_lef
        foreach lef [concat $pad_lefs $macro_lefs] {
            read_lef $lef
        }
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
        read_verilog $netlist
        link_design $top_name
    } else {
        read_db $odb_file
        foreach lib [corner_libs $corner] {
            read_liberty $lib
        }
    }
    set ::clock_tree_built 1
    if {$sdc_file ne ""} {
        read_sdc $sdc_file
    } else {
        read_sdc constraints/$mode.sdc
    }
    # Without a SPEF a layout is timed on placement estimates, and a netlist,
    # which has no placement, with no wire parasitics
    if {$spef_dir ne ""} {
        set spef [corner_spef $spef_dir $corner]
        if {![file isfile $spef]} {
            puts "check_clocks: $spef is missing"
            exit 1
        }
        read_spef $spef
    } elseif {$netlist eq ""} {
        source $platform_dir/setRC.tcl
        set_wire_rc -clock -layer Metal5
        estimate_parasitics -placement
    }
    report_worst_slack -max

    # Register clock pins, and the clock pins of every macro. Spare flops
    # have their clock tied low, so they are skipped by name.
    set spare_prefix spare_
    set pins   {}
    set spares {}
    foreach pin [all_registers -clock_pins] {
        if {[string match ${spare_prefix}* [get_full_name $pin]]} {
            lappend spares $pin
        } else {
            lappend pins $pin
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
            if {![string match *CLK [$mterm getName]]} continue
            set pin [get_pins -quiet [$inst getName]/[$mterm getName]]
            if {$pin ne "" && [get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }

    set out [open $report_dir/$mode.$corner.rpt w]
    foreach pin $spares {
        puts $out "spare [get_full_name $pin]"
    }
    set missing 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set clocks  [get_property $pin clocks]
        if {$arrival eq "" || [llength $clocks] != 1 || abs($arrival) > 1e6} {
            puts $out "unclocked [get_full_name $pin]"
            incr missing
            continue
        }
        set clock [get_name [lindex $clocks 0]]
        puts $out [format "%-9s %8.3f %s" $clock $arrival [get_full_name $pin]]
    }
    close $out
    puts "check_clocks: $mode $corner [llength $pins] pins, $missing unclocked, [llength $spares] spare skipped"
    exit [expr {$missing > 0 ? 2 : 0}]
}

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

file mkdir $report_dir
set input_file $odb_file
if {$netlist ne ""} {
    set input_file $netlist
}
if {![file exists $input_file]} {
    puts "check_clocks: FAIL, $input_file is missing"
    exit 1
}
if {$netlist ne "" && $top_name eq ""} {
    puts "check_clocks: FAIL, no CLOCK_CHECK_TOP for $netlist"
    exit 1
}
foreach corner $corner_names {
    if {$spef_dir eq ""} {
        set parasitics($corner) [expr {$netlist eq "" ? "placement estimate" : "none"}]
        continue
    }
    set parasitics($corner) [corner_spef $spef_dir $corner]
    if {![file isfile $parasitics($corner)]} {
        puts "check_clocks: FAIL, $parasitics($corner) is missing"
        exit 1
    }
}
foreach corner $corner_names {
    puts "check_clocks: $corner parasitics $parasitics($corner)"
}

set failed 0
puts [format "%-6s %-6s %-9s %7s %12s %10s  %s" mode corner clock pins "earliest ns" "latest ns" "latest pin"]
foreach mode $modes {
    foreach corner $corner_names {
        set ::env(CLOCK_CHECK_MODE)   $mode
        set ::env(CLOCK_CHECK_CORNER) $corner
        set log $report_dir/$mode.$corner.log
        if {[catch {exec openroad -exit -no_init -threads 1 [info script] >& $log} result]} {
            puts "check_clocks: FAIL, $mode $corner session stopped, see $log"
            set failed 1
            continue
        }
        array unset latest
        array unset earliest
        array unset count
        set spare_pins 0
        set input [open $report_dir/$mode.$corner.rpt]
        while {[gets $input line] >= 0} {
            if {[lindex $line 0] eq "spare"} {
                incr spare_pins
                continue
            }
            lassign $line clock arrival pin
            incr count($clock)
            if {![info exists latest($clock)] || $arrival > [lindex $latest($clock) 0]} {
                set latest($clock) [list $arrival $pin]
            }
            if {![info exists earliest($clock)] || $arrival < $earliest($clock)} {
                set earliest($clock) $arrival
            }
        }
        close $input
        if {[array size latest] == 0} {
            puts "check_clocks: FAIL, $mode $corner has no clocked register or macro pin"
            set failed 1
        }
        foreach clock [lsort [array names latest]] {
            lassign $latest($clock) arrival pin
            set flag ""
            if {$arrival > $limit} {
                set flag "  over $limit"
                set failed 1
            }
            puts [format "%-6s %-6s %-9s %7d %12.3f %10.3f  %s%s" $mode $corner $clock $count($clock) \
                      $earliest($clock) $arrival $pin $flag]
        }
        puts "check_clocks: $mode $corner, $spare_pins spare register pins skipped"
    }
}
unset ::env(CLOCK_CHECK_MODE)

puts "check_clocks: limit $limit ns, [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
