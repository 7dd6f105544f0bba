CROSSLEVEL_BUILD := build/crosslevel
SIGNOFF_BUILD := build/signoff
STA := sta -no_init -no_splash -exit
CROSSLEVEL_TIMEOUT := timeout 3h

# corners by the sign-off run's names
corner_name = $(if $(filter slow,$(1)),slow_1p08V_125C,$(if $(filter fast,$(1)),fast_1p32V_m40C,typ_1p20V_25C))
CELL_LIB_typ := $(CELL_LIB_TYP)
CELL_LIB_slow := $(CELL_LIB_SLOW)
CELL_LIB_fast := $(CELL_LIB_FAST)
MACRO_CORNER_typ := $(MACRO_CORNER_TYP)
MACRO_CORNER_slow := $(MACRO_CORNER_SLOW)
MACRO_CORNER_fast := $(MACRO_CORNER_FAST)
flat_macro_libs = $(call macro_libs,$(PARTITION_MACROS),$(MACRO_CORNER_$(1)))
flat_libs = $(CELL_LIB_$(1)) $(call flat_macro_libs,$(1))

# netlists and parasitics of both levels
# The sign-off run of each routed level writes both. Until the top is routed,
# FLAT_TOP_DB names a placed or clock tree database of the top, and its
# netlist and wires are estimated from placement.
FLAT_PARTITION ?= $(SIGNOFF_BUILD)/$(DETECTOR)
FLAT_PARTITION_NETLIST := $(FLAT_PARTITION)/layout/final.v
flat_partition_spef = $(FLAT_PARTITION)/parasitics/$(call corner_name,$(1)).spef
FLAT_TOP_DB ?=
ifeq ($(FLAT_TOP_DB),)
FLAT_TOP_NETLIST := $(SIGNOFF_BUILD)/$(TOP)/layout/final.v
flat_top_spef = $(SIGNOFF_BUILD)/$(TOP)/parasitics/$(call corner_name,$(1)).spef
FLAT_VIEWS :=
else
FLAT_TOP_NETLIST := $(CROSSLEVEL_BUILD)/views/$(TOP).v
flat_top_spef = $(CROSSLEVEL_BUILD)/views/$(TOP).spef
FLAT_VIEWS := $(FLAT_TOP_NETLIST)
endif

$(CROSSLEVEL_BUILD)/views/$(TOP).v: $(FLAT_TOP_DB) $(call flat_macro_libs,slow) $(PARTITION_VIEWS)/sdl_detector_slow.lib
	mkdir -p $(@D)
	env DATABASE=$(FLAT_TOP_DB) NETLIST=$@ SPEF=$(@D)/$(TOP).spef \
		MACRO_LIBS="$(call flat_macro_libs,slow) $(PARTITION_VIEWS)/sdl_detector_slow.lib" \
		$(OPENROAD) scripts/estimate_views.tcl > $(@D)/views.log 2>&1 || (tail -20 $(@D)/views.log; false)

$(CROSSLEVEL_BUILD)/views/$(TOP).spef: $(CROSSLEVEL_BUILD)/views/$(TOP).v ;

# $(1) script, $(2) mode, $(3) corner, $(4) output folder, $(5) more settings
flat_env = MODE=$(2) CORNER=$(3) OUT=$(4) SDC=constraints/$(TOP).$(2).sdc LIBS="$(call flat_libs,$(3))" \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(call flat_top_spef,$(3)) \
	PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(call flat_partition_spef,$(3))
run_flat = mkdir -p $(4) && env $(call flat_env,$(1),$(2),$(3),$(4)) $(5) $(CROSSLEVEL_TIMEOUT) $(STA) scripts/$(1).tcl \
	> $(4)/run.log 2>&1; status=$$?; grep -E '^(PASS|FAIL|note|boundary|flat|parasitics)' $(4)/run.log; \
	test $$status -ne 124 || echo "FAIL could not run: time-out"; exit $$status

FLAT_TIMING_RUNS := func-slow func-fast shift-slow shift-fast
FLAT_CLOCK_RUNS := func-slow func-fast
CLOCK_LIMITS := LATENCY_LIMIT=5.1 SKEW_LIMIT=0.8
FLAT_INPUTS := $(FLAT_VIEWS) $(call flat_macro_libs,slow) $(call flat_macro_libs,fast)

.PHONY: crosslevel flat-timing flat-clock fill-timing idle-power floorplan-figures ir-sum crosslevel-bad \
	$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)) $(addprefix flat-clock-,$(FLAT_CLOCK_RUNS)) \
	$(addprefix fill-timing-,$(FLAT_TIMING_RUNS)) \
	crosslevel-bad-timing crosslevel-bad-clock crosslevel-bad-power crosslevel-bad-floorplan crosslevel-bad-ir \
	crosslevel-bad-fill

