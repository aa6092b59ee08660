# ============================================================================
# power_equivalence.mk  Proofs of the changed units against release 1.2
# ============================================================================

.PHONY: check-power-equivalence

# Every unit that differs from release 1.2 must be proved equal at its ports
# in functional mode, and every control edit must be told apart
# (tests/proofs/power_equivalence.py, scratch in build/proofs/power)
check-power-equivalence:
	$(PYTHON) tests/proofs/power_equivalence.py
	$(PYTHON) tests/proofs/power_equivalence.py --control
