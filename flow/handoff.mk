# =============================================================================
# handoff.mk : hand-off views of the base and clamp revisions
# =============================================================================

ECO_FLOW_DIR    ?= build/eco/flow
ECO_HANDOFF_DIR ?= build/eco/handoff

HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES   = func shift

# The view check puts the delivered driver on every input and clock pin,
# then the weak one on every data input, and then on the clock pins too.
HANDOFF_DRIVER      = sg13g2_buf_4
HANDOFF_WEAK_DRIVER = sg13g2_buf_1

# Data input and clock pin transitions of the views' tables, in ns. The
# SDC's data and clock path transition limits are added as the last.
HANDOFF_TRANSITIONS       = 0.005 0.01 0.02 0.04 0.07 0.11 0.16 0.23 0.32 0.45 0.62 0.85
HANDOFF_CLOCK_TRANSITIONS = 0.01 0.02 0.04 0.07 0.11 0.16 0.22

.PHONY: handoff handoff-base handoff-eco handoff-check-sdc handoff-check-sdc-base handoff-check-sdc-eco \
        report-reset-clear-arc-base report-reset-clear-arc-eco \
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

# $(call handoff_port_slack,FLOW DIR,HANDOFF DIR,MODE,CORNER,VIEWS,REPORTS)
# times the delivered netlist, or the views when VIEWS names them (late, then
# early), under the delivered SDC of one mode at one corner. Each report's
# name tells what it holds (handoff_port_slack.tcl).
handoff_port_slack = $(call sta_libraries,$(1)) HANDOFF_DIR=$(2) HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4) \
    PORT_SLACK_VIEWS="$(strip $(5))" PORT_SLACK_REPORTS="$(strip $(6))" \
    PORT_SLACK_TOP=$(1)/reports/handoff_views_top.v PORT_SLACK_DRIVER=$(HANDOFF_DRIVER) \
    PORT_SLACK_WEAK_DRIVER=$(HANDOFF_WEAK_DRIVER) PORT_SLACK_TRANSITIONS="$(HANDOFF_TRANSITIONS)" \
    PORT_SLACK_CLOCK_TRANSITIONS="$(HANDOFF_CLOCK_TRANSITIONS)" \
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
# $(call view_name,MODE,CORNER) is the late timing view's name without its
# extension: sas_beamformer_slow for func, sas_beamformer_shift_slow for
# shift. The early view adds _early.
view_name = sas_beamformer$(subst _func,,_$(1))_$(2)

handoff_views = $(addprefix $(1)/sas_beamformer,.gds .lef .v _pins.txt \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc)) \
                $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                  $(1)/$(call view_name,$(mode),$(corner)).lib $(1)/$(call view_name,$(mode),$(corner))_early.lib))

handoff_checks = $(foreach mode,$(HANDOFF_MODES),$(1)/reports/handoff_$(mode)_check.log)

# $(call check_views,HANDOFF DIR,MODE,CORNER) names the late and early view
# that the view check reads, the delivered ones unless CHECK_VIEWS (late)
# and CHECK_EARLY_VIEWS are set, with MODE and CORNER in the names for the
# mode and corner.
check_views = $(if $(CHECK_VIEWS),$(subst MODE,$(2),$(subst CORNER,$(3),$(CHECK_VIEWS) $(CHECK_EARLY_VIEWS))),\
                $(1)/$(call view_name,$(2),$(3)).lib $(1)/$(call view_name,$(2),$(3))_early.lib)

# Report files of one mode and corner in the flow folder: flat timing, the
# views as checked, the model as written and the model with swept tables.
flat_reports  = $(addprefix $(1)/reports/handoff_flat_$(2)_$(3),.rpt _weak_data.rpt _weak.rpt _sweep.rpt)
views_reports = $(addprefix $(1)/reports/handoff_views_$(2)_$(3),.rpt _weak_data.rpt _weak.rpt)
model_stem    = $(1)/reports/handoff_model_$(2)_$(3)
swept_stem    = $(1)/reports/handoff_swept_$(2)_$(3)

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

