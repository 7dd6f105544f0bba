DETECTOR := sdl_detector
DETECTOR_BUILD := build/$(DETECTOR)
DETECTOR_VIEWS := $(DETECTOR_BUILD)/views
DETECTOR_JSON := designs/$(DETECTOR).json
DETECTOR_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DETECTOR_JSON))
DETECTOR_PERIOD_NS := $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DETECTOR_JSON))
DETECTOR_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
DETECTOR_SDC := constraints/$(DETECTOR).func.sdc constraints/$(DETECTOR).budgets.sdc flow/design_rules.tcl
DETECTOR_DIR := flow/detector
DETECTOR_SETTINGS := $(DETECTOR_DIR)/settings.tcl
DETECTOR_LIBS := $(call macro_libs,$(DETECTOR_MACROS),$(MACRO_CORNER_SLOW))

DETECTOR_ENV = LEVEL=$(DETECTOR) BUILD=$(DETECTOR_BUILD) LEVEL_DIR=$(DETECTOR_DIR) \
	RTL_FILES="$(DETECTOR_RTL)" PERIOD_NS=$(DETECTOR_PERIOD_NS) \
	MACRO_LEFS="$(call macro_lefs,$(DETECTOR_MACROS))" \
	MACRO_LIBS="$(DETECTOR_LIBS)" \
	SDC_FILES="$(DETECTOR_SDC)"

# every OpenROAD stage reads these
DETECTOR_STAGE_INPUTS := $(call hashes,$(FLOW_COMMON) $(DETECTOR_SETTINGS) $(DETECTOR_SDC)) $(DETECTOR_LIBS)

.PHONY: synth-detector gpl-detector place-detector early-detector check-floorplan-detector \
	check-placed-detector check-floorplan-detector-bad clean-detector route-detector views-detector \
	signoff-detector

synth-detector: $(DETECTOR_BUILD)/synth.v
gpl-detector: check-floorplan-detector
place-detector: $(DETECTOR_BUILD)/reports/place.rpt check-placed-detector
route-detector: $(DETECTOR_BUILD)/final.gds $(DETECTOR_BUILD)/reports/final.png
views-detector: $(DETECTOR_VIEWS)/sdl_detector.lef

# stages
$(DETECTOR_BUILD)/synth.v: $(call hashes,$(DETECTOR_RTL) $(DETECTOR_JSON) flow/synth.tcl flow/common.mk) $(DETECTOR_LIBS)
	$(call run_yosys,$(DETECTOR_ENV),synth,$(DETECTOR_BUILD)/logs/synth.log)

$(DETECTOR_BUILD)/scan.odb: $(call hashes,$(DETECTOR_BUILD)/synth.v flow/scan.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),scan,$(DETECTOR_BUILD)/logs/scan.log)

$(DETECTOR_BUILD)/floorplan.odb: $(call hashes,$(DETECTOR_BUILD)/scan.odb flow/floorplan.tcl \
		$(DETECTOR_DIR)/floorplan.tcl $(DETECTOR_DIR)/macros.tcl $(DETECTOR_DIR)/pins.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),floorplan,$(DETECTOR_BUILD)/logs/floorplan.log)

$(DETECTOR_BUILD)/pdn.odb: $(call hashes,$(DETECTOR_BUILD)/floorplan.odb flow/pdn.tcl $(DETECTOR_DIR)/pdn.tcl) \
		$(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),pdn,$(DETECTOR_BUILD)/logs/pdn.log)

$(DETECTOR_BUILD)/gpl.odb: $(call hashes,$(DETECTOR_BUILD)/pdn.odb flow/gpl.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),gpl,$(DETECTOR_BUILD)/logs/gpl.log)

$(DETECTOR_BUILD)/resize.odb: $(call hashes,$(DETECTOR_BUILD)/gpl.odb flow/resize.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),resize,$(DETECTOR_BUILD)/logs/resize.log)

$(DETECTOR_BUILD)/place.odb: $(call hashes,$(DETECTOR_BUILD)/resize.odb flow/dpl.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV),dpl,$(DETECTOR_BUILD)/logs/dpl.log)

