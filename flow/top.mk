TOP := sdl_top
TOP_BUILD := build/$(TOP)
TOP_JSON := design.json
TOP_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON))
TOP_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(TOP_JSON))
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist
TOP_SDC := constraints/$(TOP).func.sdc flow/top/test_inputs.tcl flow/design_rules.tcl
TOP_SETTINGS := flow/top/settings.tcl

# partition views
# The top reads the routed partition's own views. To start before they exist,
# set PARTITION_VIEWS=$(TOP_BUILD)/views, and flow/top/abstract.tcl writes
# estimates from the partition database PARTITION_DB.
PARTITION_VIEWS ?= $(DETECTOR_VIEWS)
PARTITION_DB ?= $(DETECTOR_BUILD)/final.odb
PARTITION_GDS ?= $(DETECTOR_BUILD)/final.gds
PARTITION_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
PARTITION_LEF := $(PARTITION_VIEWS)/sdl_detector.lef
PARTITION_LIBS := $(foreach corner,slow typ fast,$(PARTITION_VIEWS)/sdl_detector_$(corner).lib)
ABSTRACT_VIEWS := $(TOP_BUILD)/views

TOP_ENV = LEVEL=$(TOP) BUILD=$(TOP_BUILD) LEVEL_DIR=flow/top PERIOD_NS=$(TOP_PERIOD_NS) \
	MACRO_LEFS="$(call macro_lefs,$(TOP_MACROS)) $(PARTITION_LEF)" \
	MACRO_LIBS="$(call macro_libs,$(TOP_MACROS),$(MACRO_CORNER_SLOW)) $(PARTITION_VIEWS)/sdl_detector_slow.lib" \
	SDC_FILES="$(TOP_SDC)"

# synthesis reads every memory that the RTL names, and the partition as RTL
TOP_SYNTH_ENV = LEVEL=$(TOP) BUILD=$(TOP_BUILD) RTL_FILES="$(TOP_RTL)" PERIOD_NS=$(TOP_PERIOD_NS) \
	MACRO_LIBS="$(call macro_libs,$(PARTITION_MACROS),$(MACRO_CORNER_SLOW))"

TOP_KIT_LIBS := $(foreach corner,$(MACRO_CORNER_SLOW) $(MACRO_CORNER_TYP) $(MACRO_CORNER_FAST),\
	$(call macro_libs,$(PARTITION_MACROS),$(corner)))

view_env = PARTITION_DB=$(PARTITION_DB) VIEWS=$(ABSTRACT_VIEWS) PERIOD_NS=$(TOP_PERIOD_NS) CORNER=$(1) \
	VIEW_LIBS="$(2) $(call macro_libs,$(PARTITION_MACROS),$(3))"

# every OpenROAD stage reads these
TOP_STAGE_INPUTS := $(call hashes,$(FLOW_COMMON) $(TOP_SETTINGS) $(TOP_SDC) $(PARTITION_LEF) \
	$(PARTITION_VIEWS)/sdl_detector_slow.lib)

.PHONY: synth-top views-top place-top route-top signoff-top drc-extra-top early-top clean-top

synth-top: $(TOP_BUILD)/synth.v
views-top: $(PARTITION_LEF)
place-top: $(TOP_BUILD)/reports/place.rpt $(TOP_BUILD)/reports/place.png
route-top: $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/final.png

# partition abstract and timing models, one corner a session
$(ABSTRACT_VIEWS)/sdl_detector.lef: $(call hashes,$(PARTITION_DB) flow/top/abstract.tcl) $(TOP_KIT_LIBS)
	mkdir -p $(ABSTRACT_VIEWS)
	$(call run_openroad,$(call view_env,slow,$(CELL_LIB_SLOW),$(MACRO_CORNER_SLOW)),top/abstract,$(TOP_BUILD)/logs/views_slow.log)
	$(call run_openroad,$(call view_env,typ,$(CELL_LIB_TYP),$(MACRO_CORNER_TYP)),top/abstract,$(TOP_BUILD)/logs/views_typ.log)
	$(call run_openroad,$(call view_env,fast,$(CELL_LIB_FAST),$(MACRO_CORNER_FAST)),top/abstract,$(TOP_BUILD)/logs/views_fast.log)

$(foreach corner,slow typ fast,$(ABSTRACT_VIEWS)/sdl_detector_$(corner).lib): $(ABSTRACT_VIEWS)/sdl_detector.lef ;

# stages
$(TOP_BUILD)/synth.v: $(call hashes,$(TOP_RTL) $(TOP_JSON) flow/top/synth.tcl flow/common.mk) $(TOP_KIT_LIBS)
	$(call run_yosys,$(TOP_SYNTH_ENV),top/synth,$(TOP_BUILD)/logs/synth.log)

