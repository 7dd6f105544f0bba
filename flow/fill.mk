# dummy fill
# Each level's GDS with fill for the kit's density rules, beside the GDS that
# sign-off judges. The partition's fill is in its own cell and leaves
# TopMetal2 to the top, whose supply straps cross the partitions, so density
# can only be met on the top.
FILL_PARTITION_LAYERS := activ metal1 metal2 metal3 metal4 metal5 topmetal1
FILL_TOP_CELL_GDS := $(filter-out $(PARTITION_GDS),$(TOP_CELL_GDS)) $(DETECTOR_BUILD)/filled.gds

.PHONY: fill
fill: $(DETECTOR_BUILD)/filled.gds $(TOP_BUILD)/filled.gds

$(DETECTOR_BUILD)/filled.gds: $(call hashes,$(DETECTOR_BUILD)/final.gds flow/fill_density.py)
	$(KLAYOUT) -zz -r flow/fill_density.py -rd input=$(DETECTOR_BUILD)/final.gds -rd output=$@ \
		-rd topcell=$(DETECTOR) -rd layers="$(FILL_PARTITION_LAYERS)" -rd keepout="RM_IHPSG13_*" \
		-rd threads=$(THREADS) > $(DETECTOR_BUILD)/logs/density_fill.log 2>&1 \
		|| (tail -20 $(DETECTOR_BUILD)/logs/density_fill.log; false)

# the top is streamed again with the filled partition and then filled around
# the partitions and the srams, and over the partitions on TopMetal2
$(TOP_BUILD)/stream_filled.gds: $(call hashes,$(TOP_BUILD)/final.def flow/gds.py $(DETECTOR_BUILD)/filled.gds \
		$(PARTITION_LEF))
	$(KLAYOUT) -zz -r flow/gds.py -rd design=$(TOP_BUILD)/final.def -rd top_name=$(TOP) \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $(call macro_lefs,$(TOP_MACROS)) $(abspath $(PARTITION_LEF))" \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cells="$(FILL_TOP_CELL_GDS)" -rd output=$@ \
		> $(TOP_BUILD)/logs/gds_filled.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/gds_filled.log; false)

$(TOP_BUILD)/filled.gds: $(call hashes,$(TOP_BUILD)/stream_filled.gds flow/fill_density.py)
	$(KLAYOUT) -zz -r flow/fill_density.py -rd input=$(TOP_BUILD)/stream_filled.gds -rd output=$@ \
		-rd topcell=$(TOP) -rd keepout="RM_IHPSG13_* $(DETECTOR)" -rd threads=$(THREADS) \
		> $(TOP_BUILD)/logs/density_fill.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/density_fill.log; false)
