# =============================================================================
# eco.mk : clamp revision, an ECO on the routed base database
# =============================================================================

ECO_DIR      ?= build/eco
ECO_PATCHES  ?= eco/clamp.patch
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_STAMPS    = $(ECO_DIR)/stamps
ECO_THREADS   = 4

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk NUM_CORES=$(ECO_THREADS) \
           WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs

ECO_RESULTS = $(ECO_DIR)/orfs/results/ihp-sg13g2/sas_beamformer/base

.PHONY: eco-src eco-synth eco check-eco-base probe-eco-base

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# As in flow.mk, but a stamp holds what a shell command prints: the patched
# copy follows the committed tree, not the files of the work tree.
define eco_stamp
$(if $(shell mkdir -p $(ECO_STAMPS) && { $(2); } > $(ECO_STAMPS)/$(1).md5.new \
         && { cmp -s $(ECO_STAMPS)/$(1).md5.new $(ECO_STAMPS)/$(1).md5 && rm $(ECO_STAMPS)/$(1).md5.new \
              || mv $(ECO_STAMPS)/$(1).md5.new $(ECO_STAMPS)/$(1).md5; } && echo done),,\
     $(error content stamp $(1): a source file is missing))
endef

ECO_SCRIPTS = $(wildcard eco/*.tcl eco/*.py) flow/scripts/load.tcl flow/constraints/func.sdc

# Without the patch only the ECO targets fail, not the makefile.
$(if $(wildcard $(ECO_PATCHES)),$(call eco_stamp,src,{ git rev-parse 'HEAD^{tree}' 2>/dev/null || echo no repository; } && md5sum $(ECO_PATCHES)))
$(call eco_stamp,eco,md5sum $(ECO_SCRIPTS))

# -----------------------------------------------------------------------------
# Patched copy of the committed tree
# -----------------------------------------------------------------------------
eco-src: $(ECO_SRC)/design.json $(ECO_DIR)/design.json

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.md5 $(ECO_PATCHES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	if git rev-parse --git-dir >/dev/null 2>&1; then git archive HEAD | tar -x -C $(ECO_SRC); \
	else tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC); fi
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -E --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && $(PYTHON) model/make_cases.py --lanes $(LANES) >/dev/null
	touch $@

# signoff reads every path of design.json from the project root, so its
# configuration names a copy whose paths lead into the patched tree.
$(ECO_DIR)/design.json: $(ECO_SRC)/design.json
	python3 eco/design_json.py $< $@ $(ECO_SRC)

# -----------------------------------------------------------------------------
# Synthesis of the patched RTL
# -----------------------------------------------------------------------------
# The copy's own config.mk finds its RTL next to itself, so the base's
# synthesis settings apply unchanged.
eco-synth: $(ECO_DIR)/1_synth.v

# A new copy synthesizes again only when its RTL or settings differ, so a
# committed document alone does not start the ECO over.
$(ECO_DIR)/synth.md5: $(ECO_SRC)/design.json
	md5sum $(ECO_SRC)/design.json $(ECO_SRC)/flow/config.mk $(ECO_SRC)/flow/constraints/func.sdc \
	    $(ECO_SRC)/rtl/* > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.md5
	rm -f $(ECO_RESULTS)/1_*
	$(ECO_ORFS) synth
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------
# Both netlists are written as plain text by openroad, and the changed
# registers and the logic to copy are found by comparing them.
ECO_BASE_DIR ?= $(FLOW_DIR)
ECO_BASE_ODB  = $(ECO_BASE_DIR)/6_final.odb
ECO_LIBERTY   = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(ECO_DIR)/base.dump: $(ECO_BASE_ODB) $(ECO_STAMPS)/eco.md5 | $(ECO_SRC)/design.json
	ECO_DUMP=$(CURDIR)/$@ ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=eco_dump_base

$(ECO_DIR)/patched.dump: $(ECO_DIR)/1_synth.v $(ECO_STAMPS)/eco.md5
	ECO_DUMP=$(CURDIR)/$@ ECO_NETLIST=$(abspath $(ECO_DIR)/1_synth.v) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/dump_netlist.tcl RUN_LOG_NAME_STEM=eco_dump_patched

$(ECO_DIR)/patch.txt: $(ECO_DIR)/base.dump $(ECO_DIR)/patched.dump
	python3 eco/cone_patch.py $(ECO_DIR)/base.dump $(ECO_DIR)/patched.dump $(ECO_LIBERTY) \
	    $@ $(ECO_DIR)/patch.rpt --inserted 'scan_out*'

# -----------------------------------------------------------------------------
# ECO on the routed base database
# -----------------------------------------------------------------------------
eco: $(ECO_FLOW_DIR)/6_final.gds $(ECO_DIR)/design.json

$(ECO_FLOW_DIR)/6_final.odb: $(ECO_DIR)/patch.txt $(ECO_BASE_ODB)
	mkdir -p $(ECO_FLOW_DIR)
	ECO_EDITS=$(CURDIR)/$(ECO_DIR)/patch.txt ECO_BASE_ODB=$(abspath $(ECO_BASE_ODB)) \
	    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=eco FLOW_DIR=$(CURDIR)/$(ECO_FLOW_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_route.tcl RUN_LOG_NAME_STEM=eco_route FLOW_DIR=$(CURDIR)/$(ECO_FLOW_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_bridge.tcl RUN_LOG_NAME_STEM=eco_bridge FLOW_DIR=$(CURDIR)/$(ECO_FLOW_DIR)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/eco_report.tcl RUN_LOG_NAME_STEM=eco_report FLOW_DIR=$(CURDIR)/$(ECO_FLOW_DIR)

# Streamed from the ORFS results folder, as the gds rule of flow.mk does.
$(ECO_FLOW_DIR)/6_final.gds: $(ECO_FLOW_DIR)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_FLOW_DIR)/6_final.def $(ECO_RESULTS)/6_final.def
	rm -f $(ECO_RESULTS)/6_1_merged.gds $(ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(ECO_ORFS) do-gds ADDITIONAL_GDS="$(SRAM_GDS)"
	cp $(ECO_RESULTS)/6_final.gds $@

# -----------------------------------------------------------------------------
# Base wires and clock arrivals
# -----------------------------------------------------------------------------
# Sign-off's frozen check compares cells, not wires. This check compares the
# routed wires of every base net and the clk_core arrival of every base sink,
# extracted at slow and fast, with the base revision. Neither database is a
# prerequisite, so a check never starts a flow stage, and a missing file
# fails it.
#
# New flops join existing clock leaves, so the ECO's own list of those leaves
# names the only base clock nets that may change. They may gain wire but keep
# every base shape, and their sinks may move by the wider leaf limit.
ECO_BASE_HANDOFF_DIR ?= $(HANDOFF_DIR)
ECO_CHECK_DIR         = $(ECO_FLOW_DIR)/reports
ECO_CLOCK_LEAVES      = $(ECO_CHECK_DIR)/eco_clock_leaves.txt
ECO_TECH_LEF          = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
ECO_SIGNAL_LIMIT      = 500

eco_compare_session = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(ECO_THREADS) WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs \
    run RUN_SCRIPT=$(CURDIR)/scripts/clock_compare.tcl RUN_LOG_NAME_STEM=clock_compare_$(1) \
    FLOW_DIR=$(CURDIR)/$(ECO_FLOW_DIR) CHECK_ODB=$(abspath $(2)) CHECK_SPEF_DIR=$(abspath $(3)) \
    CLOCK_TABLE=$(abspath $(ECO_CHECK_DIR))/clock_$(1).txt

check-eco-base:
	mkdir -p $(ECO_CHECK_DIR)
	rm -f $(ECO_CHECK_DIR)/clock_base.txt $(ECO_CHECK_DIR)/clock_eco.txt
	status=0; \
	python3 scripts/wire_compare.py $(ECO_TECH_LEF) $(ECO_BASE_DIR)/6_final.def $(ECO_FLOW_DIR)/6_final.def \
	    --leaves $(ECO_CLOCK_LEAVES) --report $(ECO_CHECK_DIR)/eco_wires.rpt \
	    --signal-limit $(ECO_SIGNAL_LIMIT) || status=1; \
	$(call eco_compare_session,base,$(ECO_BASE_ODB),$(ECO_BASE_HANDOFF_DIR)) || status=1; \
	$(call eco_compare_session,eco,$(ECO_FLOW_DIR)/6_final.odb,$(ECO_HANDOFF_DIR)) \
	    CLOCK_BASE_TABLE=$(abspath $(ECO_CHECK_DIR))/clock_base.txt CLOCK_LEAVES=$(abspath $(ECO_CLOCK_LEAVES)) \
	    || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Probe of the base wire check
# -----------------------------------------------------------------------------
# Three copies of an ECO database go through check-eco-base. The unchanged
# copy must pass. Two must fail on the net they alter: one with a base clock
# net that is not a listed leaf rerouted (clknet_tree_275, one level above
# the leaves), and one with a base segment of a listed leaf moved aside.
# Each copy is read back from DEF and extracted as the hand-off is.
#
# The detour that replaces a segment is drawn on its own layer without
# regard to other nets' wires. The wire comparison is not affected, but the
# arrival figures of a bad copy only show that the arrival part reacts.
ECO_PROBE_DIR       ?= build/probe
ECO_PROBE_SOURCE    ?= $(ECO_FLOW_DIR)
ECO_PROBE_LEAVES    ?= $(ECO_CLOCK_LEAVES)
ECO_PROBE_CLOCK_NET ?= clknet_tree_275
ECO_PROBE_LEAF      ?= $(firstword $(shell grep -v '^\#' $(ECO_PROBE_LEAVES) 2>/dev/null))

eco_probe_session = QT_QPA_PLATFORM=offscreen $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(ECO_THREADS) WORK_HOME=$(CURDIR)/$(ECO_PROBE_DIR)/orfs \
    run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=$(1)_$(basename $(notdir $(2))) \
    FLOW_DIR=$(CURDIR)/$(ECO_PROBE_DIR)/$(1)/flow HANDOFF_DIR=$(CURDIR)/$(ECO_PROBE_DIR)/$(1)/handoff

# $(call eco_probe_case,NAME,NET,DETOUR IN UM) leaves the check's exit
# status in the case's folder.
define eco_probe_case
	rm -rf $(ECO_PROBE_DIR)/$(1)
	mkdir -p $(ECO_PROBE_DIR)/$(1)/flow/reports
	cp $(ECO_PROBE_LEAVES) $(ECO_PROBE_DIR)/$(1)/flow/reports/eco_clock_leaves.txt
	$(if $(2),python3 scripts/eco_probe.py $(ECO_BASE_DIR)/6_final.def $(ECO_PROBE_SOURCE)/6_final.def \
	    $(ECO_PROBE_DIR)/$(1)/flow/6_final.def --net $(2) --detour $(3),\
	    cp $(ECO_PROBE_SOURCE)/6_final.def $(ECO_PROBE_DIR)/$(1)/flow/6_final.def)
	$(call eco_probe_session,$(1),scripts/eco_probe.tcl) > $(ECO_PROBE_DIR)/$(1)/database.log 2>&1
	$(call eco_probe_session,$(1),flow/scripts/handoff_spef.tcl) > $(ECO_PROBE_DIR)/$(1)/extract.log 2>&1
	$(MAKE) --no-print-directory check-eco-base ECO_DIR=$(ECO_PROBE_DIR)/$(1) ECO_FLOW_DIR=$(ECO_PROBE_DIR)/$(1)/flow \
	    ECO_HANDOFF_DIR=$(ECO_PROBE_DIR)/$(1)/handoff ECO_CLOCK_LEAVES=$(ECO_PROBE_DIR)/$(1)/flow/reports/eco_clock_leaves.txt \
	    > $(ECO_PROBE_DIR)/$(1)/check.log 2>&1; \
	    echo $$? > $(ECO_PROBE_DIR)/$(1)/status
endef

# A bad copy counts as caught only when a FAIL line names its net.
probe-eco-base:
	@if grep -qx '$(ECO_PROBE_CLOCK_NET)' $(ECO_PROBE_LEAVES) || ! grep -qx '$(ECO_PROBE_LEAF)' $(ECO_PROBE_LEAVES); then \
	    echo "probe: $(ECO_PROBE_CLOCK_NET) must be missing from $(ECO_PROBE_LEAVES), $(ECO_PROBE_LEAF) listed"; exit 1; fi
	$(call eco_probe_case,copy)
	$(call eco_probe_case,clock,$(ECO_PROBE_CLOCK_NET),200)
	$(call eco_probe_case,leaf,$(ECO_PROBE_LEAF),2)
	@status=0; \
	for item in "copy:0:" "clock:1:not listed leaves: .*\b$(ECO_PROBE_CLOCK_NET)\b" \
	        "leaf:1:listed leaves lost base wire: .*\b$(ECO_PROBE_LEAF)\b"; do \
	    name=$${item%%:*}; rest=$${item#*:}; expected=$${rest%%:*}; pattern=$${rest#*:}; \
	    result=$$(cat $(ECO_PROBE_DIR)/$$name/status); \
	    if [ "$$expected" = 0 ]; then caught=$$([ "$$result" = 0 ] && echo "as expected"); \
	    else caught=$$([ "$$result" != 0 ] && grep -q "^FAIL .*$$pattern" $(ECO_PROBE_DIR)/$$name/check.log \
	        && echo "as expected"); fi; \
	    printf "probe %-6s check exit %-3s %s\n" $$name $$result "$${caught:-NOT AS EXPECTED}"; \
	    grep -E "^(FAIL|pass|wire_compare: [0-9])" $(ECO_PROBE_DIR)/$$name/check.log | cut -c1-160 | sed 's/^/    /'; \
	    [ -n "$$caught" ] || status=1; \
	done; \
	exit $$status
