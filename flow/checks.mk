# =============================================================================
# checks.mk : scan shift, reset and correction wait checks
# =============================================================================

.PHONY: check-scan check-reset check-timeout-wait-base check-timeout-wait-eco

# The database is not a prerequisite, so a check never starts a flow stage.
# A missing database fails the check.
SCAN_ODB ?= $(if $(CHECK_ODB),$(CHECK_ODB),$(FLOW_DIR)/3_place.odb)

PROJECT_CHECKS += check-scan check-reset

check-scan:
	scripts/scan_shift.sh $(SCAN_ODB)

check-reset:
	scripts/reset_xcheck.sh

# Correction wait
# This tree's testbench runs the case timeout_wait on the RTL that the given
# design.json lists, the base's or the clamp revision's patched copy.
check-timeout-wait-base:
	scripts/timeout_wait.sh design.json

check-timeout-wait-eco:
	scripts/timeout_wait.sh $(ECO_SRC)/design.json
