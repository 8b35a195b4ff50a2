# ============================================================================
# hold_mend.tcl  Delay cells on the hold and removal misses that are left
# ============================================================================
# repair_timing -hold leaves some endpoints (RSZ-0064), and it does not
# repair removal checks, such as rst_n into the reset synchronizers in shift
# mode, where the synchronizers are bypassed. Each endpoint still missing
# gets a delay cell in front of its pin, one round at a time.

# With estimate set, placement parasitics are estimated again after each
# round; on a routed database the new nets go without until extraction.
proc mend_min_paths {prefix max_rounds max_ends {estimate 1}} {
    set mended 0
    for {set round 0} {$round < $max_rounds} {incr round} {
        set ends {}
        foreach path_end [find_timing_paths -path_delay min -slack_max 0 \
                              -group_path_count 1000 -endpoint_path_count 1] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            if {$name ni $ends} {
                lappend ends $name
            }
        }
        if {[llength $ends] == 0} {
            break
        }
        if {[llength $ends] > $max_ends} {
            error "hold_mend: [llength $ends] endpoints still miss, more than $max_ends to mend by hand"
        }
        foreach name $ends {
            puts "hold_mend: delay cell before $name"
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $name] \
                -buffer_name ${prefix}_${mended} -net_name ${prefix}_${mended}_net
            incr mended
        }
        if {$estimate} {
            estimate_parasitics -placement
        }
    }
    return $mended
}
