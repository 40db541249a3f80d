# Clock tree, routing and hand-off views

.PHONY: global_route detail_route gds views views_check_bad layout_image congestion_image check_routed gray_spread gray_spread_bad clock_report clock_report_bad scan_shift scan_shift_bad

# Layout stages
$(eval $(call layout_stage,cts,cts,$(BUILD)/place/stamp))
$(eval $(call layout_stage,global_route,global_route,$(BUILD)/cts/stamp))
$(eval $(call layout_stage,detail_route,detail_route,$(BUILD)/global_route/stamp))
$(eval $(call layout_stage,eco,eco,$(BUILD)/detail_route/stamp))
$(eval $(call layout_stage,final,finish,$(BUILD)/eco/stamp))

cts: $(BUILD)/cts/stamp
	@:
global_route: $(BUILD)/global_route/stamp
	@:
detail_route: $(BUILD)/detail_route/stamp
	@:
route: $(BUILD)/detail_route/stamp
	@:
eco: $(BUILD)/eco/stamp
	@:
finish: $(BUILD)/final/stamp
	@:

# GDS merge
gds: $(BUILD)/final/$(DESIGN).gds
$(BUILD)/final/$(DESIGN)_unfilled.gds: $(BUILD)/final/stamp flow/gds.py
	@echo "make: gds"
	klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || (tail -20 $(BUILD)/final/gds.log; exit 1)
	@grep "^gds:" $(BUILD)/final/gds.log

# Metal and Activ fill
# The block's abstract keeps the chip's fill out, so the final GDS carries the block's own.
# The script checks its fill and removes nothing else; a layout that fails is deleted.
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN)_unfilled.gds flow/fill.py
	@echo "make: fill"
	klayout -zz -r flow/fill.py > $(BUILD)/final/fill.log 2>&1 || (rm -f $@; grep "^fill: FAIL" $(BUILD)/final/fill.log; tail -5 $(BUILD)/final/fill.log; exit 1)
	@grep -E "^fill: .*(drawn|no faults)" $(BUILD)/final/fill.log

# Show the fill check failing on damaged fill
# A copy of the filled layout gets a Metal2 fill piece over a routed wire, an Activ fill
# piece over a cell and a TopMetal1 fill piece wider than the rule allows.
FILL_BAD := $(BUILD)/fill_bad
.PHONY: fill fill_bad density-2v0
fill: $(BUILD)/final/$(DESIGN).gds
	@:
fill_bad: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(FILL_BAD)
	FILL_OUTPUT=$(abspath $(FILL_BAD))/$(DESIGN).gds klayout -zz -r tests/cases/damaged_fill.py > $(FILL_BAD)/damage.log 2>&1 \
		|| (tail -5 $(FILL_BAD)/damage.log; exit 1)
	@grep "^damage:" $(FILL_BAD)/damage.log
	@if FILL_CHECK=$(abspath $(FILL_BAD))/$(DESIGN).gds klayout -zz -r flow/fill.py > $(FILL_BAD)/fill.log 2>&1; then \
		echo "make: the fill check passed damaged fill"; exit 1; \
	elif grep "^fill: FAIL" $(FILL_BAD)/fill.log; then \
		echo "make: the fill check failed on damaged fill, as it must"; \
	else tail -5 $(FILL_BAD)/fill.log; echo "make: the fill check stopped without a verdict"; exit 1; fi

# Density of release 2.0
# Sign-off's DRC with the kit's density rules, on a copy of the configuration that turns
# them on, in a folder of its own. TM2.c stays open in that run alone (signoff/pending),
# since TopMetal2 is the chip's.
DENSITY_DIR := $(BUILD)/density_2v0
density-2v0: $(BUILD)/final/$(DESIGN).gds
	@mkdir -p $(DENSITY_DIR)
	sed '/^\[decks\]$$/a density = true' signoff/$(DESIGN).toml > $(DENSITY_DIR)/$(DESIGN)_density.toml
	@grep -q "^density = true$$" $(DENSITY_DIR)/$(DESIGN)_density.toml \
		|| { echo "make: signoff/$(DESIGN).toml has no [decks] table to turn density on in"; exit 1; }
	signoff run $(DENSITY_DIR)/$(DESIGN)_density.toml --only drc --out $(DENSITY_DIR)/signoff -j $(THREADS)

# Hand-off views
# Each timing model, one for each mode and corner, and each mode's constraints are written
# in a session of their own.
VIEWS := slow fast shift_slow shift_fast func shift abstract
views: $(BUILD)/views/stamp
$(BUILD)/views/stamp: $(BUILD)/final/stamp $(BUILD)/final/$(DESIGN).gds $(call hashes,flow/views.tcl $(FLOW_COMMON) constraints/shift.sdc)
	@mkdir -p $(BUILD)/views
	@echo "make: views"
	@for view in $(VIEWS); do \
		VIEW=$$view $(PNR_RUN) flow/views.tcl > $(BUILD)/views/$$view.log 2>&1 || { tail -20 $(BUILD)/views/$$view.log; exit 1; }; \
		grep "^views: wrote" $(BUILD)/views/$$view.log; \
	done
	cp $(BUILD)/final/$(DESIGN).gds $(BUILD)/views/$(DESIGN).gds
	$(call stamp,$(BUILD)/views/$(DESIGN).lef)

