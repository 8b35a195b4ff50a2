# ============================================================================
# fill.tcl  Filler cells in the empty row sites
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint spares

# Plain fillers only: the kit's decap cells break rule M1.b beside routed
# Metal1.
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $filler_cells

# global_connect passes over dont_touch cells, which left the spare gates
# and their ties without supply pins in flow-1.2; the flag is lifted for
# the connection only
set held {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

set open 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isCore]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
puts "fill: [llength $held] dont_touch cells connected, $open core supply pins on no net"
if {$open > 0} {
    error "fill: $open supply pins of core cells on no net"
}
check_placement -verbose

save_checkpoint