crosslevel: flat-timing flat-clock fill-timing idle-power floorplan-figures ir-sum

# flat timing and clock tree
flat-timing: $(addprefix flat-timing-,$(FLAT_TIMING_RUNS))
flat-clock: $(addprefix flat-clock-,$(FLAT_CLOCK_RUNS))

$(addprefix flat-timing-,$(FLAT_TIMING_RUNS)): flat-timing-%: $(FLAT_INPUTS)
	$(call run_flat,flat_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(CROSSLEVEL_BUILD)/flat_timing/$*)

$(addprefix flat-clock-,$(FLAT_CLOCK_RUNS)): flat-clock-%: $(FLAT_INPUTS)
	$(call run_flat,flat_clock,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(CROSSLEVEL_BUILD)/flat_clock/$*,$(CLOCK_LIMITS))

# flat timing with the fill
# The fill is drawn in the judged GDS after extraction, so sign-off times
# both levels without it. Here each level's routed database is extracted again
# with the fill of its judged GDS joined to ground, which errs high against
# floating fill, and flat timing runs on those parasitics.
FILL_BUILD := $(CROSSLEVEL_BUILD)/fill
FILL_CORNERS := $(call corner_name,slow) $(call corner_name,fast)
fill_spef = $(FILL_BUILD)/$(1)/$(call corner_name,$(2)).spef

# $(1) level, $(2) its build folder, $(3) its extraction rules
define fill_parasitics
$(FILL_BUILD)/$(1)/boxes.txt: $(call hashes,$(2)/final.gds scripts/fill_boxes.py)
	mkdir -p $$(@D)
	$(KLAYOUT) -zz -r scripts/fill_boxes.py -rd gds=$(2)/final.gds -rd output=$$@ \
		> $$(@D)/boxes.log 2>&1 || (cat $$(@D)/boxes.log; rm -f $$@; false)
	cat $$(@D)/boxes.log

$(FILL_BUILD)/$(1)/extracted.txt: $(FILL_BUILD)/$(1)/boxes.txt \
		$(call hashes,$(2)/final.odb scripts/fill_extract.tcl scripts/fill_parasitics.py)
	for fill in 1 0; do \
		env DATABASE=$(2)/final.odb FILL=$$< WITH_FILL=$$$$fill SPEF=$$(@D)/nominal_$$$$fill.spef RCX_RULES=$(3) \
			$(OPENROAD) scripts/fill_extract.tcl > $$(@D)/extract_$$$$fill.log 2>&1 \
			|| { tail -20 $$(@D)/extract_$$$$fill.log; exit 1; }; \
	done
	$(PYTHON) scripts/fill_parasitics.py --with $$(@D)/nominal_1.spef --without $$(@D)/nominal_0.spef \
		--signoff $(SIGNOFF_BUILD)/$(1)/parasitics --out $$(@D) $(FILL_CORNERS) > $$@.new; \
		status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef
$(eval $(call fill_parasitics,$(TOP),$(TOP_BUILD),$(TOP_RCX)))
$(eval $(call fill_parasitics,$(DETECTOR),$(DETECTOR_BUILD),$(DETECTOR_RCX)))

FILL_EXTRACTED := $(FILL_BUILD)/$(TOP)/extracted.txt $(FILL_BUILD)/$(DETECTOR)/extracted.txt
fill-timing: $(addprefix fill-timing-,$(FLAT_TIMING_RUNS))

$(addprefix fill-timing-,$(FLAT_TIMING_RUNS)): fill-timing-%: $(FLAT_INPUTS) $(FILL_EXTRACTED)
	$(call run_flat,flat_timing,$(firstword $(subst -, ,$*)),$(lastword $(subst -, ,$*)),$(CROSSLEVEL_BUILD)/fill_timing/$*,\
		TOP_SPEF=$(call fill_spef,$(TOP),$(lastword $(subst -, ,$*))) \
		PARTITION_SPEF=$(call fill_spef,$(DETECTOR),$(lastword $(subst -, ,$*))))

# idle power
# the workload's idle and busy windows on the netlists of both levels, at the
# corner that the sign-off power check uses
IDLE_POWER_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --partition-netlist $(FLAT_PARTITION_NETLIST) \
	--top-spef $(call flat_top_spef,typ) --partition-spef $(call flat_partition_spef,typ) \
	--liberty $(CELL_LIB_TYP) --macro-libs $(call flat_macro_libs,typ)

idle-power: $(FLAT_VIEWS) $(call flat_macro_libs,typ)
	mkdir -p $(CROSSLEVEL_BUILD)/idle_power
	$(CROSSLEVEL_TIMEOUT) $(PYTHON) scripts/idle_power.py $(IDLE_POWER_ARGS) --out $(CROSSLEVEL_BUILD)/idle_power \
		> $(CROSSLEVEL_BUILD)/idle_power/result.txt 2>&1; status=$$?; cat $(CROSSLEVEL_BUILD)/idle_power/result.txt; \
		test $$status -ne 124 || echo "FAIL could not run: time-out"; exit $$status

