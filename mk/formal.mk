# ==============================================================================
# formal.mk : proofs behind the mutant survivors
# ==============================================================================

.PHONY: formal formal-faults release-formal release-formal-faults

# ------------------------------------------------------------------------------
# Proofs, and planted faults that each must fail on
# ------------------------------------------------------------------------------
formal:
	scripts/formal.sh proofs

formal-faults:
	scripts/formal.sh faults

# ------------------------------------------------------------------------------
# Release parts
# ------------------------------------------------------------------------------
# Both run beside the slice flow, after the four-state check.
RELEASE_PARTS += formal formal-faults

release-formal: release-xcheck
	$(call release_part,formal,check,$(release_make) formal)

release-formal-faults: release-formal
	$(call release_part,formal-faults,check,$(release_make) formal-faults)
