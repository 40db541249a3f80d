# Chubut-DDC block build

DESIGN := chubut_ddc
THREADS ?= 4
BUILD := build/$(DESIGN)
TREE := .
HASHES := build/hashes
SYNTH_DIR := $(BUILD)/synth
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export DESIGN THREADS PDK_ROOT FLOW_HOME
export BUILD_DIR := $(abspath $(BUILD))
export FLOW_DIR := $(abspath flow)
export SDC_FILE := $(abspath constraints/func.sdc)
export NETLIST := $(abspath $(SYNTH_DIR)/$(DESIGN).v)
export SYNTH_DIR := $(abspath $(SYNTH_DIR))
export RTL_FILES

# Outputs that a tie cell drives
# The AXI response bits that never vary have no timing arc in the models.
export UNTIMED_OUTPUTS := s_axi_bresp[0] s_axi_rresp[0] s_axi_rresp[1]

include tools/tools.mk

.PHONY: all synth unit-area outline outline-bad floorplan place cts route eco finish check check-bad density equivalence early image ci-layout versions clean FORCE
all: place

# Content hashes
# A hash file changes only when its source's content does, so stages follow content, not dates.
$(HASHES)/%.sha256: FORCE
	@mkdir -p $(dir $@)
	@hash=$$(sha256sum $*) || exit 1; echo "$${hash%% *}" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
hashes = $(addprefix $(HASHES)/,$(addsuffix .sha256,$(1)))
FLOW_COMMON := flow/common.tcl constraints/func.sdc constraints/shift.sdc Makefile tools/tools.mk

# Stage stamps
# A stamp holds the hash of its stage's saved layout, so a stage that reruns to the same
# result leaves the stages after it alone.
define stamp
	@sha256sum $(1) | cut -d' ' -f1 > $@
endef

# Synthesis
synth: $(SYNTH_DIR)/stamp
$(SYNTH_DIR)/stamp: $(call hashes,$(RTL_FILES) design.json tools/synth.tcl constraints/func.sdc)
	@mkdir -p $(SYNTH_DIR)
	@echo "make: synthesis"
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|wns|tns)" $(SYNTH_DIR)/synth.log
	$(call stamp,$(SYNTH_DIR)/$(DESIGN).v)

# Cells and area by unit
# A second synthesis with the same settings keeps the module borders, so that every
# cell is counted in its unit. Its total differs a little from the flat synthesis.
UNIT_AREA_DIR := $(BUILD)/unit_area
unit-area:
	@mkdir -p $(UNIT_AREA_DIR)
	@echo "make: cells and area by unit"
	$(UNIT_AREA_RUN) $(abspath $(UNIT_AREA_DIR)) > $(UNIT_AREA_DIR)/unit_area.log 2>&1 || (tail -20 $(UNIT_AREA_DIR)/unit_area.log; exit 1)
	@grep -E "^(cells|registers|area|unit_area:)" $(UNIT_AREA_DIR)/unit_area.log
	@cat $(UNIT_AREA_DIR)/unit_area.txt

# Cells that read a tie cell, by unit
# Every one of them in the synthesized netlist is there by design (reset synchronizers, the
# constant AXI response bits, scan outputs), so the count may not grow past them.
TIE_READERS_MAX := 20
.PHONY: tie-readers tie-readers-bad
tie-readers: $(SYNTH_DIR)/stamp
	python3 scripts/tie_readers.py $(NETLIST) --max $(TIE_READERS_MAX)

# Show the count failing on a netlist that is not there
tie-readers-bad:
	@mkdir -p $(BUILD)/tie_readers_bad
	@if python3 scripts/tie_readers.py $(BUILD)/tie_readers_bad/missing.v > $(BUILD)/tie_readers_bad/count.log 2>&1; then \
		cat $(BUILD)/tie_readers_bad/count.log; echo "make: the count passed a missing netlist"; exit 1; \
	else grep FAIL $(BUILD)/tie_readers_bad/count.log; echo "make: the count failed on a missing netlist, as it must"; fi

# Outline from the synthesized netlist
# The rule's die must stay within the die goal of release 2.0, so the target fails on a
# netlist whose cells need a larger outline.
DIE_GOAL := 2700000
outline: $(SYNTH_DIR)/stamp
	python3 scripts/outline.py $(NETLIST) --max-die-area $(DIE_GOAL)