# Read the views back
# The abstract and the slow model in a small chip, routed to its edge; each mode's resolved
# constraints on the netlist with each corner's parasitics; each model against the flat
# block in its mode at every port. Each check is a session of its own, and the model's check
# reads the flat block's slacks.
VIEW_CHECKS := abstract sdc_func_slow sdc_func_fast sdc_shift_slow sdc_shift_fast flat_slow model_slow flat_fast model_fast \
	flat_shift_slow model_shift_slow flat_shift_fast model_shift_fast
views: $(BUILD)/views/check/stamp
$(BUILD)/views/check/stamp: $(BUILD)/views/stamp $(call hashes,flow/views_check.tcl)
	@mkdir -p $(BUILD)/views/check
	@echo "make: views check"
	@for check in $(VIEW_CHECKS); do \
		VIEW_CHECK=$$check $(PNR_RUN) flow/views_check.tcl > $(BUILD)/views/check/$$check.log 2>&1 \
			|| { grep "^views check: FAIL" $(BUILD)/views/check/$$check.log | head -20; tail -5 $(BUILD)/views/check/$$check.log; exit 1; }; \
		grep "^views check: " $(BUILD)/views/check/$$check.log | grep -v "^views check: [a-z_]*$$"; \
	done
	$(call stamp,$(BUILD)/views/check/abstract.log)

# Show the views check failing on damaged views
# A copy of the views with out_valid's pin on TopMetal2, a constraint on a port that does not
# exist, and a clock-to-output arc a nanosecond short in the slow model of each mode. Each of
# the four checks must fail.
VIEWS_BAD := $(BUILD)/views_bad
views_check_bad: $(BUILD)/views/stamp
	@rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	@for file in $(DESIGN).v $(DESIGN)_slow.spef $(DESIGN)_fast.spef func_no_driver.sdc shift_no_driver.sdc $(DESIGN)_fast.lib; do \
		ln -s $(abspath $(BUILD))/views/$$file $(VIEWS_BAD)/$$file; done
	sed -f tests/cases/views_bad_lef.sed $(BUILD)/views/$(DESIGN).lef > $(VIEWS_BAD)/$(DESIGN).lef
	sed -f tests/cases/views_bad_func_sdc.sed $(BUILD)/views/$(DESIGN)_func.sdc > $(VIEWS_BAD)/$(DESIGN)_func.sdc
	sed -f tests/cases/views_bad_slow_lib.sed $(BUILD)/views/$(DESIGN)_slow.lib > $(VIEWS_BAD)/$(DESIGN)_slow.lib
	sed -f tests/cases/views_bad_shift_slow_lib.sed $(BUILD)/views/$(DESIGN)_shift_slow.lib > $(VIEWS_BAD)/$(DESIGN)_shift_slow.lib
	@for check in flat_slow flat_shift_slow; do \
		VIEW_DIR=$(abspath $(VIEWS_BAD)) VIEW_CHECK=$$check $(PNR_RUN) flow/views_check.tcl > $(VIEWS_BAD)/$$check.log 2>&1 \
			|| { tail -5 $(VIEWS_BAD)/$$check.log; exit 1; }; \
	done
	@for check in abstract sdc_func_slow model_slow model_shift_slow; do \
		if VIEW_DIR=$(abspath $(VIEWS_BAD)) VIEW_CHECK=$$check $(PNR_RUN) flow/views_check.tcl > $(VIEWS_BAD)/$$check.log 2>&1; then \
			echo "make: the views check $$check passed damaged views"; exit 1; \
		elif grep -m 3 "^views check: FAIL" $(VIEWS_BAD)/$$check.log; then \
			echo "make: the views check $$check failed on damaged views, as it must"; \
		else tail -5 $(VIEWS_BAD)/$$check.log; echo "make: the views check $$check stopped without a verdict"; exit 1; fi; \
	done

# Routed layout picture
layout_image: $(BUILD)/final/stamp
	IMAGE=$(abspath doc/images/layout.png) IMAGE_LAYOUT=$(abspath $(BUILD)/final/$(DESIGN).def) IMAGE_ROUTED=1 \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(BUILD)/final/image.log 2>&1 \
		|| (tail $(BUILD)/final/image.log; exit 1)
	@grep "^image:" $(BUILD)/final/image.log

# Floorplan and scan check on the routed layouts
# The channel rule holds on the layout that detailed routing leaves, ahead of the ECO
# stage, and on the final layout.
ROUTED_STAGES ?= detail_route final
check_routed: $(BUILD)/final/stamp
	@for stage in $(ROUTED_STAGES); do \
		python3 scripts/check_floorplan.py $(BUILD)/$$stage/$(DESIGN).def || exit 1; done

