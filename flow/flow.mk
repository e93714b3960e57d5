# =============================================================================
# flow.mk : synthesis and placement targets, included by the Makefile
# =============================================================================

FLOW_DIR    ?= build/flow
FLOW_THREADS = 4

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS) \
       WORK_HOME=$(CURDIR)/$(FLOW_DIR)/orfs

FLOW_RESULTS = $(FLOW_DIR)/orfs/results/ihp-sg13g2/sas_beamformer/base
FLOW_RTL    ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Each stage runs the project's own script in openroad with the ORFS
# environment, reading the previous database and writing its own.
flow_stage = QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(1) \
             RUN_LOG_NAME_STEM=$(basename $(notdir $(1))) FLOW_DIR=$(CURDIR)/$(FLOW_DIR)

.PHONY: synth floorplan place early check-floorplan

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_RTL) flow/config.mk flow/constraints/func.sdc
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/load.tcl
	$(call flow_stage,flow/scripts/floorplan.tcl)

$(FLOW_DIR)/2_2_pins.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scripts/pins.tcl
	$(call flow_stage,flow/scripts/pins.tcl)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_pins.odb flow/scripts/scan_replace.tcl
	$(call flow_stage,flow/scripts/scan_replace.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_3_scan.odb flow/scripts/pdn.tcl
	$(call flow_stage,flow/scripts/pdn.tcl)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb flow/scripts/place.tcl flow/scripts/scan_stitch.tcl \
                         flow/scripts/reports.tcl flow/constraints/func.sdc
	$(call flow_stage,flow/scripts/place.tcl)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/sas_beamformer.toml --early $<

CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(CHECK_ODB)
	$(call flow_stage,scripts/check_floorplan.tcl) CHECK_ODB=$(abspath $(CHECK_ODB))