$(TOP_BUILD)/synchronizers.txt: $(TOP_BUILD)/synth.v ;

$(TOP_BUILD)/scan.odb: $(call hashes,$(TOP_BUILD)/synth.v $(TOP_BUILD)/synchronizers.txt flow/top/scan.tcl) \
		$(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),top/scan,$(TOP_BUILD)/logs/scan.log)

$(TOP_BUILD)/floorplan.odb: $(call hashes,$(TOP_BUILD)/scan.odb flow/floorplan.tcl flow/top/floorplan.tcl \
		flow/top/macros.tcl flow/top/clock_root.tcl flow/top/capture.tcl flow/top/pins.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),floorplan,$(TOP_BUILD)/logs/floorplan.log)

$(TOP_BUILD)/pdn.odb: $(call hashes,$(TOP_BUILD)/floorplan.odb flow/pdn.tcl flow/top/pdn.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),pdn,$(TOP_BUILD)/logs/pdn.log)

$(TOP_BUILD)/gpl.odb: $(call hashes,$(TOP_BUILD)/pdn.odb flow/top/gpl.tcl flow/top/stitch.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),top/gpl,$(TOP_BUILD)/logs/gpl.log)

$(TOP_BUILD)/resize.odb: $(call hashes,$(TOP_BUILD)/gpl.odb flow/resize.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),resize,$(TOP_BUILD)/logs/resize.log)

$(TOP_BUILD)/place.odb: $(call hashes,$(TOP_BUILD)/resize.odb flow/dpl.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV),dpl,$(TOP_BUILD)/logs/dpl.log)

$(TOP_BUILD)/reports/place.rpt: $(call hashes,$(TOP_BUILD)/place.odb flow/top/report.tcl) $(TOP_STAGE_INPUTS)
	$(call run_openroad,$(TOP_ENV) STAGE=place,top/report,$(TOP_BUILD)/logs/report_place.log)

$(TOP_BUILD)/reports/place.png: $(call hashes,$(TOP_BUILD)/place.odb flow/top/image.tcl) $(TOP_STAGE_INPUTS)
	env $(TOP_ENV) STAGE=place QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash \
		flow/top/image.tcl > $(TOP_BUILD)/logs/image_place.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/image_place.log; false)

# clock tree to gds
# these stages repair and report at the slow and the fast corner
TOP_LIBS_FAST := $(call macro_libs,$(TOP_MACROS),$(MACRO_CORNER_FAST))
TOP_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TOP_CORNERS_ENV = $(TOP_ENV) CORNERS="slow fast" RCX_RULES=$(TOP_RCX) \
	MACRO_LIBS_SLOW="$(call macro_libs,$(TOP_MACROS),$(MACRO_CORNER_SLOW)) $(PARTITION_VIEWS)/sdl_detector_slow.lib" \
	MACRO_LIBS_FAST="$(TOP_LIBS_FAST) $(PARTITION_VIEWS)/sdl_detector_fast.lib"
TOP_CORNERS_INPUTS := $(TOP_STAGE_INPUTS) $(TOP_LIBS_FAST) \
	$(call hashes,flow/figures.tcl flow/top/clock.tcl $(PARTITION_VIEWS)/sdl_detector_fast.lib)

$(TOP_BUILD)/cts.odb: $(call hashes,$(TOP_BUILD)/place.odb flow/top/cts.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV),top/cts,$(TOP_BUILD)/logs/cts.log)

$(TOP_BUILD)/grt.odb: $(call hashes,$(TOP_BUILD)/cts.odb flow/top/grt.tcl flow/top/macro_pins.tcl flow/port_diodes.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV),top/grt,$(TOP_BUILD)/logs/grt.log)

$(TOP_BUILD)/drt.odb: $(call hashes,$(TOP_BUILD)/grt.odb flow/drt.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV),drt,$(TOP_BUILD)/logs/drt.log)

# extraction and repair on the extracted wires, twice, because the first
# reroute moves some nets again
$(TOP_BUILD)/drt.spef: $(call hashes,$(TOP_BUILD)/drt.odb flow/extract.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) STAGE=drt,extract,$(TOP_BUILD)/logs/extract_drt.log)

$(TOP_BUILD)/repair.odb: $(call hashes,$(TOP_BUILD)/drt.odb $(TOP_BUILD)/drt.spef flow/eco.tcl flow/top/eco.tcl flow/top/macro_pins.tcl flow/top/drivers_common.tcl flow/port_diodes.tcl) \
		$(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) SOURCE=drt TARGET=repair,eco,$(TOP_BUILD)/logs/repair.log)

