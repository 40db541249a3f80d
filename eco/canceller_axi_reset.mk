# Release 1.3 ECO: canceller centre phase and AXI response ports
#
# Release 1.2's layout is built as before. Its patched copy of the sources takes a second
# patch, the new centre phase module is synthesized on its own, and two scripts add the
# new cells to release 1.2's database and repair its timing. A second make on this build
# folder (ECO=2) then runs the hand-off views and the own checks on the new layout and the
# doubly patched copy.

include tools/eco.mk

V13_BUILD := build/$(DESIGN)_1v3
V13_TREE := $(V13_BUILD)/tree
V13_PATCH := eco/canceller_axi_reset.patch
V13_SDC := constraints/func.sdc constraints/axi_port_reset.sdc
V13_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(V13_BUILD)/design.json'))['files']))")
V13_MAKE = $(MAKE) ECO=2 BUILD=$(V13_BUILD) TREE=$(V13_TREE) RTL_FILES="$(V13_FILES)" \
	SDC_FILE=$(abspath $(V13_BUILD)/constraints/func.sdc)
V13_CHECKS := gray_spread gray_spread_bad clock_report clock_report_bad check_routed scan_shift scan_shift_bad \
	unit four-state four-state-bad lms-bad views_check_bad gating-lockstep lockstep-1v0-bad lockstep-1v2 lockstep-1v2-bad

.PHONY: v13-tree v13-layout v13-checks v13-image signoff-1v3 ci-1v3

ifndef ECO

