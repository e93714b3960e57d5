# =============================================================================
# checks.mk : scan shift and four-state reset checks
# =============================================================================

.PHONY: check-scan check-reset

# The database is not a prerequisite, so a check never starts a flow stage.
# A missing database fails the check.
SCAN_ODB ?= $(if $(CHECK_ODB),$(CHECK_ODB),$(FLOW_DIR)/3_place.odb)

PROJECT_CHECKS += check-scan check-reset

check-scan:
	scripts/scan_shift.sh $(SCAN_ODB)

check-reset:
	scripts/reset_xcheck.sh
