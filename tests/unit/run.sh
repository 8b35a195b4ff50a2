#!/bin/bash
# ============================================================================
# run.sh  Build and run the unit testbenches
# ============================================================================
# Usage: tests/unit/run.sh [testbench ...]   (UNIT_BUILD sets the build folder)

cd "$(dirname "$0")/../.." || exit 1
BUILD=${UNIT_BUILD:-build/unit}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_1P="-DFUNCTIONAL $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
SRAM_2P="-DFUNCTIONAL $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
CELL_MODELS="$CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v"
selected=" $* "
status=0

run() {
    local top=$1
    shift
    if [ "$selected" != "  " ] && [[ "$selected" != *" $top "* ]]; then
        return
    fi
    mkdir -p "$BUILD/$top"
    if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
            --top-module "$top" -Mdir "$BUILD/$top" "$@" > "$BUILD/$top/build.log" 2>&1; then
        echo "$top: build failed (see $BUILD/$top/build.log)"
        status=1
        return
    fi
    "$BUILD/$top/V$top" > "$BUILD/$top/run.log" 2>&1
    local result
    result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$top/run.log" | tail -1)
    echo "$top: ${result:-no result}"
    if [[ ! "$result" =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
        status=1
    fi
}

run gray_fifo_tb tests/unit/gray_fifo_tb.sv rtl/sync_2ff.sv rtl/gray_fifo.sv
run frame_store_tb tests/unit/frame_store_tb.sv rtl/frame_store.sv rtl/frame_channel.sv rtl/sram_2048x64.sv \
    rtl/bist_collar.sv rtl/clock_gate.sv $SRAM_1P $SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $CELL_MODELS
run correlator_tb tests/unit/correlator_tb.sv rtl/correlator.sv rtl/corr_column.sv rtl/corr_score.sv rtl/clock_gate.sv \
    rtl/template_buffer.sv rtl/bist_collar.sv rtl/sram_2p_256x16.sv \
    $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v $SRAM_2P $CELL_MODELS
run pix_capture_tb tests/unit/pix_capture_tb.sv rtl/pipestone_pkg.sv rtl/reset_sync.sv rtl/pix_capture.sv
run front_end_tb tests/unit/front_end_tb.sv rtl/pipestone_pkg.sv rtl/front_end.sv rtl/sram_256x16.sv \
    rtl/bist_collar.sv $SRAM_1P $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v
run pixel_path_tb tests/unit/pixel_path_tb.sv rtl/pipestone_pkg.sv rtl/reset_sync.sv rtl/sync_2ff.sv \
    rtl/pix_capture.sv rtl/gray_fifo.sv rtl/front_end.sv rtl/sram_256x16.sv rtl/bist_collar.sv $SRAM_1P \
    $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v
run spi_register_tb rtl/pipestone_pkg.sv tests/unit/spi_register_tb.sv rtl/sync_2ff.sv rtl/spi_slave.sv \
    rtl/register_file.sv
run bist_controller_tb --assert tests/unit/bist_controller_tb.sv rtl/sync_2ff.sv rtl/bist_controller.sv \
    rtl/bist_collar.sv rtl/sram_2048x64.sv rtl/sram_64x64.sv $SRAM_1P $SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
run peak_fit_tb tests/unit/peak_fit_tb.sv rtl/pipestone_pkg.sv rtl/peak_fit.sv
run fit_accumulator_tb tests/unit/fit_accumulator_tb.sv rtl/pipestone_pkg.sv rtl/fit_accumulator.sv
run sequencer_tb tests/unit/sequencer_tb.sv rtl/pipestone_pkg.sv rtl/sequencer.sv
run report_port_tb tests/unit/report_port_tb.sv rtl/sync_2ff.sv rtl/gray_fifo.sv rtl/scan_out_mux.sv \
    rtl/report_port.sv $CELL_MODELS
run match_store_tb tests/unit/match_store_tb.sv rtl/match_store.sv rtl/bist_collar.sv rtl/sram_64x64.sv \
    $SRAM_1P $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v
run warp_engine_tb tests/unit/warp_engine_tb.sv rtl/pipestone_pkg.sv rtl/warp_accumulator.sv rtl/warp_divider.sv \
    rtl/warp_engine.sv
run sram_wrapper_tb --assert tests/unit/sram_wrapper_tb.sv rtl/sram_256x16.sv rtl/sram_2048x64.sv rtl/sram_64x64.sv \
    rtl/sram_2p_256x16.sv $SRAM_1P $SRAM_2P $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v
run pin_cases_tb --assert -Wno-ASSIGNIN tests/unit/pin_cases_tb.sv \
    $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') $SRAM_1P $SRAM_2P \
    $SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $SRAM/RM_IHPSG13_2P_256x16_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
    $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v $CELL_MODELS

exit $status
