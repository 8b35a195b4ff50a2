#!/usr/bin/env bash
# ============================================================================
# run.sh  Build the chip testbench once and run its runs
# ============================================================================
#
# Usage: tb/run.sh [build | all | NUMBER | PLUSARGS...]
#   build        build only
#   all          every run of design.json (default)
#   NUMBER       the run at that position in design.json, from 1
#   PLUSARGS     one run with the given plusargs, e.g. +test=spi +seed=3

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cd "$root"

# Sources from design.json
read_design() {
    python3 -c "import json,sys; d=json.load(open('design.json')); print($1)"
}
rtl_files=$(read_design "' '.join(d['files'])")
bench_files=$(read_design "' '.join(d['bench']['files'])")
bench_top=$(read_design "d['bench']['top']")
period=$(read_design "d['clocks'][0]['period_ns']")
mapfile -t runs < <(read_design "'\n'.join(d['bench']['plusargs'])")

# Kit models of the SRAM cores, pads and cells, and the fault models of the
# 2048 x 64 and 64 x 64 macros, which sign-off also takes ([[macro]] model)
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "tb/models/RM_IHPSG13_1P_2048x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "tb/models/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
    "$build/models/sg13g2_io.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

build_bench() {
    mkdir -p "$build/logs" "$build/models"

    # The kit's pad models declare pad as inout, which Verilator refuses on a
    # port driven from the bench, so the build folder gets a version with
    # pad as input or output
    awk '/^module /{ kind = ($2 ~ /^sg13g2_IOPadIn/) ? "input" : ($2 ~ /^sg13g2_IOPadOut/) ? "output" : "" }
         kind != "" && /inout[ \t]+pad;/ { sub(/inout/, kind) }
         { print }' "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$build/models/sg13g2_io.v"

    # shellcheck disable=SC2086
    verilator --binary --timing -j 4 --build-jobs 4 --threads 1 \
        -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
        --timescale 1ns/1ps -DFUNCTIONAL \
        --top-module "$bench_top" -Mdir "$build/obj" \
        $bench_files "${models[@]}" $rtl_files \
        > "$build/logs/build.log" 2>&1 || { tail -40 "$build/logs/build.log"; exit 1; }
}

# One run: its log is named after the plusargs
run_one() {
    local args=$1
    local name
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    local log=$build/logs/$name.log
    local start end result
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/V$bench_top" $args "+period_ns=$period" > "$log" 2>&1 || true
    end=$(date +%s.%N)
    if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        result=PASS
    else
        result=FAIL
    fi
    printf "%-28s %s %6.1f s  %s\n" "$name" "$result" "$(echo "$end - $start" | bc)" \
        "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
    [ "$result" = PASS ]
}

mode=${1:-all}
build_bench
status=0
case "$mode" in
    build)
        ;;
    all)
        for args in "${runs[@]}"; do
            run_one "$args" || status=1
        done
        ;;
    [0-9]*)
        run_one "${runs[$((mode - 1))]}" || status=1
        ;;
    *)
        run_one "$*" || status=1
        ;;
esac
exit $status
