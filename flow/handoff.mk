# hand-off views
# The top's GDS, abstract, timing models, netlist, parasitics and constraints,
# with the partition's, gathered in one folder for chip integration.
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_APB_PERIOD_NS := 20.0
handoff_scale_slow := 1.12
handoff_scale_typ := 1.0
handoff_scale_fast := 0.88
handoff_cell_lib_slow := $(CELL_LIB_SLOW)
handoff_cell_lib_typ := $(CELL_LIB_TYP)
handoff_cell_lib_fast := $(CELL_LIB_FAST)
handoff_macro_corner_slow := $(MACRO_CORNER_SLOW)
handoff_macro_corner_typ := $(MACRO_CORNER_TYP)
handoff_macro_corner_fast := $(MACRO_CORNER_FAST)

handoff_env = TOP_DB=$(TOP_BUILD)/final.odb HANDOFF=$(HANDOFF) CORNER=$(1) PERIOD_NS=$(TOP_PERIOD_NS) \
	APB_PERIOD_NS=$(HANDOFF_APB_PERIOD_NS) VIEW_LIBS="$(handoff_cell_lib_$(1)) \
	$(call macro_libs,$(TOP_MACROS),$(handoff_macro_corner_$(1))) $(PARTITION_VIEWS)/sdl_detector_$(1).lib"

HANDOFF_TOP := sdl_top.gds sdl_top_filled.gds sdl_top.v sdl_top.lef $(foreach corner,$(HANDOFF_CORNERS),sdl_top_$(corner).lib sdl_top_$(corner).spef)
HANDOFF_PARTITION := sdl_detector.v sdl_detector.lef \
	$(foreach corner,$(HANDOFF_CORNERS),sdl_detector_$(corner).lib sdl_detector_$(corner).spef)
HANDOFF_SDC := $(notdir $(wildcard constraints/*.sdc))

.PHONY: handoff
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_TOP) sdl_detector.gds $(HANDOFF_PARTITION) $(HANDOFF_SDC))

# parasitics at each corner's capacitance scale
$(HANDOFF)/sdl_top_%.spef: $(call hashes,$(TOP_BUILD)/final.spef)
	@mkdir -p $(@D)
	sed 's/^\*C_UNIT 1 PF/*C_UNIT $(handoff_scale_$*) PF/' $(TOP_BUILD)/final.spef > $@

# top abstract and timing models, one corner a session
$(HANDOFF)/sdl_top.lef: $(call hashes,$(TOP_BUILD)/final.odb flow/handoff.tcl $(PARTITION_LIBS)) \
		$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdl_top_$(corner).spef)
	$(call run_openroad,$(call handoff_env,slow),handoff,$(HANDOFF)/logs/views_slow.log)
	$(call run_openroad,$(call handoff_env,typ),handoff,$(HANDOFF)/logs/views_typ.log)
	$(call run_openroad,$(call handoff_env,fast),handoff,$(HANDOFF)/logs/views_fast.log)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdl_top_$(corner).lib): $(HANDOFF)/sdl_top.lef ;

# copies
$(HANDOFF)/sdl_top.gds: $(TOP_BUILD)/final.gds
$(HANDOFF)/sdl_top_filled.gds: $(TOP_BUILD)/filled.gds
$(HANDOFF)/sdl_top.v: $(TOP_BUILD)/final.v
$(HANDOFF)/sdl_detector.gds: $(DETECTOR_BUILD)/final.gds
$(addprefix $(HANDOFF)/,$(HANDOFF_PARTITION)): $(HANDOFF)/%: $(DETECTOR_VIEWS)/%
$(addprefix $(HANDOFF)/,$(HANDOFF_SDC)): $(HANDOFF)/%: constraints/%

$(addprefix $(HANDOFF)/,sdl_top.gds sdl_top_filled.gds sdl_top.v sdl_detector.gds $(HANDOFF_PARTITION) $(HANDOFF_SDC)):
	@mkdir -p $(@D)
	cp $< $@
