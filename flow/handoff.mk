# =============================================================================
# handoff.mk : hand-off views of the block
# =============================================================================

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

