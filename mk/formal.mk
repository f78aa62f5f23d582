# ==============================================================================
# formal.mk : proofs behind the mutant survivors
# ==============================================================================

.PHONY: formal formal-faults formal-eco formal-eco-faults
.PHONY: release-formal release-formal-faults release-formal-eco release-formal-eco-faults

# ------------------------------------------------------------------------------
# Proofs, and planted faults that each must fail on
# ------------------------------------------------------------------------------
formal:
	scripts/formal.sh proofs

formal-faults:
	scripts/formal.sh faults

# The same for the line poison sources, on the patched copy
formal-eco: eco-sources
	scripts/formal.sh eco-proofs

formal-eco-faults: eco-sources
	scripts/formal.sh eco-faults

# ------------------------------------------------------------------------------
# Release parts
# ------------------------------------------------------------------------------
# They run in turn beside the slice flow, after the four-state check.
RELEASE_PARTS += formal formal-faults formal-eco formal-eco-faults

release-formal: release-xcheck
	$(call release_part,formal,check,$(release_make) formal)

release-formal-faults: release-formal
	$(call release_part,formal-faults,check,$(release_make) formal-faults)

release-formal-eco: release-formal-faults
	$(call release_part,formal-eco,check,$(release_make) formal-eco)

release-formal-eco-faults: release-formal-eco
	$(call release_part,formal-eco-faults,check,$(release_make) formal-eco-faults)
