# ============================================================================
# check_cs_clear.tcl  Hold of spi_cs_n through the transfer clear
# ============================================================================

# Run as: openroad -exit -no_init scripts/check_cs_clear.tcl, from the project
# root. CS_CLEAR_SPEF names one SPEF for every corner or a folder of
# CORNER.spef. Without it a layout is timed on placement estimates and a
# netlist with no wire parasitics.

source flow/settings.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set odb_file    [setting CS_CLEAR_ODB build/flow/final/pipestone.odb]
set netlist     [setting CS_CLEAR_NETLIST ""]
set top_name    [setting CS_CLEAR_TOP ""]
set spef_dir    [setting CS_CLEAR_SPEF ""]
set sdc_file    [setting CS_CLEAR_SDC constraints/func.sdc]
set report_file [setting CS_CLEAR_REPORT build/backend/cs_clear.rpt]
set port_name   spi_cs_n

proc fail {message} {
    puts "check_cs_clear: FAIL, $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set input_file $odb_file
if {$netlist ne ""} {
    set input_file $netlist
    if {$top_name eq ""} {
        fail "no CS_CLEAR_TOP for $netlist"
    }
}
foreach file [list $input_file $sdc_file] {
    if {![file isfile $file]} {
        fail "$file is missing"
    }
}

array set spef {}
if {$spef_dir ne ""} {
    foreach corner $corner_names {
        set spef($corner) $spef_dir
        if {[file isdirectory $spef_dir]} {
            set spef($corner) $spef_dir/$corner.spef
        }
        if {![file isfile $spef($corner)]} {
            fail "$spef($corner) is missing"
        }
    }
}

# ----------------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------------

define_corners {*}$corner_names
foreach corner $corner_names {
    foreach lib [corner_libs $corner] {
        read_liberty -corner $corner $lib
    }
}

if {$netlist ne ""} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $pad_lefs $macro_lefs] {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $top_name
} else {
    read_db $odb_file
}

set ::clock_tree_built 1
read_sdc $sdc_file

if {$spef_dir ne ""} {
    set parasitics $spef_dir
    foreach corner $corner_names {
        read_spef -corner $corner $spef($corner)
    }
} elseif {$netlist eq ""} {
    set parasitics "placement estimate"
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer Metal5
    estimate_parasitics -placement
} else {
    set parasitics "none"
}

# ----------------------------------------------------------------------------
# Clear pins reached from spi_cs_n
# ----------------------------------------------------------------------------

set port [get_ports -quiet $port_name]
if {$port eq ""} {
    fail "no port $port_name"
}

# Taken while the clear arcs are still off, so the fanout ends at the
# asynchronous pins
set clear_pins {}
set cleared_cells {}
foreach pin [get_fanout -from $port -endpoints_only -flat] {
    foreach edge [get_timing_edges -from $pin] {
        if {[$edge role] eq "Reg Set/Clr"} {
            lappend clear_pins $pin
            lappend cleared_cells [get_full_name [get_cells -of_objects $pin]]
            break
        }
    }
}
if {[llength $clear_pins] == 0} {
    fail "$port_name reaches no asynchronous clear or preset pin"
}

# ----------------------------------------------------------------------------
# Hold paths through the clear arcs
# ----------------------------------------------------------------------------

# Registers cleared by spi_cs_n themselves are skipped, because the clear
# decides their state whatever the data pin holds. Output ports are left to
# the output checks.
set sta_preset_clear_arcs_enabled 1

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "parasitics: $parasitics"
puts $report "cleared registers: [llength $cleared_cells]"
foreach cell [lsort $cleared_cells] {
    puts $report "    $cell"
}

set failed 0
foreach corner $corner_names {
    set paths [find_timing_paths -from $port -through $clear_pins -path_delay min -corner $corner \
                   -group_path_count 100000 -endpoint_path_count 1]
    set held {}
    set ports {}
    foreach path $paths {
        set endpoint [get_property $path endpoint]
        if {[get_property $endpoint is_port]} {
            lappend ports [get_full_name $endpoint]
            continue
        }
        if {[lsearch -exact $cleared_cells [get_full_name [get_cells -of_objects $endpoint]]] >= 0} {
            continue
        }
        set clear_pin ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[lsearch -exact $clear_pins $pin] >= 0} {
                set clear_pin [get_full_name $pin]
            }
        }
        set slack [get_property $path slack]
        lappend held [list $slack [get_full_name $endpoint] $clear_pin $endpoint]
    }

    puts $report ""
    puts $report "corner $corner: [llength $held] held data pins, ports skipped: [join [lsort $ports] {, }]"
    puts $report [format "    %9s  %-48s %s" slack_ns "data pin" "clear pin"]
    foreach line [lsort -real -index 0 $held] {
        lassign $line slack endpoint clear_pin
        set flag ""
        if {$slack < 0} {
            set flag "  negative"
        }
        puts $report [format "    %9.3f  %-48s %s%s" $slack $endpoint $clear_pin $flag]
    }

    if {[llength $held] == 0} {
        puts "check_cs_clear: FAIL, $corner has no path from $port_name through a clear pin to a held register"
        set failed 1
        continue
    }
    lassign [lindex [lsort -real -index 0 $held] 0] slack endpoint clear_pin worst($corner)
    set flag ""
    if {$slack < 0} {
        set flag "  negative"
        set failed 1
    }
    puts [format "check_cs_clear: %-4s %4d paths, worst %7.3f ns at %s through %s%s" \
              $corner [llength $held] $slack $endpoint $clear_pin $flag]
}
close $report

# Worst path of each corner in full
foreach corner $corner_names {
    if {![info exists worst($corner)]} continue
    report_checks -from $port -through $clear_pins -to $worst($corner) -path_delay min \
        -corner $corner -format full_clock_expanded -fields {input_pin slew cap} -digits 3 >> $report_file
}
set sta_preset_clear_arcs_enabled 0

puts "check_cs_clear: parasitics $parasitics, report $report_file"
puts "check_cs_clear: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
