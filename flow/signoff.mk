# =============================================================================
# signoff.mk : sign-off of the base and clamp revisions
# =============================================================================
# make signoff builds both revisions to their GDS and hand-off views, runs
# signoff on both configurations side by side, and then the project's own
# checks on each revision's database. make release does the same with the
# release bars. Every check runs even after one has failed, and the target
# fails at the end if any of them did. The signoff calls have lines of their
# own, so that make -n only prints them. The GDS antenna check of each
# revision starts beside them, and its project check reads the report.

.PHONY: signoff release

SIGNOFF_OUT     = build/signoff
SIGNOFF_FAILED  = $(SIGNOFF_OUT)/failed.txt
# Both runs share the machine, each on a fixed number of cores.
SIGNOFF_CORES   = 7
SIGNOFF_CONFIGS = base:signoff/sas_beamformer.toml eco:signoff/sas_beamformer_eco.toml

ECO_HANDOFF_VIEWS = $(call handoff_views,$(ECO_HANDOFF_DIR))

SIGNOFF_INPUTS = $(FLOW_DIR)/6_final.gds $(HANDOFF_VIEWS) \
                 $(ECO_FLOW_DIR)/6_final.gds $(ECO_HANDOFF_VIEWS) $(ECO_DIR)/design.json

# The checks judge the databases that signoff judged: a source edited during
# the run must not rebuild them under the checks.
SIGNOFF_HOLD     = -o $(FLOW_DIR)/6_final.odb $(addprefix -o ,$(HANDOFF_VIEWS))
ECO_SIGNOFF_HOLD = -o $(ECO_FLOW_DIR)/6_final.odb $(addprefix -o ,$(ECO_HANDOFF_VIEWS))

# $(call signoff_runs,FLAGS,OUT FOLDER) runs signoff on both configurations
# at once, each logged to OUT/REVISION.log.
define signoff_runs
	@rm -f $(SIGNOFF_FAILED)
	@mkdir -p $(2)
	$(foreach flow,$(FLOW_DIR) $(ECO_FLOW_DIR),$(PYTHON) scripts/antenna_gds.py $(flow)/6_final.gds $(flow)/antenna \
	    --threads $(ANTENNA_THREADS) > $(flow)/antenna.log 2>&1 &) \
	$(foreach config,$(SIGNOFF_CONFIGS),signoff run $(word 2,$(subst :, ,$(config))) -j $(SIGNOFF_CORES) $(1) \
	    --out $(2)/$(firstword $(subst :, ,$(config))) > $(2)/$(firstword $(subst :, ,$(config))).log 2>&1 \
	    || echo $(firstword $(subst :, ,$(config))):signoff >> $(SIGNOFF_FAILED) &) wait
	@for revision in base eco; do echo "== signoff, $$revision revision"; \
	    grep -v '^ *note:' $(2)/$$revision.log | grep -v '^PASS' | tail -n 40; done
endef

# The project's checks of each revision. The clamp revision's reset check
# runs in its patched copy, on the patched RTL, and the correction wait check
# runs this tree's testbench on the RTL of each revision. The hand-off checks
# of both revisions follow: each mode's SDC read alone, and the timing views against
# flat timing, and last the clamp revision's wires and clock arrivals against
# the base's. A failed check whose name stands in signoff/pending is reported
# as open and does not fail the target.
define project_checks
	@for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $(SIGNOFF_HOLD) $$check CHECK_ODB=$(FLOW_DIR)/6_final.odb \
	        || echo base:$$check >> $(SIGNOFF_FAILED); \
	done
	@for check in check-floorplan check-clock check-scan check-antenna; do \
	    $(MAKE) --no-print-directory $(ECO_SIGNOFF_HOLD) $$check FLOW_DIR=$(ECO_FLOW_DIR) \
	        HANDOFF_DIR=$(ECO_HANDOFF_DIR) CHECK_ODB=$(ECO_FLOW_DIR)/6_final.odb \
	        || echo eco:$$check >> $(SIGNOFF_FAILED); \
	done
	@$(ECO_SRC)/scripts/reset_xcheck.sh || echo eco:check-reset >> $(SIGNOFF_FAILED)
	@for revision in base eco; do \
	    $(MAKE) --no-print-directory check-timeout-wait-$$revision || echo $$revision:check-timeout-wait-$$revision >> $(SIGNOFF_FAILED); \
	done
	@for revision in base eco; do for check in handoff-check-sdc handoff-check-views; do \
	    $(MAKE) --no-print-directory $(SIGNOFF_HOLD) $(ECO_SIGNOFF_HOLD) $$check-$$revision \
	        || echo $$revision:$$check >> $(SIGNOFF_FAILED); \
	done; done
	@$(MAKE) --no-print-directory $(SIGNOFF_HOLD) $(ECO_SIGNOFF_HOLD) check-eco-base \
	    || echo eco:check-eco-base >> $(SIGNOFF_FAILED)
	@open=""; failed=""; \
	for entry in $$(cat $(SIGNOFF_FAILED) 2>/dev/null); do \
	    if grep -q "^$${entry#*:}[[:space:]]" signoff/pending; then open="$$open $$entry"; \
	    else failed="$$failed $$entry"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "make $@: open, listed in signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "make $@: failed:$$failed"; exit 1; fi; \
	echo "make $@: every check passed$${open:+ but those listed in signoff/pending}"
endef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run, after a
# change that moves the recorded figures; the file is then committed.
SIGNOFF_FLAGS ?=

signoff: $(SIGNOFF_INPUTS)
	$(call signoff_runs,$(SIGNOFF_FLAGS),$(SIGNOFF_OUT))
	$(project_checks)

release: $(SIGNOFF_INPUTS)
	$(call signoff_runs,--release,$(SIGNOFF_OUT)/release)
	$(project_checks)
