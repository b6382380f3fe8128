# ============================================================================
# formal.mk  Formal proofs on the psprx RTL
# ============================================================================
FORMAL_BUILD ?= build/formal

.PHONY: formal formal-bad

# ----------------------------------------------------------------------------
# Egress in_packet invariant
# ----------------------------------------------------------------------------
formal:
	cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/in_packet in_packet.sby prove
	grep -q '^PASS' $(FORMAL_BUILD)/in_packet/status

# The same proof on a deliberately bad design must end in a counterexample,
# and an error or a time-out is no catch.
formal-bad:
	-cd formal && sby -f -d $(abspath $(FORMAL_BUILD))/in_packet_bad in_packet.sby bad
	grep -q '^FAIL' $(FORMAL_BUILD)/in_packet_bad/status
