# ============================================================================
# xcheck.mk              Four-state simulation of the outputs after reset
# ============================================================================

.PHONY: xcheck
xcheck:
	tests/cases/xcheck/run.sh
