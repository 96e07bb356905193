# LAYOUT PICTURES
# doc/placement.png (standard cells by unit) and doc/density.png (cell density per bin) are
# generated from the final layout by these rules and committed, with the outline's suffix for
# the derivative. PICTURE_DEF can point at the final DEF of a finished run, which is then read
# as it is and not remade, or at a placed DEF.
PICTURE_DEF ?= $(BUILD)/final/$(TOP).def
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF)
picture_stage = $(if $(findstring /place/,$(PICTURE_DEF)),Placed,Final)
picture_caption = $(picture_stage) layout of $(TOP)$(PICTURE_OUTLINE), drawn by make $(1) at commit $(shell git rev-parse --short HEAD)

$(BUILD)/pictures/placement.mvg: $(PICTURE_DEF) scripts/layout_pictures.py
	@mkdir -p $(@D)
	python3 scripts/layout_pictures.py units --def $< --lef $(PICTURE_LEFS) --out $@ \
	    --caption "$(call picture_caption,doc/placement$(PICTURE_SUFFIX).png)"

$(BUILD)/pictures/density.mvg: $(PICTURE_DEF) scripts/layout_pictures.py
	@mkdir -p $(@D)
	python3 scripts/layout_pictures.py density --def $< --lef $(PICTURE_LEFS) --out $@ \
	    --caption "$(call picture_caption,doc/density$(PICTURE_SUFFIX).png)"

doc/placement$(PICTURE_SUFFIX).png doc/density$(PICTURE_SUFFIX).png: doc/%$(PICTURE_SUFFIX).png: $(BUILD)/pictures/%.mvg
	convert +antialias mvg:$< -colors 64 -strip PNG8:$@