$(DETECTOR_BUILD)/reports/place.rpt: $(call hashes,$(DETECTOR_BUILD)/place.odb flow/report.tcl) $(DETECTOR_STAGE_INPUTS)
	$(call run_openroad,$(DETECTOR_ENV) STAGE=place,report,$(DETECTOR_BUILD)/logs/report_place.log)

# clock tree to gds
# these stages repair and report at the slow and the fast corner
DETECTOR_LIBS_FAST := $(call macro_libs,$(DETECTOR_MACROS),$(MACRO_CORNER_FAST))
DETECTOR_LIBS_TYP := $(call macro_libs,$(DETECTOR_MACROS),$(MACRO_CORNER_TYP))
DETECTOR_RCX := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
DETECTOR_CORNERS_ENV = $(DETECTOR_ENV) CORNERS="slow fast" RCX_RULES=$(DETECTOR_RCX) \
	MACRO_LIBS_SLOW="$(DETECTOR_LIBS)" MACRO_LIBS_FAST="$(DETECTOR_LIBS_FAST)"
DETECTOR_CORNERS_INPUTS := $(DETECTOR_STAGE_INPUTS) $(call hashes,flow/figures.tcl) $(DETECTOR_LIBS_FAST)

$(DETECTOR_BUILD)/cts.odb: $(call hashes,$(DETECTOR_BUILD)/place.odb flow/cts.tcl) $(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV),cts,$(DETECTOR_BUILD)/logs/cts.log)

$(DETECTOR_BUILD)/grt.odb: $(call hashes,$(DETECTOR_BUILD)/cts.odb flow/grt.tcl) $(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV),grt,$(DETECTOR_BUILD)/logs/grt.log)

$(DETECTOR_BUILD)/drt.odb: $(call hashes,$(DETECTOR_BUILD)/grt.odb flow/drt.tcl) $(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV),drt,$(DETECTOR_BUILD)/logs/drt.log)

# repair on the extracted wires
$(DETECTOR_BUILD)/drt.spef: $(call hashes,$(DETECTOR_BUILD)/drt.odb flow/extract.tcl) $(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV) STAGE=drt,extract,$(DETECTOR_BUILD)/logs/extract_drt.log)

$(DETECTOR_BUILD)/eco.odb: $(call hashes,$(DETECTOR_BUILD)/drt.odb $(DETECTOR_BUILD)/drt.spef flow/eco.tcl flow/port_diodes.tcl) \
		$(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV) SOURCE=drt TARGET=eco,eco,$(DETECTOR_BUILD)/logs/eco.log)

$(DETECTOR_BUILD)/final.odb: $(call hashes,$(DETECTOR_BUILD)/eco.odb flow/fill.tcl) $(DETECTOR_CORNERS_INPUTS)
	$(call run_openroad,$(DETECTOR_CORNERS_ENV),fill,$(DETECTOR_BUILD)/logs/fill.log)

$(DETECTOR_BUILD)/final.def $(DETECTOR_BUILD)/final.v $(DETECTOR_BUILD)/final.spef: $(DETECTOR_BUILD)/final.odb ;

# gds from the routed def and the kit's cell and sram layouts
DETECTOR_CELL_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach macro,$(DETECTOR_MACROS),$(call macro_view,$(macro),gds,.gds))

$(DETECTOR_BUILD)/stream.gds: $(call hashes,$(DETECTOR_BUILD)/final.def flow/gds.py)
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(DETECTOR_BUILD)/final.def -rd top_name=$(DETECTOR) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(DETECTOR_MACROS))" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cells="$(DETECTOR_CELL_GDS)" -rd output=$@ \
		> $(DETECTOR_BUILD)/logs/gds.log 2>&1 || (tail -20 $(DETECTOR_BUILD)/logs/gds.log; false)

# dummy fill
# The fill is drawn in the partition's own cell and leaves TopMetal2 to the
# top, whose supply straps cross the partitions at two phases, so the
# partition's density is judged on the top.
DETECTOR_FILL_LAYERS := activ metal1 metal2 metal3 metal4 metal5 topmetal1