# Congestion picture of global routing
congestion_image: $(BUILD)/global_route/stamp
	IMAGE=$(abspath doc/images/congestion.png) IMAGE_LAYOUT=$(abspath $(BUILD)/global_route/$(DESIGN).def) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/congestion_image.tcl > $(BUILD)/global_route/image.log 2>&1 \
		|| (tail $(BUILD)/global_route/image.log; exit 1)
	@grep "^image:" $(BUILD)/global_route/image.log

# Gray pointer spread on the routed layout
gray_spread: $(BUILD)/final/stamp
	@mkdir -p $(BUILD)/gray_spread
	@$(PNR_RUN) scripts/gray_spread.tcl > $(BUILD)/gray_spread/gray_spread.log 2>&1; status=$$?; \
		grep -E "^(gray:|lane |[0-3] )" $(BUILD)/gray_spread/gray_spread.log || tail -20 $(BUILD)/gray_spread/gray_spread.log; \
		exit $$status

# Show the spread check failing on a doctored layout
# The copy renames one first synchronizer flop, so its pointer bit has no path to check.
gray_spread_bad: $(BUILD)/final/stamp
	@mkdir -p $(BUILD)/gray_spread_bad
	sed 's/u_sync_gray1\.u_stage1/u_sync_gray1.u_renamed/g' $(BUILD)/final/$(DESIGN).def > $(BUILD)/gray_spread_bad/$(DESIGN).def
	@if GRAY_LAYOUT=$(abspath $(BUILD)/gray_spread_bad/$(DESIGN).def) $(PNR_RUN) scripts/gray_spread.tcl \
			> $(BUILD)/gray_spread_bad/gray_spread.log 2>&1; then \
		echo "make: the spread check passed a doctored layout"; exit 1; \
	else grep FAIL $(BUILD)/gray_spread_bad/gray_spread.log; echo "make: the spread check failed on the doctored layout, as it must"; fi

# Clock tree insertion and skew on the routed layout
clock_report: $(BUILD)/final/stamp
	@mkdir -p $(BUILD)/clock_report
	@$(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/clock_report/clock_report.log 2>&1; status=$$?; \
		grep -E "^(clock|core_clk|axi_clk|lane[0-3]_clk) " $(BUILD)/clock_report/clock_report.log || tail -20 $(BUILD)/clock_report/clock_report.log; \
		grep "^clock:" $(BUILD)/clock_report/clock_report.log; \
		exit $$status

# Show the clock report failing on a sink without an arrival
# The copy takes one framer register off its clock net, so no clock reaches it.
clock_report_bad: $(BUILD)/final/stamp
	@mkdir -p $(BUILD)/clock_report_bad
	sed -f tests/cases/unclocked_register.sed $(BUILD)/final/$(DESIGN).def > $(BUILD)/clock_report_bad/$(DESIGN).def
	@if CLOCK_LAYOUT=$(abspath $(BUILD)/clock_report_bad/$(DESIGN).def) CLOCK_WORK=$(abspath $(BUILD)/clock_report_bad) \
			$(PNR_RUN) scripts/clock_report.tcl > $(BUILD)/clock_report_bad/clock_report.log 2>&1; then \
		echo "make: the clock report passed a register without a clock"; exit 1; \
	elif grep "^clock: FAIL" $(BUILD)/clock_report_bad/clock_report.log; then \
		echo "make: the clock report failed on the register without a clock, as it must"; \
	else tail -20 $(BUILD)/clock_report_bad/clock_report.log; echo "make: the clock report stopped without a verdict"; exit 1; fi

# Scan shift through every chain of the routed netlist
STITCH_LOG ?= $(BUILD)/scan_stitch/scan_stitch.log
scan_shift: $(BUILD)/final/stamp
	scripts/scan_shift/run.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/final/$(DESIGN).def $(BUILD)/scan_shift \
		$(STITCH_LOG)

# Show the shift failing on a broken chain
# A copy of the netlist ties the scan input of chain 5's middle flop low.
scan_shift_bad: $(BUILD)/final/stamp
	@mkdir -p $(BUILD)/scan_shift_bad
	python3 scripts/scan_shift/chains.py $(BUILD)/final/$(DESIGN).def $(BUILD)/scan_shift_bad/unused.svh \
		--break-chain 5 --netlist $(BUILD)/final/$(DESIGN).v --broken $(BUILD)/scan_shift_bad/$(DESIGN).v
	@if scripts/scan_shift/run.sh $(BUILD)/scan_shift_bad/$(DESIGN).v $(BUILD)/final/$(DESIGN).def \
			$(BUILD)/scan_shift_bad > $(BUILD)/scan_shift_bad/scan_shift.log 2>&1; then \
		echo "make: the shift passed a broken chain"; exit 1; \
	else grep -E "FAIL|chain 5," $(BUILD)/scan_shift_bad/scan_shift.log; echo "make: the shift failed on the broken chain, as it must"; fi