# The views of every mode and corner against flat timing of the delivered
# netlist and SPEF, setup and hold, with the delivered driver, with the weak
# one on the data inputs (driver name:data) and with the weak one on every
# input. CHECK_VIEWS, and CHECK_EARLY_VIEWS for min analysis, check other
# files instead, for example the models as written.
handoff-check-views-$(1): $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
        $(3)/$(call view_name,$(mode),$(corner)).lib $(3)/$(call view_name,$(mode),$(corner))_early.lib \
        $(call flat_reports,$(2),$(mode),$(corner))))
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $$(call handoff_port_slack,$(2),$(3),$(mode),$(corner),$$(call check_views,$(3),$(mode),$(corner)),$(call views_reports,$(2),$(mode),$(corner))) \
	    > $(2)/reports/handoff_views_$(mode)_$(corner).log 2>&1 \
	    || { tail -n 20 $(2)/reports/handoff_views_$(mode)_$(corner).log; exit 1; };))
	tclsh flow/scripts/handoff_model_check.tcl $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(mode) $(corner) $(HANDOFF_DRIVER) $(2)/reports/handoff_flat_$(mode)_$(corner).rpt \
	        $(2)/reports/handoff_views_$(mode)_$(corner).rpt \
	    $(mode) $(corner) $(HANDOFF_WEAK_DRIVER):data $(2)/reports/handoff_flat_$(mode)_$(corner)_weak_data.rpt \
	        $(2)/reports/handoff_views_$(mode)_$(corner)_weak_data.rpt \
	    $(mode) $(corner) $(HANDOFF_WEAK_DRIVER) $(2)/reports/handoff_flat_$(mode)_$(corner)_weak.rpt \
	        $(2)/reports/handoff_views_$(mode)_$(corner)_weak.rpt)) \
	    > $(2)/reports/handoff_views_check.log \
	    || { grep FAIL $(2)/reports/handoff_views_check.log | head -n 20; \
	         sed -n '/^mode .* side /,$$$$p' $(2)/reports/handoff_views_check.log; exit 1; }
	sed -n '/^mode .* side /,$$$$p' $(2)/reports/handoff_views_check.log

# The delay from rst_core_n to sample_ready through the clear of the core
# reset's synchronizer in the sample domain, which sign-off does not time,
# in every mode and corner of the delivered netlist (reset_clear_arc.tcl).
# A report, not a check: it is run by hand and fails only when the path or
# a file is missing.
report-reset-clear-arc-$(1): $(3)/sas_beamformer.v $(3)/sas_beamformer_func.sdc $(3)/sas_beamformer_shift.sdc \
        $(foreach corner,$(HANDOFF_CORNERS),$(3)/sas_beamformer_$(corner).spef)
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $$(call sta_libraries,$(2)) HANDOFF_DIR=$(3) HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
	    sta -no_splash -exit -threads $(FLOW_THREADS) flow/scripts/reset_clear_arc.tcl \
	    > $(2)/reports/reset_clear_arc_$(mode)_$(corner).txt 2>&1 \
	    || { tail -n 5 $(2)/reports/reset_clear_arc_$(mode)_$(corner).txt; exit 1; };))
	grep -h '^reset_clear_arc:' $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	    $(2)/reports/reset_clear_arc_$(mode)_$(corner).txt))
endef

