# ============================================================================
# detail_route.tcl  Detailed routing that clears unreadable wires
# ============================================================================

# The router can leave wires on SRAM pin nets that it refuses to read back
# in a later run (DRT-1010, a non-orthogonal wire). Those nets lose their
# wires and the run is repeated.
proc detail_route {report} {
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 4} {incr attempt} {
        if {![catch {tee -quiet -variable ::detail_route_output [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]} message]} {
            return
        }
        set cleared 0
        foreach {match name} [regexp -all -inline {DRT-1010\][^\n]* on net (\S+)} $::detail_route_output] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            error $message
        }

        # The router names only the faults of its first windows: every net on
        # an SRAM pin is cleared with them
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "detail_route: wires of $cleared nets cleared after DRT-1010"
    }
    error "detail_route: DRT-1010 after $attempt attempts"
}
