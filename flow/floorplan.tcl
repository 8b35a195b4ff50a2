# ============================================================================
# floorplan.tcl  Die, pad ring, rows and macro placement
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

read_lefs
read_libs
read_verilog $build_dir/synth/$top_module.v
link_design $top_module

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ----------------------------------------------------------------------------
# Core and die size
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Side snapped to 30.24 um, a common multiple of the row height and site width
set grid       30.24
set core_side  [expr {sqrt(($cell_area + $macro_area) / $core_utilization)}]
set core_side  [expr {ceil($core_side / $grid) * $grid}]
set die_side   [expr {$core_side + 2 * $pad_margin}]
set core_x0    $pad_margin
set core_y0    $pad_margin
set core_x1    [expr {$core_x0 + $core_side}]
set core_y1    [expr {$core_y0 + $core_side}]

puts [format "floorplan: cell area %.0f um2, macro area %.0f um2" $cell_area $macro_area]
puts [format "floorplan: core %.2f um square, die %.2f um square" $core_side $die_side]

initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name

# The rows snap the core to the site grid: take its edges from them
set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_side [expr {$core_y1 - $core_y0}]

# Tracks on the cells' grid rather than the platform's
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

make_fake_io_site -name IOLibSite  -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset [expr {$sealring_offset + $bondpad_size}]

place_pads -row IO_NORTH {*}$pads(north)
place_pads -row IO_EAST  {*}$pads(east)
place_pads -row IO_SOUTH {*}$pads(south)
place_pads -row IO_WEST  {*}$pads(west)

place_corners $corner_cell
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$pad_fillers
}
connect_by_abutment

place_bondpad -bond bondpad_70x70 u_pad_* -offset [list 5.0 [expr {-$bondpad_size}]]
place_io_terminals u_pad_*/pad
remove_io_rows

# ----------------------------------------------------------------------------
# Frame banks
# ----------------------------------------------------------------------------

# Channel k: store s0 MX (pins up) at the bottom, the channel, store s1 R0
# (pins down) above. Tier 0 sits on the south core edge, tier 1 on the north.
set bank_master [[lindex [frame_banks] 0] getMaster]
set bank_width  [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_gap  [expr {$core_side - 4 * $bank_height - 2 * $channel_height}]
if {$column_gap < 2 * $macro_halo} {
    error "floorplan: core of $core_side um leaves $column_gap um between the channel pairs"
}

set column_x(west) [expr {$core_x0 + $bank_edge_inset}]
set column_x(east) [expr {$core_x1 - $bank_edge_inset - $bank_width}]
set column_x(west) [expr {round($column_x(west) / $site_width) * $site_width}]
set column_x(east) [expr {round($column_x(east) / $site_width) * $site_width}]

foreach tier {0 1} {
    if {$tier == 0} {
        set s0_y $core_y0
    } else {
        set s0_y [expr {$core_y1 - 2 * $bank_height - $channel_height}]
    }
    set bank_y($tier,s0) $s0_y
    set bank_y($tier,s1) [expr {$s0_y + $bank_height + $channel_height}]
    set channel_y($tier) [expr {$s0_y + $bank_height}]
}

set placed_banks 0
foreach inst [frame_banks] {
    set name [$inst getName]
    if {![regexp {u_channel_([0-3])\.u_bank_(s[01])\.u_macro$} $name -> channel store]} {
        error "floorplan: frame bank $name matches no channel and store"
    }
    set x $column_x($bank_column($channel))
    set y $bank_y($bank_tier($channel),$store)
    set orientation [expr {$store eq "s1" ? "R0" : "MX"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    incr placed_banks
}
if {$placed_banks != 8} {
    error "floorplan: found $placed_banks frame banks, expected 8"
}

# ----------------------------------------------------------------------------
# Middle-band macros
# ----------------------------------------------------------------------------

set band_x0 [expr {$column_x(west) + $bank_width}]
set band_x1 $column_x(east)

proc place_in_band {name place} {
    global block dbu band_x0 band_x1 core_x0 core_y0 core_x1 core_y1 core_side site_width row_height
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "floorplan: macro $name not found"
    }
    lassign $place fraction_x fraction_y orientation
    set master [$inst getMaster]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {$band_x0 + $fraction_x * ($band_x1 - $band_x0) - $width / 2}]
    set y [expr {$core_y0 + $fraction_y * $core_side - $height / 2}]
    set x [expr {min(max($x, $core_x0), $core_x1 - $width)}]
    set y [expr {min(max($y, $core_y0), $core_y1 - $height)}]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

place_in_band $line_buffer_inst   $line_buffer_place
place_in_band $template_inst      $template_place
place_in_band $match_records_inst $match_records_place

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows are removed under each macro and its halo, so no cell lands there
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_checkpoint
