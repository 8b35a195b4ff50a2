# ============================================================================
# drive_rules.tcl  Capacitance and slew rules of the ECO's drive repair
# ============================================================================
# Shared by the drive session of the ECO (eco_drive.tcl) and the recheck
# stage (eco_recheck.tcl), so that both judge the wires by the same rules.
#
# Sign-off takes the extraction's capacitance times 1.12 at the slow
# corner. The kit's limit is 0.3 pF times the drive strength in the cell's
# name, so a driver is raised to the next strength from 85% of its limit
# on the nominal wires (95% of it as sign-off reads them), and an input
# slew over 2.0 ns (limit 2.507 ns) raises its net's driver: sign-off read
# 2.562 ns at one input of the scan_en tree where the drive session's
# timer read under 2.2. The checker is run against a flat 0.255 pF, the
# lowest such threshold, and each pin is then held to its own. The case
# analysis on the scan ports is lifted, so that their nets are judged too.

set drive_cap_share  0.85
set drive_slew_limit 2.0

# The lowered limits on the whole design, with the scan ports' case
# analysis lifted
proc drive_limits {} {
    set_max_capacitance [expr {0.3 * $::drive_cap_share}] [current_design]
    set_max_transition $::drive_slew_limit [current_design]
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
}

# Pins that break the lowered limits, with their values, from the
# checker's own report, which is kept in the file report
proc drive_violators {kind report} {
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

# True when a capacitance value breaks the share of the limit of the
# driver's own strength (the checker's flat limit is the lowest of them)
proc drive_cap_over {master value} {
    if {![regexp {_(\d+)$} $master -> strength]} {
        return 0
    }
    return [expr {$value > 0.3 * $strength * $::drive_cap_share}]
}

# The same cell at the next drive strength that the library holds, or ""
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
