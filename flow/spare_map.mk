# =============================================================================
#  spare_map.mk : spare-cell maps of both final layouts
# =============================================================================

# Each map lists every spare cell of a level with its place, clock, scan
# position and tie net, from the final database or from SPARE_MAP_STAGE.
# The log stays beside the map, so that a map of a finished layout writes
# into its reports folder alone.
SPARE_MAP_POD  = $(call layout_reports,ribble_pod)/spare_map_6_final.csv
SPARE_MAP_TOP  = $(TOP_WORK)/reports/$(PLATFORM)/ribble_sce/$(TOP_VARIANT)/spare_map_6_final.csv

.PHONY: spare-map-pod spare-map-top

spare-map-pod:
	$(call layout_script,ribble_pod,scripts/spare_map.tcl) LOG_DIR=$(dir $(SPARE_MAP_POD)) SPARE_USED=

spare-map-top:
	$(call layout_script,ribble_sce,scripts/spare_map.tcl) FLOW_VARIANT=$(TOP_VARIANT) \
	  LOG_DIR=$(dir $(SPARE_MAP_TOP)) SPARE_USED="$(SPARE_USED)"

# Pictures of both final layouts with the spare groups coloured by domain
SPARE_IMAGE_LEFS = $(KIT_LEF) $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                   $(KIT_DIR)/lef/fakeram_256x64.lef $(POD_VIEWS)/ribble_pod.lef

.PHONY: image-spares

image-spares:
	python3 scripts/draw_spares.py --def $(POD_RESULTS)/6_final.def \
	  $(foreach lef,$(SPARE_IMAGE_LEFS),--lef $(lef)) --out doc/images/ribble_pod_spares.png
	python3 scripts/draw_spares.py --def $(TOP_RESULTS)/6_final.def \
	  $(foreach lef,$(SPARE_IMAGE_LEFS),--lef $(lef)) --out doc/images/ribble_sce_spares.png
