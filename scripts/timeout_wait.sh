#!/usr/bin/env bash
# =============================================================================
# timeout_wait.sh : correction wait sweep on a revision's RTL
# =============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "TIMEOUT WAIT FAIL: $*"
    exit 1
}

# The RTL list of DESIGN_JSON is read relative to its own folder, so both
# ./design.json and build/eco/src/design.json can be given.
design=${1:-}
[ -n "$design" ] || fail "usage: scripts/timeout_wait.sh DESIGN_JSON"
[ -f "$design" ] || fail "$design not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 verilator make timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# The testbench and the case are this tree's. timeout_wait is not a bench
# run, so only this script reads it.
bench=tb/sas_beamformer_tb.sv
cases=tests/cases
[ -f "$bench" ] || fail "$bench not found"
for file in case.hex sample.hex nav.hex ref.hex expect.hex status.hex status_mask.hex; do
    [ -f "$cases/timeout_wait/$file" ] || fail "$cases/timeout_wait/$file not found"
done

work=${TIMEOUT_WAIT_DIR:-build/checks/timeout_wait}
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
root=$(dirname "$design")
read -r -a sources <<< "$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' "$design" "$root")"
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in $design"

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "$design"); do
    models+=("$sram_models/$macro.v")
done
for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
echo "RTL of $design, testbench $bench"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
verilator --binary --timing -j 4 --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module sas_beamformer_tb --Mdir "$work/obj" -o bench \
    "$bench" "${sources[@]}" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed"; }

timeout 600 "$work/obj/bench" +verilator+quiet +test=timeout_wait +period_ns=8.333 \
    | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after 600 s"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
# Verilator's own lines after $finish begin with "- ".
verdict=$(grep -v -e '^\s*$' -e '^- ' "$work/simulation.log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "last line of $work/simulation.log is not BENCH PASS"
