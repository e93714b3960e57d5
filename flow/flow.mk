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

.PHONY: synth floorplan place early check-floorplan check-clock cts route final gds handoff signoff

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the md5 sums of its sources rather than on the files, so
# that a fresh checkout with new dates does not rebuild a kept build/. Stamps
# are brought up to date while the makefile is read, and a stamp is rewritten
# only when a sum changes, so make -n shows exactly the stages that will run.
STAMPS = $(FLOW_DIR)/stamps

define content_stamp
$(if $(shell mkdir -p $(STAMPS) && md5sum $(2) > $(STAMPS)/$(1).md5.new \
         && { cmp -s $(STAMPS)/$(1).md5.new $(STAMPS)/$(1).md5 && rm $(STAMPS)/$(1).md5.new \
              || mv $(STAMPS)/$(1).md5.new $(STAMPS)/$(1).md5; } && echo done),,\
     $(error content stamp $(1): a source file is missing))
endef

STAGE_COMMON = flow/config.mk flow/scripts/load.tcl flow/constraints/func.sdc

$(call content_stamp,synth,$(FLOW_RTL) design.json flow/config.mk flow/constraints/func.sdc)
$(call content_stamp,floorplan,$(STAGE_COMMON) flow/scripts/floorplan.tcl)
$(call content_stamp,pins,$(STAGE_COMMON) flow/scripts/pins.tcl)
$(call content_stamp,scan,$(STAGE_COMMON) flow/scripts/scan_replace.tcl)
$(call content_stamp,pdn,$(STAGE_COMMON) flow/scripts/pdn.tcl)
$(call content_stamp,place,$(STAGE_COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/reports.tcl)
$(call content_stamp,cts,$(STAGE_COMMON) flow/constraints/shift.sdc flow/scripts/cts.tcl flow/scripts/cts_trunk.tcl flow/scripts/cts_shift.tcl)
$(call content_stamp,route,$(STAGE_COMMON) flow/scripts/route.tcl)
$(call content_stamp,detail_route,$(STAGE_COMMON) flow/scripts/detail_route.tcl)
$(call content_stamp,eco_repair,$(STAGE_COMMON) flow/scripts/eco_repair.tcl signoff/sas_beamformer.toml)
$(call content_stamp,final,$(STAGE_COMMON) flow/scripts/finish.tcl)
$(call content_stamp,handoff,$(STAGE_COMMON) flow/constraints/shift.sdc flow/scripts/handoff_liberty.tcl)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

# ORFS decides by file dates alone, so an RTL file edited while an earlier
# synthesis ran, or a changed file list, left its netlist standing. Its
# results go first, and the content stamp alone decides.
$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.md5
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.v $(STAMPS)/floorplan.md5
	$(call flow_stage,flow/scripts/floorplan.tcl)

$(FLOW_DIR)/2_2_pins.odb: $(FLOW_DIR)/2_1_floorplan.odb $(STAMPS)/pins.md5
	$(call flow_stage,flow/scripts/pins.tcl)

$(FLOW_DIR)/2_3_scan.odb: $(FLOW_DIR)/2_2_pins.odb $(STAMPS)/scan.md5
	$(call flow_stage,flow/scripts/scan_replace.tcl)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_3_scan.odb $(STAMPS)/pdn.md5
	$(call flow_stage,flow/scripts/pdn.tcl)

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
place: $(FLOW_DIR)/3_place.odb

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/2_floorplan.odb $(STAMPS)/place.md5
	$(call flow_stage,flow/scripts/place.tcl)

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
cts: $(FLOW_DIR)/4_cts.odb

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_place.odb $(STAMPS)/cts.md5
	$(call flow_stage,flow/scripts/cts.tcl)
	$(call flow_stage,flow/scripts/cts_shift.tcl)

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------
route: $(FLOW_DIR)/5_3_eco.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMPS)/route.md5
	$(call flow_stage,flow/scripts/route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMPS)/detail_route.md5
	$(call flow_stage,flow/scripts/detail_route.tcl)

# -----------------------------------------------------------------------------
# Repair on sign-off parasitics
# -----------------------------------------------------------------------------
# Sign-off extracts the routed database through a copy of its configuration
# that names this folder's files, and the stage repairs on its SPEF files.
# It runs twice, because the clock nets that it routes again move the clock
# arrivals (run C1: hold -0.096 ns at fast after one round, from -0.027).
# $(call repair_round,INPUT,OUTPUT,SETUP MARGIN,HOLD MARGIN)
define repair_round
$(FLOW_DIR)/$(2): $(FLOW_DIR)/$(1) $(STAMPS)/eco_repair.md5
	mkdir -p $(FLOW_DIR)/repair_$(basename $(2))
	sed -e 's|^synth = .*|synth = "$(FLOW_DIR)/1_synth.v"|' \
	    -e 's|^odb   = .*|odb   = "$(FLOW_DIR)/$(1)"|' \
	    -e 's|^gds   = .*|gds   = "$(FLOW_DIR)/6_final.gds"|' \
	    signoff/sas_beamformer.toml > $(FLOW_DIR)/repair_$(basename $(2))/input.toml
	grep -q '^odb   = "$(FLOW_DIR)/$(1)"' $(FLOW_DIR)/repair_$(basename $(2))/input.toml
	signoff run $(FLOW_DIR)/repair_$(basename $(2))/input.toml --only parasitics \
	    --out $(FLOW_DIR)/repair_$(basename $(2))/signoff
	$$(call flow_stage,flow/scripts/eco_repair.tcl) ECO_INPUT=$(1) ECO_OUTPUT=$(2) \
	    ECO_SETUP_MARGIN=$(3) ECO_HOLD_MARGIN=$(4) \
	    ECO_SPEF_DIR=$(CURDIR)/$(FLOW_DIR)/repair_$(basename $(2))/signoff/parasitics \
	    RUN_LOG_NAME_STEM=$(basename $(2))
endef

$(eval $(call repair_round,5_route.odb,5_2_eco.odb,0.05,0.03))
$(eval $(call repair_round,5_2_eco.odb,5_3_eco.odb,0.15,0.08))

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------
HANDOFF_DIR ?= build/handoff

final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(STAMPS)/final.md5
	$(call flow_stage,flow/scripts/finish.tcl) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR)

# KLayout streams the DEF from the ORFS results folder, where the layer
# file's relative LEF paths resolve; from elsewhere the vias are lost.
SRAM_GDS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
             RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_DIR)/6_final.def $(FLOW_RESULTS)/6_final.def
	rm -f $(FLOW_RESULTS)/6_1_merged.gds $(FLOW_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	cp $(FLOW_RESULTS)/6_final.gds $@

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/sas_beamformer.toml --early $<

CHECK_ODB ?= $(FLOW_DIR)/3_place.odb

check-floorplan: $(CHECK_ODB)
	$(call flow_stage,scripts/check_floorplan.tcl) CHECK_ODB=$(abspath $(CHECK_ODB))

check-clock: $(FLOW_DIR)/6_final.odb $(HANDOFF_VIEWS)
	$(call flow_stage,scripts/clock_report.tcl) CHECK_ODB=$(abspath $(FLOW_DIR)/6_final.odb) \
	    CHECK_SPEF_DIR=$(abspath $(HANDOFF_DIR))

# The sign-off targets of both revisions are in signoff.mk.
PROJECT_CHECKS += check-floorplan check-clock