$(TOP_BUILD)/repair.spef: $(call hashes,$(TOP_BUILD)/repair.odb flow/extract.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) STAGE=repair,extract,$(TOP_BUILD)/logs/extract_repair.log)

$(TOP_BUILD)/eco.odb: $(call hashes,$(TOP_BUILD)/repair.odb $(TOP_BUILD)/repair.spef flow/eco.tcl flow/top/eco.tcl flow/top/macro_pins.tcl flow/top/drivers_common.tcl flow/port_diodes.tcl) \
		$(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) SOURCE=repair TARGET=eco,eco,$(TOP_BUILD)/logs/eco.log)

# drivers over the slew target on the last round's extracted wires, resized
$(TOP_BUILD)/eco.spef: $(call hashes,$(TOP_BUILD)/eco.odb flow/extract.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) STAGE=eco,extract,$(TOP_BUILD)/logs/extract_eco.log)

$(TOP_BUILD)/drivers.odb: $(call hashes,$(TOP_BUILD)/eco.odb $(TOP_BUILD)/eco.spef flow/eco.tcl flow/top/drivers.tcl flow/top/drivers_common.tcl flow/port_diodes.tcl) \
		$(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV) SOURCE=eco TARGET=drivers ECO_EDITS=flow/top/drivers.tcl ECO_REPAIR=0,eco,$(TOP_BUILD)/logs/drivers.log)

$(TOP_BUILD)/final.odb: $(call hashes,$(TOP_BUILD)/drivers.odb flow/top/final.tcl) $(TOP_CORNERS_INPUTS)
	$(call run_openroad,$(TOP_CORNERS_ENV),top/final,$(TOP_BUILD)/logs/final.log)

$(TOP_BUILD)/final.def $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef $(TOP_BUILD)/final_slow.spef $(TOP_BUILD)/final_fast.spef: \
	$(TOP_BUILD)/final.odb ;

# gds from the routed def, the kit's cell and sram layouts and the
# partition's own gds
# the reader takes a relative lef path from the def's folder, and a macro
# that it misses is placed as if it had no size, so the partition's lef is
# given in full
TOP_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(TOP_MACROS),$(call macro_view,$(macro),gds,.gds)) $(PARTITION_GDS)

$(TOP_BUILD)/stream.gds: $(call hashes,$(TOP_BUILD)/final.def flow/gds.py $(PARTITION_GDS) $(PARTITION_LEF))
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP_BUILD)/final.def -rd top_name=$(TOP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(abspath $(PARTITION_LEF))" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cells="$(TOP_CELL_GDS)" -rd output=$@ \
		> $(TOP_BUILD)/logs/gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/gds.log; false)

# dummy fill
# around the partitions and the srams on every layer, and over the
# partitions on TopMetal2 between the top's own straps
$(TOP_BUILD)/final.gds: $(call hashes,$(TOP_BUILD)/stream.gds flow/fill_density.py)
	$(KLAYOUT) -zz -r flow/fill_density.py -rd input=$(TOP_BUILD)/stream.gds -rd output=$@ \
		-rd topcell=$(TOP) -rd keepout="RM_IHPSG13_* $(DETECTOR)" -rd threads=$(THREADS) \
		> $(TOP_BUILD)/logs/density_fill.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/density_fill.log; false)

$(TOP_BUILD)/reports/final.png: $(call hashes,$(TOP_BUILD)/stream.gds flow/layout_image.py)
	$(KLAYOUT) -zz -r flow/layout_image.py -rd layout=$(TOP_BUILD)/stream.gds -rd image=$@ \
		-rd width=900 -rd height=640

# full sign-off of the routed top, after the partition's own
signoff-top: route-top
	signoff validate signoff/$(TOP).toml
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) --out build/signoff/$(TOP)

# the top's drc with the kit's extra rules, which a release of over 10,000
# cells and make signoff leave out, from a copy of the configuration
TOP_EXTRA_CONFIG := build/signoff_extra/$(TOP).toml

drc-extra-top: route-top
	mkdir -p $(dir $(TOP_EXTRA_CONFIG))
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP).toml > $(TOP_EXTRA_CONFIG)
	grep -q '^extra_rules = true$$' $(TOP_EXTRA_CONFIG)
	signoff run $(TOP_EXTRA_CONFIG) -j $(SIGNOFF_JOBS) --only drc --out build/signoff/$(TOP)_extra

# constraints before routing, on the synthesized netlist
early-top: $(TOP_BUILD)/synth.v $(PARTITION_LIBS)
	signoff validate signoff/$(TOP).toml
	signoff run signoff/$(TOP).toml --early $< --out build/signoff/top_early

clean-top:
	rm -rf $(TOP_BUILD) $(HASH_DIR)/$(TOP_BUILD)
