# =============================================================================
# handoff.mk : hand-off views of the base and clamp revisions
# =============================================================================

ECO_FLOW_DIR    ?= build/eco/flow
ECO_HANDOFF_DIR ?= build/eco/handoff

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

.PHONY: handoff handoff-base handoff-eco handoff-check-sdc handoff-check-sdc-base handoff-check-sdc-eco \
        handoff-check-views-base handoff-check-views-eco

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
    TYP_LIB_FILES="$(call orfs_value,TYP_LIB_FILES,$(1))" \
    FAST_LIB_FILES="$(call orfs_value,FAST_LIB_FILES,$(1))"

# $(call handoff_sdc_check,FLOW DIR,HANDOFF DIR,MODE,SDC FILE)
handoff_sdc_check = $(call sta_libraries,$(1)) HANDOFF_DIR=$(2) HANDOFF_MODE=$(3) CHECK_SDC=$(4) \
    CHECK_REFERENCE=$(1)/reports/handoff_$(3)_ports.rpt \
    sta -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_sdc_check.tcl

# $(call handoff_port_slack,FLOW DIR,HANDOFF DIR,CORNER,VIEW,EARLY VIEW,REPORT)
# times the delivered netlist, or the views when VIEW is given, under the
# delivered func SDC at one corner.
handoff_port_slack = $(call sta_libraries,$(1)) HANDOFF_DIR=$(2) HANDOFF_CORNER=$(3) \
    PORT_SLACK_VIEW=$(4) PORT_SLACK_EARLY_VIEW=$(5) PORT_SLACK_REPORT=$(6) \
    PORT_SLACK_TOP=$(1)/reports/handoff_views_top.v \
    sta -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/handoff_port_slack.tcl

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
# Views are rewritten when a script that writes them or the constraints
# change, as the flow stages are. Both revisions share the stamp.
HANDOFF_SOURCES = flow/config.mk flow/scripts/load.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
                  $(addprefix flow/scripts/handoff_,abstract.tcl spef.tcl sdc.tcl)
HANDOFF_LIBERTY_SOURCES = $(addprefix flow/scripts/handoff_,liberty.tcl port_slack.tcl liberty_shift.tcl)

$(call content_stamp,handoff_views,$(HANDOFF_SOURCES))
$(call content_stamp,handoff_liberty,$(HANDOFF_LIBERTY_SOURCES))

HANDOFF_STAMP         = $(STAMPS)/handoff_views.md5
HANDOFF_LIBERTY_STAMP = $(STAMPS)/handoff_liberty.md5

# -----------------------------------------------------------------------------
# Views of one revision
# -----------------------------------------------------------------------------
handoff_views = $(addprefix $(1)/sas_beamformer,.gds .lef .v _pins.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef _$(corner).lib _$(corner)_early.lib) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(1)/reports/handoff_$(mode)_check.log)

# $(call check_view,HANDOFF DIR,CORNER) and check_early_view name the files
# that the view check reads, the delivered ones unless CHECK_VIEWS is set.
check_view       = $(subst CORNER,$(2),$(or $(CHECK_VIEWS),$(1)/sas_beamformer_CORNER.lib))
check_early_view = $(subst CORNER,$(2),$(if $(CHECK_VIEWS),$(CHECK_EARLY_VIEWS),$(1)/sas_beamformer_CORNER_early.lib))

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

$(2)/reports/handoff_%_check.log: $(3)/sas_beamformer_%.sdc $(3)/sas_beamformer.v \
        $(3)/sas_beamformer_slow.spef $(3)/sas_beamformer_fast.spef flow/scripts/handoff_sdc_check.tcl
	$$(call handoff_sdc_check,$(2),$(3),$$*,$(3)/sas_beamformer_$$*.sdc) > $$@.new 2>&1 \
	    || { cat $$@.new; exit 1; }
	mv $$@.new $$@
	tail -n 2 $$@

# Each mode's SDC check as a target of its own, for the sign-off run. A log
# is written only when its check passes.
handoff-check-sdc-$(1): $(call handoff_checks,$(2))

