# Release 1.2 ECO: constant registers removed from the released layout
#
# The released layout is built from this tree as before. The patch is applied to a copy of
# the sources, the copy is synthesized, and the ECO's two scripts turn the released
# database into the ECO's. A second make on the ECO's build folder (ECO=1) then runs the
# hand-off views and the own checks on the ECO's layout and the patched copy.

RELEASE_BUILD := build/$(DESIGN)
ECO_BUILD := build/$(DESIGN)_eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCH := eco/constant_registers.patch
DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
ECO_MAKE = $(MAKE) ECO=1 BUILD=$(ECO_BUILD) TREE=$(ECO_TREE) RTL_FILES="$(addprefix $(ECO_TREE)/,$(DESIGN_FILES))"
ECO_CHECKS := gray_spread gray_spread_bad clock_report clock_report_bad check_routed scan_shift scan_shift_bad \
	unit four-state four-state-bad lms-bad views_check_bad gating-lockstep gating-lockstep-bad

.PHONY: eco-tree eco-layout eco-signoff signoff-1v2 eco-checks eco-image signoff-1v1 ci-eco ci-1v2 constant-registers extra-drc

ifndef ECO

# Copy and patch the sources
# The copy holds every source file, so that the unit tests and the four-state check run on
# it unchanged. The ECO's design file names the copy's RTL.
ECO_SOURCES := $(shell git ls-files 2>/dev/null | grep -v '^build$$')
eco-tree: $(ECO_TREE)/stamp
$(ECO_TREE)/stamp: $(call hashes,$(ECO_PATCH) $(ECO_SOURCES))
	@echo "make: patched copy of the sources"
	@rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	@tar -cf - $(ECO_SOURCES) | tar -xf - -C $(ECO_TREE)
	patch -p1 --no-backup-if-mismatch -d $(ECO_TREE) < $(ECO_PATCH)
	python3 -c "import json; d = json.load(open('design.json')); d['files'] = ['$(ECO_TREE)/' + f for f in d['files']]; \
		json.dump(d, open('$(ECO_BUILD)/design.json', 'w'), indent=2)"
	@cat $(ECO_TREE)/rtl/*.sv | sha256sum | cut -d' ' -f1 > $@

# Run the ECO on the released layout
eco-layout: $(ECO_TREE)/stamp $(BUILD)/final/stamp
	$(ECO_MAKE) eco-layout

# Sign off release 1.2's layout
# make signoff signs off the latest ECO, and release 1.1's configuration is kept as
# signoff-1v1, on its own layout.
signoff-1v2: $(ECO_TREE)/stamp $(BUILD)/final/stamp
	$(ECO_MAKE) views
	signoff run signoff/$(DESIGN)_eco.toml $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks

# Picture of the ECO's layout
eco-image: $(ECO_TREE)/stamp $(BUILD)/final/stamp
	$(ECO_MAKE) layout_image

# Own checks on the ECO's layout and the patched sources
eco-checks: $(ECO_TREE)/stamp $(BUILD)/final/stamp
	$(ECO_MAKE) $(ECO_CHECKS)
	$(MAKE) constant-registers

# Constant registers of the released RTL
# A synthesis without the keep policy records every register bit that it drops as
# constant, and each register that the ECO removes must be one of them. The failing case
# adds a register of the second array unit's accumulator, which is not constant.
CONSTANT_DIR := $(ECO_BUILD)/constant
constant-registers: eco-layout
	@mkdir -p $(CONSTANT_DIR)
	@echo "make: synthesis without the keep policy"
	SYNTH_DIR=$(abspath $(CONSTANT_DIR)) $(CONSTANT_RUN) > $(CONSTANT_DIR)/synth.log 2>&1 || (tail -20 $(CONSTANT_DIR)/synth.log; exit 1)
	python3 eco/list_constants.py $(CONSTANT_DIR)/registers.tsv --removed $(ECO_BUILD)/edit/removed_registers.txt \
		> $(CONSTANT_DIR)/constants.txt || (tail -5 $(CONSTANT_DIR)/constants.txt; exit 1)
	@grep "^constants:" $(CONSTANT_DIR)/constants.txt
	@cat $(ECO_BUILD)/edit/removed_registers.txt tests/cases/eco_not_constant.txt > $(CONSTANT_DIR)/removed_bad.txt
	@if python3 eco/list_constants.py $(CONSTANT_DIR)/registers.tsv --removed $(CONSTANT_DIR)/removed_bad.txt \
			> $(CONSTANT_DIR)/constants_bad.txt 2>&1; then \
		echo "make: the constant check passed a register that is not constant"; exit 1; \
	else grep "FAIL" $(CONSTANT_DIR)/constants_bad.txt; echo "make: the constant check failed on a register that is not constant, as it must"; fi

# Kit's extra DRC rules on the ECO's layout
# The release sign-off leaves them out, since they take about an hour on one core at this
# size, so they run once for each release on a copy of the configuration.
extra-drc: eco-layout
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN)_eco.toml > $(ECO_BUILD)/extra_rules.toml
	@grep -q "^extra_rules = true" $(ECO_BUILD)/extra_rules.toml || (echo "make: the copy does not turn the extra rules on"; exit 1)
	signoff run $(ECO_BUILD)/extra_rules.toml --only drc --out build/signoff/$(DESIGN)_eco_extra_rules

signoff-1v1: views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)

# Function part of CI on the patched sources
# CI runs it on the latest ECO's sources.
ci-eco: ci-1v3
ci-1v2: $(ECO_TREE)/stamp
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench --out build/signoff/$(DESIGN)_eco_function

else ifeq ($(ECO),1)

ROUTED_STAGES := edit final
STITCH_LOG := $(BUILD)/edit/edit.log

# Outputs that a tie cell drives
# The patch makes these AXI response bits constant, so the timing models give them no arc.
export UNTIMED_OUTPUTS := s_axi_bresp[0] s_axi_rresp[0] s_axi_rresp[1]
$(HASHES)/$(SYNTH_DIR)/stamp.sha256: $(SYNTH_DIR)/stamp
$(HASHES)/$(BUILD)/edit/stamp.sha256: $(BUILD)/edit/stamp

# Remove the registers
# The patched netlist names the registers that stay. The script removes the others, their
# clock gates and every cell left without a load, and stitches the scan chains anew.
$(BUILD)/edit/stamp: $(call hashes,eco/remove_registers.tcl eco/eco.mk $(FLOW_COMMON) $(SYNTH_DIR)/stamp $(RELEASE_BUILD)/final/stamp)
	@mkdir -p $(BUILD)/edit
	@echo "make: ECO edit"
	ECO_START=$(abspath $(RELEASE_BUILD)/final/$(DESIGN).odb) ECO_NETLIST=$(NETLIST) \
		$(PNR_RUN) eco/remove_registers.tcl > $(BUILD)/edit/edit.log 2>&1 || (tail -30 $(BUILD)/edit/edit.log; exit 1)
	@grep -E "^(eco|scan):" $(BUILD)/edit/edit.log | grep -v "^eco: remove"
	$(call stamp,$(BUILD)/edit/$(DESIGN).def)

# Repair timing and finish
$(BUILD)/final/stamp: $(call hashes,eco/repair_timing.tcl eco/eco.mk $(FLOW_COMMON) $(BUILD)/edit/stamp)
	@mkdir -p $(BUILD)/final
	@echo "make: ECO timing repair and finish"
	$(PNR_RUN) eco/repair_timing.tcl > $(BUILD)/final/final.log 2>&1 || (tail -30 $(BUILD)/final/final.log; exit 1)
	@grep -E "^(eco|timing|flow):" $(BUILD)/final/final.log | grep -v "flow: loaded"
	$(call stamp,$(BUILD)/final/$(DESIGN).def)

eco-layout: $(BUILD)/final/stamp $(BUILD)/final/$(DESIGN).gds

endif

include eco/canceller_axi_reset.mk
