# =============================================================================
# handoff.mk : hand-off views of the base and clamp revisions
# =============================================================================

ECO_FLOW_DIR    ?= build/eco/flow
ECO_HANDOFF_DIR ?= build/eco/handoff

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

.PHONY: handoff handoff-base handoff-eco handoff-check-sdc handoff-check-views-base handoff-check-views-eco

handoff: handoff-base handoff-eco

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
# $(call handoff_session,SCRIPT,FLOW DIR,HANDOFF DIR,LOG NAME) runs one
# openroad session with the ORFS environment, logged in the revision's own
# flow folder.
handoff_session = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS) WORK_HOME=$(CURDIR)/$(2)/orfs \
    run RUN_SCRIPT=$(CURDIR)/flow/scripts/$(1) RUN_LOG_NAME_STEM=$(4) \
    FLOW_DIR=$(CURDIR)/$(2) HANDOFF_DIR=$(CURDIR)/$(3)

# The SDC check is a plain sta session. It takes the flow's Liberty lists
# from ORFS, so that it reads exactly the views that the flow timed with.
orfs_value = $$($(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(2)/orfs print-$(1) | sed 's/^[^:]*: //')

sta_libraries = SLOW_LIB_FILES="$(call orfs_value,SLOW_LIB_FILES,$(1))" \
    FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES,$(1))"

# $(call handoff_sdc_check,FLOW DIR,HANDOFF DIR,MODE,SDC FILE)
handoff_sdc_check = $(call sta_libraries,$(1)) HANDOFF_DIR=$(2) HANDOFF_MODE=$(3) CHECK_SDC=$(4) \
    CHECK_REFERENCE=$(1)/reports/handoff_$(3)_ports.rpt \
    sta -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_sdc_check.tcl

# $(call handoff_model_check,FLOW DIR,HANDOFF DIR)
handoff_model_check = $(call sta_libraries,$(1)) HANDOFF_DIR=$(2) CHECK_TOP=$(1)/reports/handoff_views_top.v \
    CHECK_REFERENCE=$(1)/reports/handoff_func_ports.rpt \
    sta -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_model_check.tcl

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Views are rewritten when a script that writes them or the constraints
# change, as the flow stages are. Both revisions share the stamp.
HANDOFF_SOURCES = flow/config.mk flow/scripts/load.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
                  $(addprefix flow/scripts/handoff_,abstract.tcl spef.tcl sdc.tcl liberty.tcl)

$(call content_stamp,handoff_views,$(HANDOFF_SOURCES))

HANDOFF_STAMP = $(STAMPS)/handoff_views.md5

# -----------------------------------------------------------------------------
# Views of one revision
# -----------------------------------------------------------------------------
handoff_views = $(addprefix $(1)/sas_beamformer,.gds .lef .v _pins.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(1)/reports/handoff_$(mode)_check.log)

# $(call handoff_revision,NAME,FLOW DIR,HANDOFF DIR)
define handoff_revision
handoff-$(1): $(call handoff_views,$(3)) $(call handoff_checks,$(2))

$(3)/sas_beamformer.gds: $(2)/6_final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/sas_beamformer.v: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.v $$@

$(3)/sas_beamformer.lef $(3)/sas_beamformer_pins.txt &: $(2)/6_final.odb $(HANDOFF_STAMP)
	$$(call handoff_session,handoff_abstract.tcl,$(2),$(3),handoff_abstract)

$(3)/sas_beamformer_typ.spef $(3)/sas_beamformer_slow.spef $(3)/sas_beamformer_fast.spef &: \
        $(2)/6_final.odb $(HANDOFF_STAMP)
	$$(call handoff_session,handoff_spef.tcl,$(2),$(3),handoff_spef)

# Each SDC session also writes the port slack of the flow constraints to the
# flow folder's reports, for the check below.
$(3)/sas_beamformer_%.sdc: $(2)/6_final.odb $(3)/sas_beamformer_slow.spef $(3)/sas_beamformer_fast.spef \
        $(HANDOFF_STAMP)
	$$(call handoff_session,handoff_sdc.tcl,$(2),$(3),handoff_sdc_$$*) HANDOFF_MODE=$$*

# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level.
$(3)/sas_beamformer_%.lib: $(2)/6_final.odb $(3)/sas_beamformer_func.sdc $(3)/sas_beamformer_%.spef \
        $(HANDOFF_STAMP)
	$$(call handoff_session,handoff_liberty.tcl,$(2),$(3),handoff_liberty_$$*) HANDOFF_CORNER=$$*

$(2)/reports/handoff_%_check.log: $(3)/sas_beamformer_%.sdc $(3)/sas_beamformer.v \
        $(3)/sas_beamformer_slow.spef $(3)/sas_beamformer_fast.spef flow/scripts/handoff_sdc_check.tcl
	$$(call handoff_sdc_check,$(2),$(3),$$*,$(3)/sas_beamformer_$$*.sdc) > $$@.new 2>&1 \
	    || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	tail -n 2 $$@

# The timing views against the flat port slack. Not part of handoff-$(1): the
# views leave out the derates and the early clock-to-output, and fail it.
handoff-check-views-$(1): $(3)/sas_beamformer_slow.lib $(3)/sas_beamformer_fast.lib \
        $(3)/sas_beamformer_func.sdc $(3)/sas_beamformer.v
	$$(call handoff_model_check,$(2),$(3)) > $(2)/reports/handoff_views_check.log 2>&1 \
	    || { grep -v '^Warning' $(2)/reports/handoff_views_check.log | tail -n 20; exit 1; }
	tail -n 2 $(2)/reports/handoff_views_check.log
endef

$(eval $(call handoff_revision,base,$(FLOW_DIR),$(HANDOFF_DIR)))
$(eval $(call handoff_revision,eco,$(ECO_FLOW_DIR),$(ECO_HANDOFF_DIR)))

HANDOFF_VIEWS = $(call handoff_views,$(HANDOFF_DIR))

# flow.mk is read first, where HANDOFF_VIEWS was still empty.
check-clock: $(HANDOFF_VIEWS)

# -----------------------------------------------------------------------------
# SDC check on another file
# -----------------------------------------------------------------------------
# make handoff-check-sdc CHECK_SDC=FILE HANDOFF_MODE=func checks a file
# against the base revision's flow slack, for example an edited copy.
HANDOFF_MODE ?= func

handoff-check-sdc: $(HANDOFF_DIR)/sas_beamformer.v $(HANDOFF_DIR)/sas_beamformer_$(HANDOFF_MODE).sdc
	$(call handoff_sdc_check,$(FLOW_DIR),$(HANDOFF_DIR),$(HANDOFF_MODE),$(CHECK_SDC))