# Show the outline failing on a missing netlist
outline-bad:
	@mkdir -p $(BUILD)/outline_bad
	@if python3 scripts/outline.py $(BUILD)/outline_bad/missing.v --max-die-area $(DIE_GOAL) \
			> $(BUILD)/outline_bad/outline.log 2>&1; then \
		cat $(BUILD)/outline_bad/outline.log; echo "make: the outline passed a missing netlist"; exit 1; \
	else grep FAIL $(BUILD)/outline_bad/outline.log; echo "make: the outline failed on a missing netlist, as it must"; fi

# Layout stages
# Each runs one script on the saved layout of the stage before it.
define layout_stage
$(HASHES)/$(3).sha256: $(3)
$(BUILD)/$(1)/stamp: $(call hashes,flow/$(2).tcl $(FLOW_COMMON) $(3))
	@mkdir -p $(BUILD)/$(1)
	@echo "make: $(1)"
	$(PNR_RUN) flow/$(2).tcl > $(BUILD)/$(1)/$(1).log 2>&1 || (tail -30 $(BUILD)/$(1)/$(1).log; exit 1)
	@grep -E "^(floorplan|scan|pins|grid|macros|timing|flow):" $(BUILD)/$(1)/$(1).log | grep -v "flow: loaded"
	$$(call stamp,$(BUILD)/$(1)/$(DESIGN).def)
endef
$(eval $(call layout_stage,floorplan,floorplan,$(SYNTH_DIR)/stamp))
$(eval $(call layout_stage,scan_swap,scan_swap,$(BUILD)/floorplan/stamp))
$(eval $(call layout_stage,pins,pins,$(BUILD)/scan_swap/stamp))
$(eval $(call layout_stage,power_grid,power_grid,$(BUILD)/pins/stamp))
$(eval $(call layout_stage,global_place,global_place,$(BUILD)/power_grid/stamp))
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(BUILD)/global_place/stamp))
$(eval $(call layout_stage,place,detail_place,$(BUILD)/scan_stitch/stamp))

floorplan: $(BUILD)/power_grid/stamp
place: $(BUILD)/place/stamp


# Floorplan and scan targets
check: place
	python3 scripts/check_floorplan.py $(BUILD)/place/placed.def

# Show the check failing on a bad floorplan
# The case turns one SRAM bank, moves a lane clock pin east, a bank register out of its
# channel, a bank and the edges of a channel and a lane fence off the rows, takes the
# canceller's boxes beside the framer away and stretches the framer fence west, in a copy
# of the placed layout.
check-bad: place
	@mkdir -p $(BUILD)/check_bad
	sed -f tests/cases/bad_floorplan.sed $(BUILD)/place/placed.def > $(BUILD)/check_bad/placed.def
	@if python3 scripts/check_floorplan.py $(BUILD)/check_bad/placed.def > $(BUILD)/check_bad/check.log; then \
		cat $(BUILD)/check_bad/check.log; echo "make: the check passed a bad floorplan"; exit 1; \
	else grep FAIL $(BUILD)/check_bad/check.log; fi
	@for item in "u_bank0.u_macro FIXED W" "bank origins on the site and row grid" "channel 1 fence" \
			"u_bank0.u_macro: 277 inputs" "lane 1 fence over band" "framer fence" "canceller fence" "pin sides"; do \
		grep -q "^FAIL.*$$item" $(BUILD)/check_bad/check.log || { echo "make: the check missed the bad $$item"; exit 1; }; \
	done
	@echo "make: the check failed on each fault of the bad floorplan, as it must"

# Density of each fence and of the core outside the fences after global placement
density: $(BUILD)/global_place/stamp
	python3 scripts/check_floorplan.py --density $(BUILD)/global_place/$(DESIGN).def

# Equivalence of the placed netlist
equivalence: place
	$(EQUIV_RUN) $(BUILD)/place/$(DESIGN).v

# Early sign-off on the placed layout
early: place
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/place/placed.def

# Placement picture
image: place
	IMAGE=$(abspath doc/images/placement.png) IMAGE_LAYOUT=$(abspath $(BUILD)/place/placed.def) QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_init flow/image.tcl > $(BUILD)/place/image.log 2>&1 || (tail $(BUILD)/place/image.log; exit 1)

