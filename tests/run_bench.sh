#!/usr/bin/env bash
# Testbench runs in Verilator

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/bench}
THREADS=${THREADS:-4}
PERIOD_NS=${PERIOD_NS:-8.5}
RUN_SECONDS=${RUN_SECONDS:-120}
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Collect the RTL, the kit's models and the bench
if [ $# -gt 0 ]; then
    rtl_files=("$@")
else
    shopt -s nullglob
    rtl_files=(rtl/*.sv rtl/*.v)
    shopt -u nullglob
fi
[ ${#rtl_files[@]} -gt 0 ] || { echo "run_bench: no RTL files"; exit 1; }
for file in "${rtl_files[@]}"; do
    [ -f "$file" ] || { echo "run_bench: no RTL file $file"; exit 1; }
done
model_files=(
    "$SRAM_MODELS/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
library_files=("$CELL_MODELS/sg13g2_stdcell.v" "$CELL_MODELS/sg13g2_udp.v")
for file in "${model_files[@]}" "${library_files[@]}"; do
    [ -f "$file" ] || { echo "run_bench: no kit model $file"; exit 1; }
done
mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
if [ -n "${RUNS:-}" ]; then
    runs=()
    for name in $RUNS; do
        runs+=("+test=$name")
    done
fi
[ ${#bench_files[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] || { echo "run_bench: design.json lists no bench"; exit 1; }

# Build the bench
# Verilator puts the whole test sequence into one coroutine of several MB,
# which takes minutes to optimise, so that file alone is compiled plainly.
mkdir -p "$BUILD_DIR"
echo "run_bench: building ${#rtl_files[@]} RTL files and ${#bench_files[@]} bench files into $BUILD_DIR"
rm -rf "$BUILD_DIR/obj"
if ! verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        +define+FUNCTIONAL --top-module spike_router_tb --prefix Vbench -Mdir "$BUILD_DIR/obj" -o bench \
        "${model_files[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
        -v "${library_files[0]}" -v "${library_files[1]}" \
        > "$BUILD_DIR/build.log" 2>&1; then
    grep -E "%Error" "$BUILD_DIR/build.log" | head -20 || tail -20 "$BUILD_DIR/build.log"
    echo "run_bench: build failed, see $BUILD_DIR/build.log"
    exit 1
fi
for source in "$BUILD_DIR"/obj/Vbench___024root__*.cpp; do
    if [ "$(stat -c %s "$source")" -gt 2000000 ]; then
        class=$(basename "${source%.cpp}")
        printf 'VM_CLASSES_FAST := $(filter-out %s,$(VM_CLASSES_FAST))\nVM_CLASSES_SLOW += %s\n' "$class" "$class" \
            >> "$BUILD_DIR/obj/Vbench_classes.mk"
    fi
done
if ! make -s -C "$BUILD_DIR/obj" -f Vbench.mk -j "$THREADS" >> "$BUILD_DIR/build.log" 2>&1; then
    grep -E "error" "$BUILD_DIR/build.log" | head -20
    echo "run_bench: compile failed, see $BUILD_DIR/build.log"
    exit 1
fi

# Run each entry, from the repository root
passed=0
failed=0
total_seconds=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$BUILD_DIR/run.$name.log"
    start=$(date +%s.%N)
    status=0
    # shellcheck disable=SC2086
    timeout "$RUN_SECONDS" "$BUILD_DIR/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$PERIOD_NS" \
        > "$log" 2>&1 || status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total_seconds=$(echo "$total_seconds + $seconds" | bc)

    # The verdict is the last line before the simulator's own closing lines
    last=$(grep -v -E '^- |^FIGURE |^\s*$' "$log" | tail -1 || true)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] \
            && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed|readmem file not found' "$log"; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf 'run_bench: %-20s %-4s %6.1f s  %s\n' "$name" "$verdict" "$seconds" \
        "$(grep -E '^FIGURE (entries_per_cycle|latency_cycles)' "$log" | tr '\n' ' ')"
    if [ "$verdict" = FAIL ]; then
        grep -E '^ERROR|BENCH FAIL|%Error|%Fatal' "$log" | head -8 | sed 's/^/    /'
        [ "$status" -eq 124 ] && echo "    timed out after $RUN_SECONDS s"
        [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && echo "    exit code $status"
    fi
done

printf 'run_bench: %.1f s of runs in total\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
