# Lockstep of the gated RTL against release 1.0

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_BAD := $(BUILD)/lockstep_bad
.PHONY: gating-lockstep gating-lockstep-bad

# Run every testbench run on both copies
gating-lockstep:
	python3 tests/lockstep/run.py --current $(TREE) --work $(LOCKSTEP) --threads $(THREADS)

# Show the lockstep failing on a gate that misses a load
# The case takes one term out of a gate's enable in a copy of the RTL. The lms run re-syncs
# with the NCO running, so the missed load reaches the ports.
GATING_BAD_FILE := rtl/nco_mixer.sv
GATING_BAD_TESTS := lms
gating-lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD)
	@mkdir -p $(LOCKSTEP_BAD)/rtl
	cp $(RTL_FILES) $(LOCKSTEP_BAD)/rtl/
	sed -f tests/cases/gating_missed_load.sed $(TREE)/$(GATING_BAD_FILE) > $(LOCKSTEP_BAD)/$(GATING_BAD_FILE)
	@if cmp -s $(TREE)/$(GATING_BAD_FILE) $(LOCKSTEP_BAD)/$(GATING_BAD_FILE); then \
		echo "make: the case changed nothing in $(GATING_BAD_FILE)"; exit 1; fi
	@echo "make: running the lockstep on the changed copy"
	@if python3 tests/lockstep/run.py --current $(LOCKSTEP_BAD) --work $(LOCKSTEP_BAD)/work --tests $(GATING_BAD_TESTS) \
			--threads $(THREADS) > $(LOCKSTEP_BAD)/lockstep.log 2>&1; then \
		cat $(LOCKSTEP_BAD)/lockstep.log; echo "make: the lockstep passed a gate that misses a load"; exit 1; \
	elif grep -h -m 3 "^LOCKSTEP MISMATCH" $(LOCKSTEP_BAD)/work/logs/*.log && grep -h "^LOCKSTEP FAIL" $(LOCKSTEP_BAD)/work/logs/*.log; then \
		echo "make: the lockstep failed on a gate that misses a load, as it must"; \
	else tail -20 $(LOCKSTEP_BAD)/lockstep.log; echo "make: the lockstep failed before it compared the copies"; exit 1; fi
