# =============================================================================
# checks.mk : scan shift, reset, correction wait and GDS antenna checks
# =============================================================================

.PHONY: check-scan check-reset check-antenna check-timeout-wait-base check-timeout-wait-eco

# The database is not a prerequisite, so a check never starts a flow stage.
# A missing database fails the check.
SCAN_ODB ?= $(if $(CHECK_ODB),$(CHECK_ODB),$(FLOW_DIR)/3_place.odb)

PROJECT_CHECKS += check-scan check-reset check-antenna

check-scan:
	scripts/scan_shift.sh $(SCAN_ODB)

check-reset:
	scripts/reset_xcheck.sh

# Antennas on the GDS
# Sign-off's antenna check sees an SRAM only as its LEF abstract. This one
# runs the kit's deck on the GDS, with the wires and gates inside the macros,
# and keeps its report while the GDS is unchanged, because it takes over half
# an hour.
ANTENNA_THREADS = 4

check-antenna:
	$(PYTHON) scripts/antenna_gds.py $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/antenna --threads $(ANTENNA_THREADS)

# Correction wait
# This tree's testbench runs the case timeout_wait on the RTL that the given
# design.json lists, the base's or the clamp revision's patched copy.
check-timeout-wait-base:
	scripts/timeout_wait.sh design.json

check-timeout-wait-eco:
	scripts/timeout_wait.sh $(ECO_SRC)/design.json
