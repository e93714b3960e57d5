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

.PHONY: synth floorplan place early check-floorplan check-clock cts route final gds handoff signoff FORCE

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage depends on the md5 sums of its sources rather than on the files, so
# that a fresh checkout with new dates does not rebuild a kept build/. The
# stamp is rewritten only when a sum changes.
STAMPS = $(FLOW_DIR)/stamps

define content_stamp
$(STAMPS)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

STAGE_COMMON = flow/config.mk flow/scripts/load.tcl flow/constraints/func.sdc

$(eval $(call content_stamp,synth,$(FLOW_RTL) design.json flow/config.mk flow/constraints/func.sdc))
$(eval $(call content_stamp,floorplan,$(STAGE_COMMON) flow/scripts/floorplan.tcl))
$(eval $(call content_stamp,pins,$(STAGE_COMMON) flow/scripts/pins.tcl))
$(eval $(call content_stamp,scan,$(STAGE_COMMON) flow/scripts/scan_replace.tcl))
$(eval $(call content_stamp,pdn,$(STAGE_COMMON) flow/scripts/pdn.tcl))
$(eval $(call content_stamp,place,$(STAGE_COMMON) flow/scripts/place.tcl flow/scripts/scan_stitch.tcl flow/scripts/reports.tcl))
$(eval $(call content_stamp,cts,$(STAGE_COMMON) flow/constraints/shift.sdc flow/scripts/cts.tcl flow/scripts/cts_trunk.tcl flow/scripts/cts_shift.tcl))
$(eval $(call content_stamp,route,$(STAGE_COMMON) flow/scripts/route.tcl))
$(eval $(call content_stamp,detail_route,$(STAGE_COMMON) flow/scripts/detail_route.tcl))
$(eval $(call content_stamp,final,$(STAGE_COMMON) flow/scripts/finish.tcl))
$(eval $(call content_stamp,handoff,$(STAGE_COMMON) flow/constraints/shift.sdc flow/scripts/handoff_liberty.tcl))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.md5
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
route: $(FLOW_DIR)/5_route.odb

$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/4_cts.odb $(STAMPS)/route.md5
	$(call flow_stage,flow/scripts/route.tcl)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/5_1_grt.odb $(STAMPS)/detail_route.md5
	$(call flow_stage,flow/scripts/detail_route.tcl)

# -----------------------------------------------------------------------------
# Final database and GDS
# -----------------------------------------------------------------------------
HANDOFF_DIR ?= build/handoff

final: $(FLOW_DIR)/6_final.odb

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_route.odb $(STAMPS)/final.md5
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
# Hand-off views
# -----------------------------------------------------------------------------
# Netlist, LEF and SPEF come from the final stage. The SDC files lose their
# set_driving_cell, and each Liberty model is written in a session of its own.
HANDOFF_CORNERS = slow typ fast
HANDOFF_VIEWS   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sas_beamformer_$(corner).lib)

handoff: $(HANDOFF_VIEWS) $(FLOW_DIR)/6_final.gds

$(HANDOFF_DIR)/sas_beamformer_%.sdc: $(STAMPS)/handoff.md5
	mkdir -p $(@D)
	sed '/^set_driving_cell/d' flow/constraints/$*.sdc > $@

$(HANDOFF_DIR)/sas_beamformer_%.lib: $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/sas_beamformer_func.sdc \
                                     $(HANDOFF_DIR)/sas_beamformer_shift.sdc
	$(call flow_stage,flow/scripts/handoff_liberty.tcl) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	    HANDOFF_CORNER=$* RUN_LOG_NAME_STEM=handoff_$*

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

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# The project's own checks, each a make target that fails on a miss. Every
# check runs even after one has failed, and the target fails at the end if
# any of them did. An OPEN verdict with only pending rows exits 0. The
# signoff call has a line of its own, so that make -n only prints it.
PROJECT_CHECKS += check-floorplan check-clock

SIGNOFF_FAILED = $(FLOW_DIR)/signoff_failed.txt

# The checks judge the database that signoff judged: a source edited during
# the run must not rebuild it under them.
SIGNOFF_HOLD = -o $(FLOW_DIR)/6_final.odb $(addprefix -o ,$(HANDOFF_VIEWS))

signoff: $(FLOW_DIR)/6_final.gds $(HANDOFF_VIEWS)
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/sas_beamformer.toml || echo signoff >> $(SIGNOFF_FAILED)
	@for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_HOLD) $$check CHECK_ODB=$(FLOW_DIR)/6_final.odb || echo $$check >> $(SIGNOFF_FAILED); \
	done
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi
	@echo "make signoff: every check passed"
