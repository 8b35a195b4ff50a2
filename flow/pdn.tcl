# ============================================================================
# pdn.tcl  Core ring, rails, straps and SRAM grids
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

load_checkpoint scan

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# Ring fed by the sixteen core supply pads through their inner pins
add_pdn_ring -grid core_grid -layers $ring_layers -widths $ring_width \
    -spacings $ring_spacing -core_offsets $ring_core_offset -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins \
    -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_top1_width \
    -pitch $strap_top1_pitch -offset [expr {$strap_top1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $strap_top2_width \
    -pitch $strap_top2_pitch -offset [expr {$strap_top2_pitch / 2}] -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Metal5 straps cross the upright Metal4 supply pins. The pitch is below the
# 38.8 um height of the VDD! stubs at the pin edge, so each stub is crossed
# whether the macro is R0 or MX.
set tall_masters [lsearch -all -inline -not -exact $macro_masters $match_records_master]
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $tall_masters \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_grid -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_pitch -offset [expr {$strap_m5_pitch / 4}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# The match-record SRAM is 64.4 um tall and its VDDARRAY! pins are stubs of
# 18.9 um along one long edge, which the 30 um pitch can miss. Its straps are
# at a pitch of 15 um, so that any 18.9 um band holds one whole strap.
set strap_m5_small_pitch 15.0
define_pdn_grid -name sram_small_grid -voltage_domains CORE -macro -cells $match_records_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram_small_grid -layer Metal5 -width $strap_m5_width \
    -pitch $strap_m5_small_pitch -offset [expr {$strap_m5_small_pitch / 4}]
add_pdn_connect -grid sram_small_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_small_grid -layers {Metal5 TopMetal1}

pdngen

save_checkpoint
