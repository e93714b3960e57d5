# ===========================================================================
# sas_beamformer_eco.toml : sign-off configuration, clamp revision
# ===========================================================================

include  = "signoff/sas_beamformer.limits.toml"
name     = "sas_beamformer-eco"
design   = "$eco/design.json"
patience = 4

# The ECO's build folder and the base database that it started from
[vars]
eco  = "build/eco"
base = "build/flow"

[files]
synth = "$eco/1_synth.v"
odb   = "$eco/flow/6_final.odb"
gds   = "$eco/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The platform's copies of the single-port views give A_DOUT a max
# capacitance of 64 aF, which no driver meets, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/shift.sdc"]

# ---------------------------------------------------------------------------
# Clock, reset and test ports in func
# ---------------------------------------------------------------------------
# The specification's port budgets name the four streams only; these ports
# get the same driver and load so that every port is driven in every mode.
[[timing.port]]
name    = "clk_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "rst_*"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "test_mode"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name    = "scan_enable"
modes   = ["func"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 12.0]
driver   = "sg13g2_buf_4"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 12.0]
driver    = "sg13g2_buf_4"
load_ff   = 10

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sample_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a two-flop synchronizer in their own domain; the core reset enters the sample domain through a reset synchronizer, the sample reset enters the core through a reset synchronizer and as a request through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["*write_pointer_gray*", "*completed_pointer_gray*", "*discarded_words_gray*"]
reason = "Gray-coded pointers and counters, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["*ping_request*", "*ping_answer*"]
reason = "ping start handshake toggles"

# ---------------------------------------------------------------------------
# Scan inserted by the flow
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------
[power]
# The bench run of the patched copy, with its own case folder
workload = "+test=workload +cases=build/eco/src/tests/cases"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# The new registers of the clamp change join leaves of the base tree, so the
# clock tree gains them as sinks. The gates named below are the base logic
# that the changed registers no longer read; eco/eco.tcl removes them and
# writes their names to build/eco/flow/reports/eco_removed.txt. The names are those of the base
# database that make builds from this commit: a base that is built
# differently gives other names, and the frozen check then fails until this
# list is written again from that file.
[frozen]
start  = "$base/6_final.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline", "placement"]
except = ["config_unit.correction_limit*", "sequencer_unit.correction_clamped*", "egress.status_held_3*",
          "_138826_", "_138877_", "_151453_", "_151454_", "_151455_", "_151459_", "_151460_", "_151464_",
          "_151465_", "_151470_"]
reason = "registers of the clamp change, each on a clk_core leaf of the base tree, and the 10 base gates that only the replaced logic of the clamp change reads"

# At most 250 instances added, removed, resized or moved by the change
[[goal]]
figure = "eco_instances"
value  = "cells_added + cells_removed + cells_resized + cells_moved"
max    = 250
