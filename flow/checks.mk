CHECKS_BUILD := build/checks
CHECK_NETLISTS := $(CHECKS_BUILD)/netlists
FOUR_STATE := $(PYTHON) scripts/four_state.py
SCAN_SHIFT := $(PYTHON) scripts/scan_shift.py
# The top's simulations hold all four partitions and are the longest. Their
# time-out of four hours leaves room for machines several times slower than
# the one whose run times the README gives.
TOP_SIM_TIMEOUT := --timeout 14400

# layout netlists come from the placed databases until the routed ones exist
CHECK_STAGE ?= place
DETECTOR_LAYOUT := $(CHECK_NETLISTS)/$(DETECTOR)_$(CHECK_STAGE).v
TOP_LAYOUT := $(CHECK_NETLISTS)/$(TOP)_$(CHECK_STAGE).v

.PHONY: four-state four-state-rtl-detector four-state-rtl-top four-state-synth-detector \
	four-state-synth-top four-state-layout-detector four-state-layout-top four-state-bad \
	scan-shift scan-shift-detector scan-shift-top scan-shift-bad

four-state: four-state-rtl-detector four-state-rtl-top four-state-synth-detector \
	four-state-synth-top four-state-layout-detector four-state-layout-top
scan-shift: scan-shift-detector scan-shift-top

# layout netlists
$(DETECTOR_LAYOUT): $(DETECTOR_BUILD)/$(CHECK_STAGE).odb $(DETECTOR_LIBS)
	env MACRO_LIBS="$(DETECTOR_LIBS)" $(SCAN_SHIFT) write $< $@

$(TOP_LAYOUT): $(TOP_BUILD)/$(CHECK_STAGE).odb $(PARTITION_VIEWS)/sdl_detector_slow.lib
	env MACRO_LIBS="$(call macro_libs,$(TOP_MACROS),$(MACRO_CORNER_SLOW)) $(PARTITION_VIEWS)/sdl_detector_slow.lib" \
		$(SCAN_SHIFT) write $< $@

# four-state reset
four-state-rtl-detector:
	$(FOUR_STATE) --level $(DETECTOR) --out $(CHECKS_BUILD)/four_state/$(DETECTOR)_rtl

four-state-rtl-top:
	$(FOUR_STATE) --level $(TOP) $(TOP_SIM_TIMEOUT) --out $(CHECKS_BUILD)/four_state/$(TOP)_rtl

four-state-synth-detector: $(DETECTOR_BUILD)/synth.v
	$(FOUR_STATE) --level $(DETECTOR) --netlist $< --out $(CHECKS_BUILD)/four_state/$(DETECTOR)_synth

four-state-synth-top: $(TOP_BUILD)/synth.v $(DETECTOR_BUILD)/synth.v
	$(FOUR_STATE) --level $(TOP) --netlist $^ $(TOP_SIM_TIMEOUT) --out $(CHECKS_BUILD)/four_state/$(TOP)_synth

four-state-layout-detector: $(DETECTOR_LAYOUT)
	$(FOUR_STATE) --level $(DETECTOR) --netlist $< --out $(CHECKS_BUILD)/four_state/$(DETECTOR)_$(CHECK_STAGE)

four-state-layout-top: $(TOP_LAYOUT) $(DETECTOR_LAYOUT)
	$(FOUR_STATE) --level $(TOP) --netlist $^ $(TOP_SIM_TIMEOUT) --out $(CHECKS_BUILD)/four_state/$(TOP)_$(CHECK_STAGE)

# the partition with its reset never asserted must fail on its status outputs
four-state-bad:
	mkdir -p $(CHECKS_BUILD)/four_state
	$(FOUR_STATE) --level $(DETECTOR) --skip-reset det_rst_n --out $(CHECKS_BUILD)/four_state/bad \
		> $(CHECKS_BUILD)/four_state/bad.log; \
		status=$$?; cat $(CHECKS_BUILD)/four_state/bad.log; \
		test $$status -eq 1 && grep -q "^FAIL det_busy:" $(CHECKS_BUILD)/four_state/bad.log

# scan shift
scan-shift-detector: $(DETECTOR_LAYOUT)
	$(SCAN_SHIFT) run --level $(DETECTOR) --netlist $< --out $(CHECKS_BUILD)/scan_shift/$(DETECTOR)_$(CHECK_STAGE)