# Layout part of CI
ci-layout: place check check-bad equivalence early

# Function part of CI
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# Model checks
ci-model:
	@mkdir -p $(BUILD)
	python3 model/check_model.py
	@if python3 model/check_model.py --bad > $(BUILD)/check_model_bad.log 2>&1; then \
		echo "make: the model check passed a bad coefficient set"; exit 1; \
	else echo "make: the model check failed on a bad coefficient set, as it must"; fi
	python3 model/array_schedule.py
	@if python3 model/array_schedule.py --bad > $(BUILD)/array_schedule_bad.log 2>&1; then \
		echo "make: the schedule check passed a schedule with a conflict"; exit 1; \
	else echo "make: the schedule check failed on a schedule with a conflict, as it must"; fi

.PHONY: ci ci-function ci-model four-state four-state-bad unit signoff

# Four-state reset check and its failing case
four-state:
	bash $(TREE)/tools/four_state/run.sh
four-state-bad:
	@mkdir -p $(BUILD)
	@if bash $(TREE)/tools/four_state/run.sh +fault=unknown_reset > $(BUILD)/four_state_bad.log 2>&1; then \
		echo "make: the four-state check passed unknown resets"; exit 1; \
	else grep "FOUR-STATE FAIL" $(BUILD)/four_state_bad.log; echo "make: the four-state check failed on unknown resets, as it must"; fi

# Unit tests
unit:
	sh $(TREE)/tests/unit/run_front.sh
	sh $(TREE)/tests/unit/run_back.sh
	sh $(TREE)/tests/unit/run_filter_array.sh

# Continuous integration
ci: ci-model unit four-state four-state-bad ci-function ci-layout

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD) $(HASHES)

include flow/backend.mk
include tests/lockstep.mk


# Whole sign-off
# Builds the layout and hand-off views, runs the sign-off command, then the project's own
# checks and their failing cases. The sign-off verdict is the command's last line, and
# SIGNOFF_FLAGS=--record writes its figures to runs/signoff.csv.
OWN_CHECKS := gray_spread gray_spread_bad clock_report clock_report_bad check_routed scan_shift scan_shift_bad \
	unit four-state four-state-bad lms-bad views_check_bad lockstep-1v3 lockstep-1v3-bad fill_bad tie-readers tie-readers-bad
signoff: views
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS)
	$(MAKE) $(OWN_CHECKS)

# Release run
# The same as signoff, under the release bars, where nothing may be open.
.PHONY: release
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Release 1.3, rebuilt from its commit
# Release 1.3 is two ECOs on release 1.1's layout, whose patches and scripts stay in its
# commit. A checkout of that commit under the build folder runs the commit's own sign-off,
# and the three final layouts must hash as release 1.3's run recorded them. The thread
# count is pinned to that run's.
RELEASE_1V3 := c8f4e12
RELEASE_1V3_TREE := build/release_1v3/tree
RELEASE_1V3_DEFS := \
	9d70f977c4329323723d79396af580a439d94651bd4dc045c93341949f8f0340:build/chubut_ddc/final/chubut_ddc.def \
	f6c8e7db3452bdad9aab689521452b1f3637e743493e50f62bbee2370993f691:build/chubut_ddc_eco/final/chubut_ddc.def \
	d7dd9e3cb849d7d78b198e78b17e1e2423f868406471b448086c100c19ce3a4d:build/chubut_ddc_1v3/final/chubut_ddc.def