# The views of every corner against flat timing of the delivered netlist and
# SPEF, setup and hold. CHECK_VIEWS, and CHECK_EARLY_VIEWS for min analysis,
# check other files instead, with CORNER in the name for the corner, for
# example the models as written.
handoff-check-views-$(1): $(foreach corner,$(HANDOFF_CORNERS),$(3)/sas_beamformer_$(corner).lib \
        $(3)/sas_beamformer_$(corner)_early.lib $(2)/reports/handoff_flat_$(corner).rpt)
	$(foreach corner,$(HANDOFF_CORNERS),$$(call handoff_port_slack,$(2),$(3),$(corner),$$(call check_view,$(3),$(corner)),$$(call check_early_view,$(3),$(corner)),$(2)/reports/handoff_views_$(corner).rpt) \
	    > $(2)/reports/handoff_views_$(corner).log 2>&1 || { tail -n 20 $(2)/reports/handoff_views_$(corner).log; exit 1; };)
	tclsh flow/scripts/handoff_model_check.tcl $(foreach corner,$(HANDOFF_CORNERS),$(corner) \
	    $(2)/reports/handoff_flat_$(corner).rpt $(2)/reports/handoff_views_$(corner).rpt) \
	    > $(2)/reports/handoff_views_check.log \
	    || { grep FAIL $(2)/reports/handoff_views_check.log | head -n 20; \
	         sed -n '/^corner side/,$$$$p' $(2)/reports/handoff_views_check.log; exit 1; }
	sed -n '/^corner side/,$$$$p' $(2)/reports/handoff_views_check.log
endef

# -----------------------------------------------------------------------------
# Timing views of one corner
# -----------------------------------------------------------------------------
# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level. The written model
# is timed as a view under the delivered SDC, and each port edge of it is
# then moved by its difference from the flat block's slack at that corner.
# $(call handoff_liberty,FLOW DIR,HANDOFF DIR,CORNER)
define handoff_liberty
$(2)/sas_beamformer_$(3).lib $(2)/sas_beamformer_$(3)_early.lib &: $(1)/6_final.odb \
        $(2)/sas_beamformer_func.sdc $(2)/sas_beamformer_$(3).spef $(1)/reports/handoff_flat_$(3).rpt \
        $(HANDOFF_STAMP) $(HANDOFF_LIBERTY_STAMP)
	$$(call handoff_session,handoff_liberty.tcl,$(1),$(2),handoff_liberty_$(3)) HANDOFF_CORNER=$(3)
	$$(call handoff_port_slack,$(1),$(2),$(3),$(1)/reports/handoff_model_$(3).lib,,$(1)/reports/handoff_model_$(3).rpt) \
	    > $(1)/reports/handoff_model_$(3).log 2>&1 \
	    || { tail -n 20 $(1)/reports/handoff_model_$(3).log; exit 1; }
	tclsh flow/scripts/handoff_liberty_shift.tcl $(1)/reports/handoff_model_$(3).lib \
	    $(1)/reports/handoff_flat_$(3).rpt $(1)/reports/handoff_model_$(3).rpt $(2)/sas_beamformer_func.sdc \
	    late $(2)/sas_beamformer_$(3).lib
	tclsh flow/scripts/handoff_liberty_shift.tcl $(1)/reports/handoff_model_$(3).lib \
	    $(1)/reports/handoff_flat_$(3).rpt $(1)/reports/handoff_model_$(3).rpt $(2)/sas_beamformer_func.sdc \
	    early $(2)/sas_beamformer_$(3)_early.lib

$(1)/reports/handoff_flat_$(3).rpt: $(2)/sas_beamformer.v $(2)/sas_beamformer_$(3).spef \
        $(2)/sas_beamformer_func.sdc $(HANDOFF_LIBERTY_STAMP)
	mkdir -p $$(@D)
	$$(call handoff_port_slack,$(1),$(2),$(3),,,$$@.new) > $(1)/reports/handoff_flat_$(3).log 2>&1 \
	    || { tail -n 20 $(1)/reports/handoff_flat_$(3).log; exit 1; }
	mv $$@.new $$@
endef

$(eval $(call handoff_revision,base,$(FLOW_DIR),$(HANDOFF_DIR)))
$(eval $(call handoff_revision,eco,$(ECO_FLOW_DIR),$(ECO_HANDOFF_DIR)))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(FLOW_DIR),$(HANDOFF_DIR),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_liberty,$(ECO_FLOW_DIR),$(ECO_HANDOFF_DIR),$(corner))))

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
