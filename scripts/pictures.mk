# pictures for the documents, from the final layout and its sign-off run
PICTURE_DIR          ?= build/pictures
IR_MAP               ?= doc/ir_map.png
IR_MAP_RUN           ?= closure-route
LAYOUT_PICTURE       ?= doc/layout.png
LAYOUT_PICTURE_WIDTH ?= 1200

.PHONY: pictures ir-map layout-picture
pictures: ir-map layout-picture

ir-map:
	python3 scripts/ir_map.py --signoff $(SIGNOFF_DIR) --def $(FINAL_DEF) --config $(SIGNOFF_CONFIG) \
	  --lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) --run $(IR_MAP_RUN) --output $(IR_MAP)

# drawn at full width, then reduced to a 32-colour palette to keep the file small
layout-picture:
	$(MAKE) layout-image IMAGE_DEF=$(FINAL_DEF) IMAGE=$(PICTURE_DIR)/layout.png IMAGE_WIDTH=2400
	magick $(PICTURE_DIR)/layout.png -resize $(LAYOUT_PICTURE_WIDTH)x -colors 32 $(LAYOUT_PICTURE)