# -----------------------------------------------------------------------------
# Timing views of one mode and corner
# -----------------------------------------------------------------------------
# One corner per session: with several loaded, the fast model takes the slow
# clock-to-output and hides hold misses at the chip level. The written model
# is timed as a view under the delivered SDC of its mode, and each port arc
# of it is then moved onto the flat block's slack at that corner. From flat
# timing over the sweep, an input's check arc becomes a table over its own
# and the clock pin's transition, and a clock-to-output arc one over the
# clock pin's transition and the load. The ports as ideal ramps leave out
# the resistance of their wires inside the block, which a view's single pin
# capacitance cannot hold, so a second pass moves each table onto flat
# timing with the delivered driver.
# $(call handoff_liberty,FLOW DIR,HANDOFF DIR,MODE,CORNER)
define handoff_liberty
$(2)/$(call view_name,$(3),$(4)).lib $(2)/$(call view_name,$(3),$(4))_early.lib &: $(1)/6_final.odb \
        $(2)/sas_beamformer_$(3).sdc $(2)/sas_beamformer_$(4).spef $(call flat_reports,$(1),$(3),$(4)) \
        $(HANDOFF_STAMP) $(HANDOFF_LIBERTY_STAMP)
	$$(call handoff_session,handoff_liberty.tcl,$(1),$(2),handoff_liberty_$(3)_$(4)) \
	    HANDOFF_MODE=$(3) HANDOFF_CORNER=$(4)
	$$(call handoff_port_slack,$(1),$(2),$(3),$(4),$(call model_stem,$(1),$(3),$(4)).lib,$(addprefix $(call model_stem,$(1),$(3),$(4)),.rpt _sweep.rpt)) \
	    > $(call model_stem,$(1),$(3),$(4)).log 2>&1 || { tail -n 20 $(call model_stem,$(1),$(3),$(4)).log; exit 1; }
	$(foreach side,late early,tclsh flow/scripts/handoff_liberty_shift.tcl $(call model_stem,$(1),$(3),$(4)).lib \
	    $(1)/reports/handoff_flat_$(3)_$(4).rpt $(call model_stem,$(1),$(3),$(4)).rpt \
	    $(1)/reports/handoff_flat_$(3)_$(4)_sweep.rpt $(call model_stem,$(1),$(3),$(4))_sweep.rpt \
	    $(2)/sas_beamformer_$(3).sdc $(side) $(call swept_stem,$(1),$(3),$(4))_$(side).lib &&) true
	$$(call handoff_port_slack,$(1),$(2),$(3),$(4),$(addprefix $(call swept_stem,$(1),$(3),$(4)),_late.lib _early.lib),$(call swept_stem,$(1),$(3),$(4)).rpt) \
	    > $(call swept_stem,$(1),$(3),$(4)).log 2>&1 || { tail -n 20 $(call swept_stem,$(1),$(3),$(4)).log; exit 1; }
	$(foreach side,late early,tclsh flow/scripts/handoff_liberty_shift.tcl $(call swept_stem,$(1),$(3),$(4))_$(side).lib \
	    $(1)/reports/handoff_flat_$(3)_$(4).rpt $(call swept_stem,$(1),$(3),$(4)).rpt "" "" $(2)/sas_beamformer_$(3).sdc \
	    $(side) $(2)/$(call view_name,$(3),$(4))$(subst _late,,_$(side)).lib &&) true

# The reports are written under new names and moved together, so that a
# failed session leaves none of them newer than its inputs.
$(call flat_reports,$(1),$(3),$(4)) &: $(2)/sas_beamformer.v $(2)/sas_beamformer_$(4).spef \
        $(2)/sas_beamformer_$(3).sdc $(HANDOFF_LIBERTY_STAMP)
	mkdir -p $(1)/reports
	$$(call handoff_port_slack,$(1),$(2),$(3),$(4),,$(addsuffix .new,$(call flat_reports,$(1),$(3),$(4)))) \
	    > $(1)/reports/handoff_flat_$(3)_$(4).log 2>&1 || { tail -n 20 $(1)/reports/handoff_flat_$(3)_$(4).log; exit 1; }
	$(foreach report,$(call flat_reports,$(1),$(3),$(4)),mv $(report).new $(report) &&) true
endef

$(eval $(call handoff_revision,base,$(FLOW_DIR),$(HANDOFF_DIR)))
$(eval $(call handoff_revision,eco,$(ECO_FLOW_DIR),$(ECO_HANDOFF_DIR)))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_liberty,$(FLOW_DIR),$(HANDOFF_DIR),$(mode),$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_liberty,$(ECO_FLOW_DIR),$(ECO_HANDOFF_DIR),$(mode),$(corner)))))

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
