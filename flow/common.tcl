# ============================================================================
# common.tcl  Views, corners and checkpoints for OpenROAD stages
# ============================================================================

source $::env(FLOW_DIR)/settings.tcl

set build_dir $::env(BUILD_DIR)
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

proc read_lefs {} {
    global tech_lef cell_lef pad_lefs macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $pad_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc read_libs {} {
    global corner_names
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_layer_rc {} {
    global platform_dir
    source $platform_dir/setRC.tcl
}

proc load_checkpoint {stage} {
    global build_dir
    read_db $build_dir/$stage/$::top_module.odb
    read_libs
}

proc save_checkpoint {} {
    global stage_dir
    write_db $stage_dir/$::top_module.odb
}

proc read_constraints {} {
    global setup_derate_early setup_derate_late
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_timing_derate -early $setup_derate_early
    set_timing_derate -late $setup_derate_late
}

proc frame_banks {} {
    global frame_bank_master
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $frame_bank_master} {
            lappend banks $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
}
