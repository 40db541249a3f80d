# Lockstep of the RTL against release 1.3

LOCKSTEP := $(BUILD)/lockstep
LOCKSTEP_BAD := $(BUILD)/lockstep_bad
.PHONY: lockstep-1v3 lockstep-1v3-bad

# Run every testbench run on both copies
lockstep-1v3:
	python3 tests/lockstep/run.py --release 1.3 --current $(TREE) --work $(LOCKSTEP) --threads $(THREADS)

# Show the lockstep failing on one changed output bit
# The case drives s_axi_bvalid from the write handshake alone in a copy of the RTL, so it
# falls before the master takes the response, which the axi run sees.
LOCKSTEP_BAD_FILE := rtl/axi_regs.sv
LOCKSTEP_BAD_TEST := axi
LOCKSTEP_BAD_PORT := s_axi_bvalid
lockstep-1v3-bad:
	@rm -rf $(LOCKSTEP_BAD)
	@mkdir -p $(LOCKSTEP_BAD)/rtl
	cp $(RTL_FILES) $(LOCKSTEP_BAD)/rtl/
	sed -f tests/cases/bvalid_not_held.sed $(TREE)/$(LOCKSTEP_BAD_FILE) > $(LOCKSTEP_BAD)/$(LOCKSTEP_BAD_FILE)
	@if cmp -s $(TREE)/$(LOCKSTEP_BAD_FILE) $(LOCKSTEP_BAD)/$(LOCKSTEP_BAD_FILE); then \
		echo "make: the case changed nothing in $(LOCKSTEP_BAD_FILE)"; exit 1; fi
	@echo "make: running the $(LOCKSTEP_BAD_TEST) run on the changed copy"
	@if python3 tests/lockstep/run.py --release 1.3 --current $(LOCKSTEP_BAD) --work $(LOCKSTEP_BAD)/work \
			--tests $(LOCKSTEP_BAD_TEST) --threads $(THREADS) > $(LOCKSTEP_BAD)/lockstep.log 2>&1; then \
		cat $(LOCKSTEP_BAD)/lockstep.log; echo "make: the lockstep passed a changed output bit"; exit 1; \
	elif grep -h -m 3 "^LOCKSTEP MISMATCH $(LOCKSTEP_BAD_TEST): $(LOCKSTEP_BAD_PORT) " $(LOCKSTEP_BAD)/work/logs/$(LOCKSTEP_BAD_TEST).log \
			&& grep -h "^LOCKSTEP FAIL" $(LOCKSTEP_BAD)/work/logs/$(LOCKSTEP_BAD_TEST).log; then \
		echo "make: the lockstep failed on the changed output bit, as it must"; \
	else tail -20 $(LOCKSTEP_BAD)/lockstep.log; echo "make: the lockstep did not fail on $(LOCKSTEP_BAD_PORT)"; exit 1; fi
