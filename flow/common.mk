# kit views
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
MACRO_CORNER_SLOW := slow_1p08V_125C
MACRO_CORNER_TYP := typ_1p20V_25C
MACRO_CORNER_FAST := fast_1p32V_m55C

# the platform's copy of a macro view first, then the kit's SRAM library
macro_view = $(firstword $(wildcard $(PLATFORM_DIR)/$(2)/$(1)$(3) $(SRAM_DIR)/$(2)/$(1)$(3)))
macro_lefs = $(foreach macro,$(1),$(call macro_view,$(macro),lef,.lef))
macro_libs = $(foreach macro,$(1),$(KIT_COPY)/$(macro)_$(2).lib)

# run-time copies of macro timing views
# the kit's sram views give the output load limit in farads (6.4e-14) under a
# pF unit, which stops repair (RSZ-0169), so the copy states it as 0.064 pF
KIT_COPY := build/kit
$(KIT_COPY)/%.lib:
	@mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' \
		$(firstword $(wildcard $(PLATFORM_DIR)/lib/$*.lib $(SRAM_DIR)/lib/$*.lib)) > $@

# cells kept out of synthesis and repair
DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# tools
THREADS := 4
YOSYS := yosys
OPENROAD := openroad -no_init -no_splash -exit
KLAYOUT := klayout
PYTHON := python3

export PLATFORM_DIR TECH_LEF CELL_LEF CELL_LIB_SLOW CELL_LIB_TYP CELL_LIB_FAST DONT_USE THREADS KLAYOUT

# $(1) level environment, $(2) stage script, $(3) log file
run_openroad = mkdir -p $(dir $(3)) && env $(1) $(OPENROAD) flow/$(2).tcl > $(3) 2>&1 || (tail -40 $(3); false)
run_yosys = mkdir -p $(dir $(3)) && env $(1) $(YOSYS) -c flow/$(2).tcl > $(3) 2>&1 || (tail -40 $(3); false)

# content stamps
# a stamp is rewritten only when its file's digest changes, so a stage that
# depends on stamps reruns on new content and not on a new timestamp
HASH_DIR := build/hash
hashes = $(patsubst %,$(HASH_DIR)/%.md5,$(1))

$(HASH_DIR)/%.md5: %
	@mkdir -p $(@D)
	@md5sum $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# scripts that every OpenROAD stage reads
FLOW_COMMON := flow/common.mk flow/load.tcl
