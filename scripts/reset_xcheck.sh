#!/usr/bin/env bash
# =============================================================================
# reset_xcheck.sh : four-state reset simulation of the RTL
# =============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "RESET XCHECK FAIL: $*"
    exit 1
}

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done

# Icarus 12 compiles the design, but its simulation had not ended after
# 600 s, so an older version is refused at once.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found ${version:-none}"

work=${RESET_XCHECK_DIR:-build/checks/reset}
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# An argument RTL_FILE=COPY simulates COPY in place of one file of the list.
read -r -a sources <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
[ ${#sources[@]} -gt 0 ] || fail "no RTL files in design.json"
for replacement in "$@"; do
    original=${replacement%%=*}
    copy=${replacement#*=}
    found=0
    for index in "${!sources[@]}"; do
        if [ "${sources[$index]}" = "$original" ]; then
            sources[$index]=$copy
            found=1
        fi
    done
    [ $found -eq 1 ] || fail "$original is not in the design's file list"
    echo "simulating $copy in place of $original"
done

sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v"
        "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for macro in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))'); do
    models+=("$sram_models/$macro.v")
done
for file in "${sources[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------
# Icarus reads the RTL as written. Its notes on constant selects in always_comb
# only make those processes sensitive to the whole vector.
iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" \
    scripts/reset_xcheck_tb.sv "${sources[@]}" "${models[@]}" \
    > "$work/compile.log" 2>&1 || { grep -v "sorry:" "$work/compile.log" | tail -n 20; fail "compilation failed"; }

timeout 600 vvp -n "$work/reset_xcheck.vvp" | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after 600 s"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "^RESET XCHECK PASS" "$work/simulation.log" || fail "no verdict in $work/simulation.log"
