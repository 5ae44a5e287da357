# layout pictures for the documents: the tile's placement and the routed
# layouts
PICTURES = build/pictures
PICTURE_SCRIPTS = flow/common/pictures
PICTURE_THREADS ?= 4

# OpenROAD saves true colour, and a palette image is five to ten times smaller
picture_run = mkdir -p $(PICTURES) && \
	IMAGE_LEFS="$(abspath $(2))" IMAGE_DEF=$(abspath $(3)) IMAGE_PNG=$(abspath $(@:.png=_rgb.png)) IMAGE_WIDTH=$(4) \
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(PICTURE_THREADS) $(PICTURE_SCRIPTS)/$(1) && \
	QT_QPA_PLATFORM=offscreen klayout -b -rd source=$(@:.png=_rgb.png) -rd target=$@ -r $(PICTURE_SCRIPTS)/palette.py && \
	rm $(@:.png=_rgb.png)

PICTURE_COMMON = $(PICTURE_SCRIPTS)/draw.tcl $(PICTURE_SCRIPTS)/palette.py

$(PICTURES)/mle_tile_routed.png: $(call eco_results,tile)/6_final.def $(PICTURE_SCRIPTS)/tile_routed.tcl $(PICTURE_COMMON)
	$(call picture_run,tile_routed.tcl,$(PLATFORM_LEFS),$<,1600)

$(PICTURES)/mle_tile_units.png: $(call flow_results,tile)/3_place.def $(PICTURE_SCRIPTS)/tile_units.tcl $(PICTURE_COMMON)
	$(call picture_run,tile_units.tcl,$(PLATFORM_LEFS),$<,1200)

$(PICTURES)/mle_top_west.png: $(call eco_results,top)/6_final.def $(PICTURE_SCRIPTS)/top_west.tcl $(PICTURE_COMMON)
	$(call picture_run,top_west.tcl,$(PLATFORM_LEFS) $(SRAM_LEF) $(TILE_VIEWS)/mle_tile.lef,$<,1000)

.PHONY: pictures picture-tile-routed picture-tile-units picture-top-west
picture-tile-routed: $(PICTURES)/mle_tile_routed.png
picture-tile-units: $(PICTURES)/mle_tile_units.png
picture-top-west: $(PICTURES)/mle_top_west.png
pictures: picture-tile-routed picture-tile-units picture-top-west
