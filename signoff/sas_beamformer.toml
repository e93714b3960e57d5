# ===========================================================================
# sas_beamformer.toml : sign-off configuration, base revision
# ===========================================================================

include = "signoff/sas_beamformer.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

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
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_sample_n"]
modes  = ["func"]
reason = "asynchronous reset ports, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["*write_pointer_gray*", "*completed_pointer_gray*", "*discarded_words_gray*"]
reason = "Gray-coded pointers and counters, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from   = ["*ping_request*", "*ping_answer*"]
reason = "ping start handshake toggles"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n", "rst_sample_n"]
reason = "reset requests into the other domain, synchronized on both edges"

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
workload = "test=workload"