$(DETECTOR_BUILD)/final.gds: $(call hashes,$(DETECTOR_BUILD)/stream.gds flow/fill_density.py)
	$(KLAYOUT) -zz -r flow/fill_density.py -rd input=$(DETECTOR_BUILD)/stream.gds -rd output=$@ \
		-rd topcell=$(DETECTOR) -rd layers="$(DETECTOR_FILL_LAYERS)" -rd keepout="RM_IHPSG13_*" \
		-rd threads=$(THREADS) > $(DETECTOR_BUILD)/logs/density_fill.log 2>&1 \
		|| (tail -20 $(DETECTOR_BUILD)/logs/density_fill.log; false)

$(DETECTOR_BUILD)/reports/final.png: $(call hashes,$(DETECTOR_BUILD)/stream.gds flow/layout_image.py)
	$(KLAYOUT) -zz -r flow/layout_image.py -rd layout=$(DETECTOR_BUILD)/stream.gds -rd image=$@ \
		-rd width=900 -rd height=600

# views for the top, one corner a session
# the models come from the partition's clock alone, without the port budgets
# and their driving cells
detector_view_env = $(DETECTOR_ENV) SDC_FILES= CORNERS=$(1) MACRO_LIBS_SLOW="$(DETECTOR_LIBS)" \
	MACRO_LIBS_TYP="$(DETECTOR_LIBS_TYP)" MACRO_LIBS_FAST="$(DETECTOR_LIBS_FAST)"

$(DETECTOR_VIEWS)/sdl_detector.lef: $(call hashes,$(DETECTOR_BUILD)/final.odb flow/views.tcl flow/abstract_antenna.tcl flow/figures.tcl \
		$(FLOW_COMMON) $(DETECTOR_SETTINGS)) $(DETECTOR_LIBS) $(DETECTOR_LIBS_TYP) $(DETECTOR_LIBS_FAST)
	$(call run_openroad,$(call detector_view_env,slow),views,$(DETECTOR_BUILD)/logs/views_slow.log)
	$(call run_openroad,$(call detector_view_env,typ),views,$(DETECTOR_BUILD)/logs/views_typ.log)
	$(call run_openroad,$(call detector_view_env,fast),views,$(DETECTOR_BUILD)/logs/views_fast.log)

$(foreach corner,slow typ fast,$(DETECTOR_VIEWS)/sdl_detector_$(corner).lib $(DETECTOR_VIEWS)/sdl_detector_$(corner).spef) \
	$(DETECTOR_VIEWS)/sdl_detector.v: \
	$(DETECTOR_VIEWS)/sdl_detector.lef ;

# floorplan and scan targets
DETECTOR_CHECK = env $(DETECTOR_ENV) openroad -python -no_splash -exit scripts/check_floorplan.py

check-floorplan-detector: $(DETECTOR_BUILD)/gpl.odb
	$(DETECTOR_CHECK) $<

check-placed-detector: $(DETECTOR_BUILD)/place.odb
	$(DETECTOR_CHECK) $< --legal

# a deliberately wrong setting must fail the check on that item
check-floorplan-detector-bad: $(DETECTOR_BUILD)/gpl.odb
	$(DETECTOR_CHECK) $< --set top_signal_layer=TopMetal1 > $(DETECTOR_BUILD)/logs/check_bad.log; \
		test $$? -eq 1 && grep -q "^FAIL setting top_signal_layer" $(DETECTOR_BUILD)/logs/check_bad.log

# constraints and taps before routing
early-detector: $(DETECTOR_BUILD)/place.odb
	signoff run signoff/$(DETECTOR).toml -j $(THREADS) --early $< --out build/signoff/det_early

# full sign-off of the routed partition
signoff-detector: route-detector
	signoff run signoff/$(DETECTOR).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) --out build/signoff/$(DETECTOR)

clean-detector:
	rm -rf $(DETECTOR_BUILD) $(HASH_DIR)/$(DETECTOR_BUILD)
