# ============================================================================
# synth.tcl  Yosys synthesis of the flat chip netlist
# ============================================================================

yosys -import
source $::env(FLOW_DIR)/settings.tcl
package require json

set out_dir       $::env(STAGE_DIR)
set rtl_files     $::env(RTL_FILES)
set corr_columns  $::env(CORR_COLUMNS)
set units_only    [expr {[info exists ::env(SYNTH_UNITS)] && $::env(SYNTH_UNITS) eq "1"}]
set slow_cells    [lindex [corner_libs slow] 0]

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

# Kit cells, SRAMs and pads are black boxes with their Liberty pins
foreach lib [corner_libs slow] {
    read_liberty -lib $lib
}

# A column count other than the RTL's own goes in as a defparam, because the
# parameter belongs to the core and read_slang -G reaches only the top
set slang_args [list --top $top_module]
if {$corr_columns ne ""} {
    set override $out_dir/corr_columns.sv
    set handle [open $override w]
    puts $handle "module corr_columns_override;"
    puts $handle "    defparam $top_module.u_core.CORR_COLUMNS = $corr_columns;"
    puts $handle "endmodule"
    close $handle
    lappend rtl_files $override
    lappend slang_args --top corr_columns_override
} else {
    set corr_columns "rtl"
}
if {$units_only} {
    lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $top_module

# Assertions of the SRAM wrappers are for simulation only
chformal -remove
delete t:\$check t:\$print

# Macros and pads stay even where a stub leaves their outputs unread
setattr -set keep 1 t:RM_IHPSG13_* t:sg13g2_IOPad*

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top $top_module -noabc
opt_clean -purge

# Registers keep their RTL names, bit by bit
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# ----------------------------------------------------------------------------
# Mapping to the slow corner
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $synth_dont_use {
    lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $slow_cells {*}$dont_use_args
opt_clean
abc -liberty $slow_cells {*}$dont_use_args
opt_clean -purge

hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc cell_class {type} {
    global buffer_cells tie_cells macro_masters
    foreach pattern $buffer_cells {
        if {[string match $pattern $type]} { return buffer }
    }
    if {$type in $tie_cells} { return tie }
    if {$type in $macro_masters} { return macro }
    if {[string match sg13g2_IOPad* $type]} { return pad }
    if {[string match sg13g2_*df* $type]} { return flop }
    if {[string match sg13g2_* $type]} { return logic }
    return module
}

proc cell_area {lib_file} {
    set areas [dict create]
    set name ""
    set handle [open $lib_file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} { continue }
        if {$name ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
            dict set areas $name $value
            set name ""
        }
    }
    close $handle
    return $areas
}

set areas [cell_area $slow_cells]

# Hierarchical totals of one module: counts by class and cell area
proc module_totals {stats module} {
    global areas
    set totals [dict create logic 0 flop 0 buffer 0 tie 0 macro 0 pad 0 area 0.0]
    set types [dict get $stats modules "\\$module" num_cells_by_type]
    dict for {type count} $types {
        set type [string trimleft $type "\\"]
        set class [cell_class $type]
        if {$class eq "module"} {
            if {[dict exists $stats modules "\\$type"]} {
                set inner [module_totals $stats $type]
                dict for {key value} $inner {
                    dict set totals $key [expr {[dict get $totals $key] + $count * $value}]
                }
            }
            continue
        }
        dict incr totals $class $count
        if {[dict exists $areas $type] && $class ni {macro pad}} {
            dict set totals area [expr {[dict get $totals area] + $count * [dict get $areas $type]}]
        }
    }
    return $totals
}

tee -q -o $out_dir/stat.json stat -json
set handle [open $out_dir/stat.json]
set stats [json::json2dict [read $handle]]
close $handle

if {$units_only} {
    # One row per unit module under the core, with its instance count
    set top_types [dict get $stats modules "\\$top_module" num_cells_by_type]
    set core_module ""
    foreach type [dict keys $top_types] {
        if {[cell_class [string trimleft $type "\\"]] eq "module"} {
            set core_module [string trimleft $type "\\"]
        }
    }
    set report [open $out_dir/units.rpt w]
    puts $report "CORR_COLUMNS $corr_columns"
    puts $report [format "%-28s %-24s %8s %8s %8s %12s" instance module logic flops buffers area_um2]
    set core_types [dict get $stats modules "\\$core_module" num_cells_by_type]
    foreach type [lsort [dict keys $core_types]] {
        set name [string trimleft $type "\\"]
        if {[cell_class $name] ne "module" || ![dict exists $stats modules "\\$name"]} { continue }
        set totals [module_totals $stats $name]
        lassign [split $name "\$"] module instance
        puts $report [format "%-28s %-24s %8d %8d %8d %12.1f" [regsub {^[^.]*\.u_core\.} $instance ""] $module \
            [expr {[dict get $totals logic] + [dict get $totals flop]}] [dict get $totals flop] \
            [dict get $totals buffer] [dict get $totals area]]
    }
    set totals [module_totals $stats $core_module]
    puts $report [format "%-28s %-24s %8d %8d %8d %12.1f" u_core [lindex [split $core_module "\$"] 0] \
        [expr {[dict get $totals logic] + [dict get $totals flop]}] [dict get $totals flop] \
        [dict get $totals buffer] [dict get $totals area]]
    close $report
    exit 0
}

set totals [module_totals $stats $top_module]
set report [open $out_dir/cells.rpt w]
set logic [dict get $totals logic]
set flops [dict get $totals flop]
puts $report "CORR_COLUMNS       $corr_columns"
puts $report "cells              [expr {$logic + $flops}]   (gates and flops, no buffers, ties, pads or macros)"
puts $report "gates              $logic"
puts $report "flops              $flops"
puts $report "buffers            [dict get $totals buffer]"
puts $report "ties               [dict get $totals tie]"
puts $report "macros             [dict get $totals macro]"
puts $report "pads               [dict get $totals pad]"
puts $report [format "cell_area_um2      %.1f" [dict get $totals area]]
close $report
tee -q -o $out_dir/stat.rpt stat -liberty $slow_cells

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top_module.v