scan-shift-top: $(TOP_LAYOUT) $(DETECTOR_LAYOUT)
	$(SCAN_SHIFT) run --level $(TOP) --netlist $(TOP_LAYOUT) --partition $(DETECTOR_LAYOUT) $(TOP_SIM_TIMEOUT) \
		--out $(CHECKS_BUILD)/scan_shift/$(TOP)_$(CHECK_STAGE)

# a copy with one register of chain 1 bypassed must fail on that chain alone
scan-shift-bad: $(DETECTOR_LAYOUT)
	mkdir -p $(CHECKS_BUILD)/scan_shift
	$(SCAN_SHIFT) run --level $(DETECTOR) --netlist $< --cut-chain 1 --out $(CHECKS_BUILD)/scan_shift/bad \
		> $(CHECKS_BUILD)/scan_shift/bad.log; \
		status=$$?; cat $(CHECKS_BUILD)/scan_shift/bad.log; \
		test $$status -eq 1 && grep -q "^FAIL chain 1:" $(CHECKS_BUILD)/scan_shift/bad.log && \
		! grep -q "^FAIL chain [023]:" $(CHECKS_BUILD)/scan_shift/bad.log

# antenna checker with a diode joined through a higher metal
ANTENNA_CASES := $(CHECKS_BUILD)/antenna_diode
ANTENNA_CASE_SCRIPT := tests/antenna_diode/antenna_diode.tcl

.PHONY: antenna-diode-case antenna-diode-case-bad

antenna-diode-case:
	mkdir -p $(ANTENNA_CASES)
	env ANTENNA_CASE_DIR=$(ANTENNA_CASES) $(OPENROAD) $(ANTENNA_CASE_SCRIPT)

# a 30 um run leaves case a inside the limit, which must fail the script
antenna-diode-case-bad:
	mkdir -p $(ANTENNA_CASES)/bad
	env ANTENNA_CASE_DIR=$(ANTENNA_CASES)/bad ANTENNA_RUN_LENGTH=30 $(OPENROAD) $(ANTENNA_CASE_SCRIPT) \
		> $(ANTENNA_CASES)/bad.log 2>&1; \
		status=$$?; cat $(ANTENNA_CASES)/bad.log; \
		test $$status -eq 1 && grep -q "^FAIL case a violates" $(ANTENNA_CASES)/bad.log

# strict antenna check of the top's GDS, with the metal inside the blocks
ANTENNA_STRICT := $(PYTHON) scripts/antenna_strict.py
ANTENNA_STRICT_BUILD := $(CHECKS_BUILD)/antenna_strict
ANTENNA_STRICT_CASE := tests/antenna_strict/case.py

.PHONY: antenna-strict-top antenna-strict-case antenna-strict-case-bad

antenna-strict-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.def
	$(ANTENNA_STRICT) --gds $(TOP_BUILD)/final.gds --top $(TOP) --def $(TOP_BUILD)/final.def \
		--lef $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF) \
		--threads $(THREADS) --out $(ANTENNA_STRICT_BUILD)/$(TOP)

# both gates of the case protected: must pass
antenna-strict-case:
	mkdir -p $(ANTENNA_STRICT_BUILD)/case
	$(KLAYOUT) -b -r $(ANTENNA_STRICT_CASE) -rd output=$(ANTENNA_STRICT_BUILD)/case/case.gds -rd protect_a=1
	$(ANTENNA_STRICT) --gds $(ANTENNA_STRICT_BUILD)/case/case.gds --top antenna_case --threads 2 \
		--out $(ANTENNA_STRICT_BUILD)/case

# gate a without its diode: must fail on that gate alone, at a ratio of 500
antenna-strict-case-bad:
	mkdir -p $(ANTENNA_STRICT_BUILD)/bad
	$(KLAYOUT) -b -r $(ANTENNA_STRICT_CASE) -rd output=$(ANTENNA_STRICT_BUILD)/bad/case.gds
	$(ANTENNA_STRICT) --gds $(ANTENNA_STRICT_BUILD)/bad/case.gds --top antenna_case --threads 2 \
		--out $(ANTENNA_STRICT_BUILD)/bad > $(ANTENNA_STRICT_BUILD)/bad.log; \
		status=$$?; cat $(ANTENNA_STRICT_BUILD)/bad.log; \
		test $$status -eq 1 && test $$(grep -c "^violation:" $(ANTENNA_STRICT_BUILD)/bad.log) -eq 1 && \
		grep -q "^violation: ratio 500.0 at Metal1, against 200, first broken at Ant.b_Metal1, in antenna_case at (1.00, 0.50)" \
			$(ANTENNA_STRICT_BUILD)/bad.log