.PHONY: release-1v3
release-1v3:
	@git cat-file -e $(RELEASE_1V3)^{commit} 2>/dev/null || \
		{ echo "make: this checkout does not hold release 1.3's commit $(RELEASE_1V3); fetch the full history"; exit 1; }
	@rm -rf $(RELEASE_1V3_TREE) && git worktree prune
	@mkdir -p $(dir $(RELEASE_1V3_TREE))
	git worktree add --detach $(RELEASE_1V3_TREE) $(RELEASE_1V3)
	$(MAKE) -C $(RELEASE_1V3_TREE) signoff THREADS=8
	@status=0; for pair in $(RELEASE_1V3_DEFS); do \
		want=$${pair%%:*}; file=$(RELEASE_1V3_TREE)/$${pair#*:}; \
		got=$$(sha256sum $$file 2>/dev/null | cut -d' ' -f1); \
		if [ "$$got" = "$$want" ]; then echo "release 1.3: $${pair#*:} $$got equal"; \
		else echo "release 1.3: FAIL $${pair#*:} $${got:-missing}, recorded $$want"; status=1; fi; \
	done; exit $$status

# Register activity and power by group
# The testbench's workload run, built with a trace of the registers that the last
# sign-off's power lists, gives each register group's load fraction. The table adds the
# power of the group's registers and its share of the clock trees from that sign-off.
ACTIVITY := $(BUILD)/activity
SIGNOFF_OUT := build/signoff/$(DESIGN)
.PHONY: register-activity
register-activity:
	@rm -rf $(ACTIVITY)
	@mkdir -p $(ACTIVITY)/tests
	python3 scripts/register_activity.py trace-setup $(SIGNOFF_OUT) $(ACTIVITY)
	yosys -q -p "read_liberty -ignore_miss_func $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $(ACTIVITY)/cells.v"
	@echo "make: building the traced testbench"
	@verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--trace-vcd --trace-max-array 65536 --trace-max-width 65536 --output-split 20000 --output-split-cfuncs 1000 \
		--top-module chubut_ddc_tb --Mdir $(ACTIVITY)/obj -o bench $(ACTIVITY)/cells.v tests/unit/sim_clock_gate.sv \
		$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
		$(ACTIVITY)/registers.vlt $(RTL_FILES) $(BENCH_FILES) $(ACTIVITY)/trace_registers.sv > $(ACTIVITY)/build.log 2>&1 \
		|| (tail -20 $(ACTIVITY)/build.log; echo "make: the traced testbench did not build"; exit 1)
	@echo "make: running the workload with the trace"
	@ln -s $(abspath tests/cases) $(ACTIVITY)/tests/cases
	@cd $(ACTIVITY) && ./obj/bench +test=workload > workload.log 2>&1 && grep -q "^BENCH PASS" workload.log \
		|| (tail -5 workload.log; echo "make: the traced workload run failed"; exit 1)
	python3 scripts/register_activity.py table $(SIGNOFF_OUT) $(ACTIVITY)/registers.vcd -o $(ACTIVITY)/activity.rst

# Show the lms run failing on a restarted spur reference
# A copy of the RTL whose canceller restarts its spur phases at every release must fail the
# run's comparison with the model, which takes the phases from the COMMIT that loads them.
LMS_BAD := $(BUILD)/lms_bad
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
.PHONY: lms-bad
lms-bad:
	@rm -rf $(LMS_BAD)
	@mkdir -p $(LMS_BAD)/rtl
	cp $(RTL_FILES) $(LMS_BAD)/rtl/
	sed -f tests/cases/restarted_spur_reference.sed $(TREE)/rtl/lms_canceller.sv > $(LMS_BAD)/rtl/lms_canceller.sv
	@if cmp -s $(TREE)/rtl/lms_canceller.sv $(LMS_BAD)/rtl/lms_canceller.sv; then \
		echo "make: the case changed nothing in the canceller"; exit 1; fi
	@echo "make: building the testbench on the changed copy"
	@verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--output-split 20000 --output-split-cfuncs 1000 --top-module chubut_ddc_tb --Mdir $(LMS_BAD)/obj -o bench \
		$(KIT_CELLS)/sg13g2_stdcell.v $(KIT_CELLS)/sg13g2_udp.v tests/unit/sim_flop_reset.sv tests/unit/flop_reset_bind.sv \
		$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_SRAM)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
		$(addprefix $(LMS_BAD)/rtl/,$(notdir $(RTL_FILES))) $(BENCH_FILES) > $(LMS_BAD)/build.log 2>&1 \
		|| (tail -20 $(LMS_BAD)/build.log; echo "make: the testbench did not build"; exit 1)
	@if $(LMS_BAD)/obj/bench +test=lms > $(LMS_BAD)/lms.log 2>&1 && grep -q "^BENCH PASS" $(LMS_BAD)/lms.log; then \
		echo "make: the lms run passed a restarted spur reference"; exit 1; \
	elif grep "BENCH FAIL lms: first alignment" $(LMS_BAD)/lms.log; then \
		echo "make: the lms run failed on a restarted spur reference, as it must"; \
	else tail -5 $(LMS_BAD)/lms.log; echo "make: the lms run failed before its comparison with the model"; exit 1; fi