# floorplan figures
FLOORPLAN_PARTITION_DB ?= $(DETECTOR_BUILD)/final.odb
FLOORPLAN_TOP_DB ?= $(TOP_BUILD)/final.odb
FLOORPLAN_FIGURES = openroad -python -no_init -no_splash -exit scripts/floorplan_figures.py \
	--partition $(FLOORPLAN_PARTITION_DB) --top $(FLOORPLAN_TOP_DB)

floorplan-figures:
	$(FLOORPLAN_FIGURES)

# static drop of both levels
IR_PARTITION ?= $(SIGNOFF_BUILD)/$(DETECTOR)
IR_TOP ?= $(SIGNOFF_BUILD)/$(TOP)

ir-sum:
	$(PYTHON) scripts/ir_sum.py --partition $(IR_PARTITION) --top $(IR_TOP)

# deliberately wrong inputs
# each script must fail on its own input, with its own verdict
BAD := $(CROSSLEVEL_BUILD)/bad

crosslevel-bad: crosslevel-bad-timing crosslevel-bad-clock crosslevel-bad-power crosslevel-bad-floorplan crosslevel-bad-ir \
	crosslevel-bad-fill

# a clk_core period of 4 ns cannot be met
crosslevel-bad-timing: $(FLAT_INPUTS)
	mkdir -p $(BAD)/timing
	sed 's/-period 8.695/-period 4.0/' constraints/$(TOP).func.sdc > $(BAD)/timing/$(TOP).func.sdc
	env $(call flat_env,flat_timing,func,slow,$(BAD)/timing) SDC=$(BAD)/timing/$(TOP).func.sdc \
		$(CROSSLEVEL_TIMEOUT) $(STA) scripts/flat_timing.tcl > $(BAD)/timing/run.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(BAD)/timing/run.log; \
		test $$status -eq 1 && grep -q "^FAIL setup" $(BAD)/timing/run.log

# an insertion delay limit of 1 ns
crosslevel-bad-clock: $(FLAT_INPUTS)
	mkdir -p $(BAD)/clock
	env $(call flat_env,flat_clock,func,slow,$(BAD)/clock) LATENCY_LIMIT=1.0 SKEW_LIMIT=0.8 \
		$(CROSSLEVEL_TIMEOUT) $(STA) scripts/flat_clock.tcl > $(BAD)/clock/run.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL)' $(BAD)/clock/run.log; \
		test $$status -eq 1 && grep -q "^FAIL clk_core latency" $(BAD)/clock/run.log

# a partition netlist cut off halfway
crosslevel-bad-power: $(FLAT_VIEWS)
	mkdir -p $(BAD)/power
	head -c 1000000 $(FLAT_PARTITION_NETLIST) > $(BAD)/power/partition.v
	$(PYTHON) scripts/idle_power.py $(subst $(FLAT_PARTITION_NETLIST),$(BAD)/power/partition.v,$(IDLE_POWER_ARGS)) \
		--windows 3617.5 29705.5 29949.0 1775784.1 --out $(BAD)/power > $(BAD)/power.log; \
		status=$$?; cat $(BAD)/power.log; \
		test $$status -eq 2 && grep -q "^FAIL could not run: verilator" $(BAD)/power.log

# a channel limit of 20 um
crosslevel-bad-floorplan:
	mkdir -p $(BAD)
	$(FLOORPLAN_FIGURES) --channel 20 > $(BAD)/floorplan.log; \
		status=$$?; cat $(BAD)/floorplan.log; \
		test $$status -eq 1 && grep -q "^FAIL channel" $(BAD)/floorplan.log

# a drop report with a line that cannot be read
crosslevel-bad-ir:
	mkdir -p $(BAD)
	printf 'Net              : VDD\nPercentage drop  : n/a\n' > $(BAD)/ir.rpt
	$(PYTHON) scripts/ir_sum.py --partition $(BAD)/ir.rpt --top $(BAD)/ir.rpt > $(BAD)/ir.log; \
		status=$$?; cat $(BAD)/ir.log; \
		test $$status -eq 2 && grep -q "^FAIL could not run: unparsed" $(BAD)/ir.log

# the partition's GDS before fill
crosslevel-bad-fill:
	mkdir -p $(BAD)
	$(KLAYOUT) -zz -r scripts/fill_boxes.py -rd gds=$(DETECTOR_BUILD)/stream.gds -rd output=$(BAD)/boxes.txt \
		> $(BAD)/fill.log 2>&1; status=$$?; tail -2 $(BAD)/fill.log; \
		test $$status -ne 0 && grep -q "has no fill" $(BAD)/fill.log
