#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : scan shift simulation of a placed or routed design
# =============================================================================

set -u
cd "$(dirname "$0")/.."

fail() {
    echo "SCAN SHIFT FAIL: $*"
    exit 1
}

[ $# -ge 1 ] || fail "usage: scripts/scan_shift.sh DATABASE.odb|NETLIST.v [WORK_DIR]"
design=$1
work=${2:-build/checks/scan}
[ -f "$design" ] || fail "$design not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for tool in python3 yosys iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
case $design in
    *.odb)
        command -v openroad >/dev/null || fail "openroad is not installed"
        netlist=$work/netlist.v
        printf 'read_db %s\nwrite_verilog %s\n' "$design" "$netlist" > "$work/netlist.tcl"
        openroad -no_init -exit -threads 4 "$work/netlist.tcl" > "$work/netlist.log" 2>&1 \
            || fail "openroad could not write the netlist (see $work/netlist.log)"
        ;;
    *.v)
        netlist=$design
        ;;
    *)
        fail "$design is neither a database (.odb) nor a netlist (.v)"
        ;;
esac

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
[ -f "$liberty" ] || fail "$liberty not found"

# Flops from read_liberty update Q by a nonblocking assignment, so no bit is
# lost behind a clock tree. The kit's own models update Q in the active region
# and need a delay on Q for that.
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > "$work/cells.log" 2>&1 || fail "yosys could not read $liberty (see $work/cells.log)"

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------
python3 scripts/scan_shift.py "$netlist" "$work" | tee "$work/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains could not be traced"

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------
iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$work/scan_shift.vvp" \
    scripts/scan_shift_tb.sv scripts/scan_shift_cells.v "$work/cells.v" "$work/simulation.v" \
    "$sram_models"/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    "$sram_models"/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
    "$sram_models"/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
    "$sram_models"/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    "$sram_models"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > "$work/compile.log" 2>&1 || { tail -n 20 "$work/compile.log"; fail "compilation failed"; }

timeout 1800 vvp -n "$work/scan_shift.vvp" $(cat "$work/lengths.args") | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after 1800 s"
[ "$status" -eq 0 ] || fail "simulation exit status $status"
grep -q "^SCAN SHIFT PASS" "$work/simulation.log" || fail "no verdict in $work/simulation.log"
