# ============================================================================
# check_bank_paths.tcl  Frame-bank read paths: slack and cells to capture
# ============================================================================

# Environment: BANK_LAYOUT (.odb) or BANK_NETLIST and BANK_TOP, BANK_SDC
# (list), BANK_REPORT, and the flow's FLOW_DIR for views and settings.
# BANK_PROPAGATED=1 times a layout with its clock tree. BANK_SPEF gives the
# slow corner's extraction, and without it a layout is timed on placement
# estimates.

source $::env(FLOW_DIR)/settings.tcl

set required_slack 0.5
set report_file    $::env(BANK_REPORT)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {BANK_LAYOUT BANK_NETLIST BANK_SPEF} {
    if {[info exists ::env($name)] && ![file isfile $::env($name)]} {
        set report [open $report_file w]
        puts $report "BANK PATH CHECK FAIL: $name $::env($name) is missing"
        close $report
        puts [exec cat $report_file]
        exit 1
    }
}

define_corners slow
foreach lib [corner_libs slow] {
    read_liberty -corner slow $lib
}

if {[info exists ::env(BANK_LAYOUT)]} {
    read_db $::env(BANK_LAYOUT)
    source $platform_dir/setRC.tcl
} else {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $pad_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $::env(BANK_NETLIST)
    link_design $::env(BANK_TOP)
}
if {[info exists ::env(BANK_SPEF)]} {
    read_spef -corner slow $::env(BANK_SPEF)
} elseif {[info exists ::env(BANK_LAYOUT)]} {
    estimate_parasitics -placement
}
if {[info exists ::env(BANK_PROPAGATED)] && $::env(BANK_PROPAGATED) eq "1"} {
    set ::clock_tree_built 1
}
foreach sdc $::env(BANK_SDC) {
    read_sdc $sdc
}
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ----------------------------------------------------------------------------
# Cells between each A_DOUT pin and its capture flop
# ----------------------------------------------------------------------------

proc cell_kind {inst} {
    set cell [get_lib_cells -of_objects $inst]
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} { return register }
    }
    return logic
}

# Walks forward from a driver pin through buffers. Returns the capture pins
# reached, the buffer cells passed and any other cell met, inverters
# included.
proc trace_capture {pin} {
    set captures {}
    set passed {}
    set others {}
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return [list {} {} [list "[get_full_name $pin] unconnected"]]
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [get_cells -of_objects $load]
        set master [get_property [get_lib_cells -of_objects $inst] name]
        switch [cell_kind $inst] {
            buffer {
                set output [get_pins -of_objects $inst -filter "direction==output"]
                lassign [trace_capture $output] more cells other
                set captures [concat $captures $more]
                set passed   [concat $passed [list $master] $cells]
                set others   [concat $others $other]
            }
            register {
                lappend captures [get_full_name $load]
            }
            default {
                lappend others "[get_full_name $inst] ($master)"
            }
        }
    }
    return [list $captures $passed $others]
}

set banks [get_cells -quiet -filter "ref_name == $frame_bank_master" *]
set faults 0
set worst  1e9
set report [open $report_file w]
set read_paths 0
array set cell_count {}
puts $report [format "%-58s %8s %6s %s" bank worst_ns paths faults]

if {[llength $banks] != 8} {
    puts $report "found [llength $banks] frame banks, expected 8"
    incr faults
}

foreach bank $banks {
    set bank_name   [get_full_name $bank]
    set bank_worst  1e9
    set bank_faults {}
    set bank_paths  0
    set pins [get_pins -of_objects $bank -filter "direction==output"]
    foreach pin $pins {
        if {![string match */A_DOUT* [get_full_name $pin]]} {
            continue
        }
        lassign [trace_capture $pin] captures passed others
        foreach master $passed {
            incr cell_count($master)
        }
        if {[llength $others] > 0} {
            lappend bank_faults "[get_full_name $pin] passes [join $others {, }]"
        }
        if {[llength $captures] != 1} {
            lappend bank_faults "[get_full_name $pin] reaches [llength $captures] registers"
        }
        set path [find_timing_paths -from $pin -path_delay max -group_path_count 1]
        if {[llength $path] == 0} {
            lappend bank_faults "[get_full_name $pin] has no timed path"
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        incr bank_paths
        set bank_worst [expr {min($bank_worst, $slack)}]
        if {$slack < $required_slack} {
            lappend bank_faults [format "%s slack %.3f ns" [get_full_name $pin] $slack]
        }
    }
    set worst [expr {min($worst, $bank_worst)}]
    incr faults [llength $bank_faults]
    incr read_paths $bank_paths
    if {$bank_paths != 64} {
        lappend bank_faults "$bank_paths timed A_DOUT paths, expected 64"
        incr faults
    }
    puts $report [format "%-58s %8.3f %6d %d" $bank_name $bank_worst $bank_paths [llength $bank_faults]]
    foreach fault $bank_faults {
        puts $report "    $fault"
    }
}

set cells {}
foreach master [lsort [array names cell_count]] {
    lappend cells "$master $cell_count($master)"
}
if {[llength $cells] == 0} {
    set cells {none}
}
puts $report "paths read $read_paths of 512"
puts $report "cells passed: [join $cells {, }]"
puts $report [format "worst A_DOUT slack %.3f ns, required %.1f ns" $worst $required_slack]
if {$faults > 0} {
    puts $report "BANK PATH CHECK FAIL: $faults faults"
} else {
    puts $report "BANK PATH CHECK PASS"
}
close $report
puts [exec cat $report_file]
if {$faults > 0} {
    exit 1
}
