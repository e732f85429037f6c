# ===========================================================================
# forwarding.mk : forwarding and loop adder proofs
# ===========================================================================

# Run from the repository root: make -f formal/forwarding.mk formal

FORMAL_BUILD ?= build/back/formal
FAULT_BUILD  := $(FORMAL_BUILD)/fault

.PHONY: formal formal-fault

# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------

formal:
	sby -f -d $(FORMAL_BUILD)/ling_adder formal/ling_adder.sby
	sby -f -d $(FORMAL_BUILD)/forwarding formal/forwarding.sby prove

# ---------------------------------------------------------------------------
# Planted faults
# ---------------------------------------------------------------------------

# Each fault is patched into its own copy of the sources. The bypass fault
# must make the inductive proof miss (exit status 2 or 4) and the bounded
# search return a counterexample (2). The adder fault must return a
# counterexample. A patch that does not apply, a pass or a tool error (16)
# fails the target.
formal-fault:
	rm -rf $(FAULT_BUILD)
	mkdir -p $(FAULT_BUILD)/bank $(FAULT_BUILD)/adder
	cp -r rtl formal $(FAULT_BUILD)/bank/
	cp -r rtl formal $(FAULT_BUILD)/adder/
	patch -p1 -d $(FAULT_BUILD)/bank < tests/faults/bank_bypass.patch
	patch -p1 -d $(FAULT_BUILD)/adder < tests/faults/ling_carry.patch
	status=0; \
	cd $(FAULT_BUILD)/bank && sby -f -d prove formal/forwarding.sby prove || status=$$?; \
	test $$status -eq 2 || test $$status -eq 4
	status=0; \
	cd $(FAULT_BUILD)/bank && sby -f -d bmc formal/forwarding.sby bmc || status=$$?; \
	test $$status -eq 2
	status=0; \
	cd $(FAULT_BUILD)/adder && sby -f -d run formal/ling_adder.sby || status=$$?; \
	test $$status -eq 2