# Copy and patch the sources
# The copy takes release 1.2's patch and then this one. Its design file names the copy's
# RTL, testbench, test data and model, since the second patch changes all of them.
V13_SOURCES := $(shell git ls-files 2>/dev/null | grep -v '^build$$')
v13-tree: $(V13_TREE)/stamp
$(V13_TREE)/stamp: $(call hashes,$(ECO_PATCH) $(V13_PATCH) $(V13_SOURCES))
	@echo "make: doubly patched copy of the sources"
	@rm -rf $(V13_TREE) && mkdir -p $(V13_TREE)
	@tar -cf - $(V13_SOURCES) | tar -xf - -C $(V13_TREE)
	patch -p1 --no-backup-if-mismatch -d $(V13_TREE) < $(ECO_PATCH)
	patch -p1 --no-backup-if-mismatch -d $(V13_TREE) < $(V13_PATCH)
	python3 -c "import json; d = json.load(open('$(V13_TREE)/design.json')); t = '$(V13_TREE)/'; \
		d['files'] = [t + f for f in d['files']]; d['bench']['files'] = [t + f for f in d['bench']['files']]; \
		d['bench']['data'] = [t + f for f in d['bench']['data']]; d['model'] = t + d['model']; \
		json.dump(d, open('$(V13_BUILD)/design.json', 'w'), indent=2)"
	@cat $(V13_TREE)/rtl/*.sv | sha256sum | cut -d' ' -f1 > $@

# Run the ECO on release 1.2's layout
v13-layout: $(V13_TREE)/stamp eco-layout
	$(V13_MAKE) v13-layout

# Sign off the ECO's layout
# Release 1.2's configuration stays as signoff-1v2, on its own layout.
eco-signoff: v13-layout
	$(V13_MAKE) views
	signoff run signoff/$(DESIGN)_1v3.toml $(SIGNOFF_FLAGS)
	$(MAKE) v13-checks

signoff-1v3: eco-signoff

# Picture of the ECO's layout
v13-image: v13-layout
	$(V13_MAKE) layout_image

# Own checks on the ECO's layout and the doubly patched sources
v13-checks: v13-layout
	$(V13_MAKE) $(V13_CHECKS)

# Kit's extra DRC rules on the ECO's layout
# They run once for each release on a copy of the configuration.
extra-drc-1v3: v13-layout
	@mkdir -p build/signoff
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(DESIGN)_1v3.toml > $(V13_BUILD)/extra_rules.toml
	@grep -q "^extra_rules = true" $(V13_BUILD)/extra_rules.toml || (echo "make: the copy does not turn the extra rules on"; exit 1)
	signoff run $(V13_BUILD)/extra_rules.toml --only drc --out build/signoff/$(DESIGN)_1v3_extra_rules

# Function part of CI on the doubly patched sources
ci-1v3: $(V13_TREE)/stamp
	signoff run signoff/$(DESIGN)_1v3.toml --only lock,design,bench --out build/signoff/$(DESIGN)_1v3_function

else ifeq ($(ECO),2)

ROUTED_STAGES := edit final
STITCH_LOG := $(BUILD)/edit/edit.log

# Testbench of the copy
# make lms-bad builds the copy's testbench, whose model takes the centre phase.
override BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TREE)/design.json'))['bench']['files']))" | \
	sed 's|[^ ]*|$(TREE)/&|g')
START_BUILD := build/$(DESIGN)_eco
BLOCK_DIR := $(BUILD)/block

# Outputs that a tie cell drives
# Release 1.2's patch makes these AXI response bits constant, so the timing models give
# them no arc.
export UNTIMED_OUTPUTS := s_axi_bresp[0] s_axi_rresp[0] s_axi_rresp[1]
$(HASHES)/$(SYNTH_DIR)/stamp.sha256: $(SYNTH_DIR)/stamp
$(HASHES)/$(START_BUILD)/final/stamp.sha256: $(START_BUILD)/final/stamp
$(HASHES)/$(BLOCK_DIR)/stamp.sha256: $(BLOCK_DIR)/stamp
$(HASHES)/$(BUILD)/edit/stamp.sha256: $(BUILD)/edit/stamp
$(HASHES)/$(BUILD)/constraints/func.sdc.sha256: $(BUILD)/constraints/func.sdc

# Constraints of the ECO's layout
# The flow reads the functional constraints and the AXI response port exceptions as one
# file, with the shift mode's beside it. Synthesis reads it too.
$(SYNTH_DIR)/stamp: | $(BUILD)/constraints/func.sdc
$(BUILD)/constraints/func.sdc: $(V13_SDC) constraints/shift.sdc
	@mkdir -p $(BUILD)/constraints
	cat $(V13_SDC) > $@
	cp constraints/shift.sdc $(BUILD)/constraints/shift.sdc

# Synthesize the centre phase module
$(BLOCK_DIR)/stamp: $(call hashes,$(TREE)/rtl/ddc_pkg.sv $(TREE)/rtl/phase_centre.sv eco/phase_centre.sdc tools/eco_block.tcl)
	@mkdir -p $(BLOCK_DIR)
	@echo "make: centre phase module"
	RTL_FILES="$(TREE)/rtl/ddc_pkg.sv $(TREE)/rtl/phase_centre.sv" $(ECO_BLOCK_RUN) phase_centre $(abspath $(BLOCK_DIR)) \
		eco/phase_centre.sdc > $(BLOCK_DIR)/block.log 2>&1 || (tail -20 $(BLOCK_DIR)/block.log; exit 1)
	@grep -E "^(area|wns)" $(BLOCK_DIR)/block.log | sort -u
	$(call stamp,$(BLOCK_DIR)/phase_centre.v)

# Synthesize the doubly patched copy
# The centre phase module enters as its own netlist, the one that the ECO adds to the
# layout, so that the equivalence check meets the same cells in both.
$(SYNTH_DIR)/stamp: override RTL_FILES := $(filter-out %/phase_centre.sv,$(RTL_FILES)) $(abspath $(BLOCK_DIR)/phase_centre.v)
$(SYNTH_DIR)/stamp: $(HASHES)/$(BLOCK_DIR)/stamp.sha256 $(call hashes,eco/canceller_axi_reset.mk)

# Add the cells
$(BUILD)/edit/stamp: $(call hashes,eco/add_cells.tcl eco/canceller_axi_reset.mk $(FLOW_COMMON) $(BLOCK_DIR)/stamp $(START_BUILD)/final/stamp)
	@mkdir -p $(BUILD)/edit
	@echo "make: ECO edit"
	ECO_START=$(abspath $(START_BUILD)/final/$(DESIGN).odb) ECO_BLOCK=$(abspath $(BLOCK_DIR)/phase_centre.v) \
		BASE_SDC=$(abspath constraints/func.sdc) \
		$(PNR_RUN) eco/add_cells.tcl > $(BUILD)/edit/edit.log 2>&1 || (tail -30 $(BUILD)/edit/edit.log; exit 1)
	@grep -E "^(eco|scan):" $(BUILD)/edit/edit.log
	$(call stamp,$(BUILD)/edit/$(DESIGN).def)

# Repair timing and finish
# Release 1.2's repair script serves, with the ECO's constraints.
$(BUILD)/final/stamp: $(call hashes,eco/repair_timing.tcl eco/canceller_axi_reset.mk $(FLOW_COMMON) $(BUILD)/edit/stamp \
		$(BUILD)/constraints/func.sdc)
	@mkdir -p $(BUILD)/final
	@echo "make: ECO timing repair and finish"
	$(PNR_RUN) eco/repair_timing.tcl > $(BUILD)/final/final.log 2>&1 || (tail -30 $(BUILD)/final/final.log; exit 1)
	@grep -E "^(eco|timing|flow):" $(BUILD)/final/final.log | grep -v "flow: loaded"
	$(call stamp,$(BUILD)/final/$(DESIGN).def)

v13-layout: $(SYNTH_DIR)/stamp $(BUILD)/final/stamp $(BUILD)/final/$(DESIGN).gds

endif

include eco/lockstep_1v3.mk
