# =============================================================================
# eco.mk : clamp revision, an ECO on the routed base database
# =============================================================================

ECO_DIR      ?= build/eco
ECO_PATCH    ?= eco/clamp.patch
ECO_SRC       = $(ECO_DIR)/src
ECO_FLOW_DIR  = $(ECO_DIR)/flow
ECO_STAMPS    = $(ECO_DIR)/stamps
ECO_THREADS   = 4

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(CURDIR)/$(ECO_SRC)/flow/config.mk NUM_CORES=$(ECO_THREADS) \
           WORK_HOME=$(CURDIR)/$(ECO_DIR)/orfs

ECO_RESULTS = $(ECO_DIR)/orfs/results/ihp-sg13g2/sas_beamformer/base

.PHONY: eco-src eco-synth eco check-eco-base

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
$(if $(wildcard $(ECO_PATCH)),$(call eco_stamp,src,{ git rev-parse 'HEAD^{tree}' 2>/dev/null || echo no repository; } && md5sum $(ECO_PATCH)))
$(call eco_stamp,eco,md5sum $(ECO_SCRIPTS))

# -----------------------------------------------------------------------------
# Patched copy of the committed tree
# -----------------------------------------------------------------------------
eco-src: $(ECO_SRC)/design.json $(ECO_DIR)/design.json

$(ECO_SRC)/design.json: $(ECO_STAMPS)/src.md5 $(ECO_PATCH)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	if git rev-parse --git-dir >/dev/null 2>&1; then git archive HEAD | tar -x -C $(ECO_SRC); \
	else tar -c --exclude=./build --exclude=./.git . | tar -x -C $(ECO_SRC); fi
	patch -p1 -s -E --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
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

