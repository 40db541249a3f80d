# Lockstep of release 1.3 against releases 1.2 and 1.0

LOCKSTEP_1V2 := $(BUILD)/lockstep_1v2
LOCKSTEP_1V3_BAD := $(BUILD)/lockstep_1v3_bad

# Runs kept against release 1.0
# lms, lms_tracking and axi_reset leave it. The first two run the canceller with the NCO
# turning, so the centre phase moves the references. axi_reset holds responses pending
# across the fall of s_axi_aresetn and commits the canceller with NCO_FREQ set. resets_alone
# stays, because it enables the canceller only with NCO_FREQ and NCO_DRIFT at 0, where the
# centre phase is the NCO phase, and lowers s_axi_aresetn with no response pending.
LOCKSTEP_1V0_RUNS := workload,resets,raw,resets_alone,axi,offset,resync,lanes,nco

# Failing cases
# Each damages one file of a copy of the current RTL. The lockstep must then fail with a
# mismatch on the case's port, and against release 1.2 the mismatch line must place it
# outside the masks. axi_reset has frames with the canceller on and off and responses
# pending across the AXI reset, so both masks are in use in the run that must fail. The
# missed phase load of gating-lockstep-bad reaches the ports only in runs that left the
# lockstep against release 1.0, so that lockstep is shown failing on the early write
# response in the axi run instead.
LOCKSTEP_1V2_CASES := bvalid_not_held bypass_not_exact
bvalid_not_held_FILE := rtl/axi_regs.sv
bvalid_not_held_TEST := axi_reset
bvalid_not_held_PORT := s_axi_bvalid
bvalid_not_held_WHERE := s_axi_aresetn 1,
bypass_not_exact_FILE := rtl/lms_canceller.sv
bypass_not_exact_TEST := axi_reset
bypass_not_exact_PORT := out_data
bypass_not_exact_WHERE := lms_active 0
LOCKSTEP_1V0_CASE := bvalid_not_held
LOCKSTEP_1V0_TEST := axi

.PHONY: lockstep-1v2 lockstep-1v2-bad lockstep-1v0-bad

ifndef ECO

# Run them on the doubly patched copy
lockstep-1v2 lockstep-1v2-bad lockstep-1v0-bad: $(V13_TREE)/stamp
	$(V13_MAKE) $@

else ifeq ($(ECO),2)

# Take the copy's design file and keep the runs that release 1.3 cannot reach
gating-lockstep lockstep-1v0-bad: export LOCKSTEP_DESIGN := $(TREE)/design.json
gating-lockstep: export LOCKSTEP_RUNS := $(LOCKSTEP_1V0_RUNS)

# Run every testbench run against release 1.2
# Release 1.3 changes two things at the ports by design, and the shim masks exactly those
# comparisons.
lockstep-1v2:
	python3 tests/lockstep/run.py --release 1.2 --current $(TREE) --design $(TREE)/design.json \
		--work $(LOCKSTEP_1V2) --threads $(THREADS)

# Run one failing case
# Checking the port and the place of the mismatch keeps a copy that fails for another
# reason from passing.
# The arguments are the case, the release, the run and the folder of the copy.
define lockstep_case
	@rm -rf $(4)
	@mkdir -p $(4)/rtl
	cp $(RTL_FILES) $(4)/rtl/
	sed -f tests/cases/$(1).sed $(TREE)/$($(1)_FILE) > $(4)/$($(1)_FILE)
	@if cmp -s $(TREE)/$($(1)_FILE) $(4)/$($(1)_FILE); then \
		echo "make: the case $(1) changed nothing in $($(1)_FILE)"; exit 1; fi
	@echo "make: running the $(3) run against release $(2) on the copy changed by $(1)"
	@if python3 tests/lockstep/run.py --release $(2) --current $(4) --design $(TREE)/design.json \
			--work $(4)/work --tests $(3) --threads $(THREADS) > $(4)/lockstep.log 2>&1; then \
		cat $(4)/lockstep.log; echo "make: the lockstep against release $(2) passed the case $(1)"; exit 1; \
	elif grep -h -m 3 "^LOCKSTEP MISMATCH $(3): $($(1)_PORT) $(if $(filter 1.2,$(2)),.*$($(1)_WHERE))" $(4)/work/logs/$(3).log \
			&& grep -h "^LOCKSTEP FAIL" $(4)/work/logs/$(3).log; then \
		echo "make: the lockstep against release $(2) failed on the case $(1), as it must"; \
	else tail -20 $(4)/lockstep.log; \
		echo "make: the lockstep against release $(2) did not fail on $($(1)_PORT) for the case $(1)"; exit 1; fi
endef

# Show each mask failing on a difference outside it
lockstep-1v2-bad: $(addprefix lockstep-1v2-bad-,$(LOCKSTEP_1V2_CASES))

$(addprefix lockstep-1v2-bad-,$(LOCKSTEP_1V2_CASES)): lockstep-1v2-bad-%:
	$(call lockstep_case,$*,1.2,$($*_TEST),$(LOCKSTEP_1V3_BAD)/$*)

# Show the lockstep against release 1.0 failing on a kept run
lockstep-1v0-bad:
	$(call lockstep_case,$(LOCKSTEP_1V0_CASE),1.0,$(LOCKSTEP_1V0_TEST),$(LOCKSTEP_1V3_BAD)/1v0_$(LOCKSTEP_1V0_CASE))

endif
