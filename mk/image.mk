# layout picture of any stage: make image STAGE=placed
STAGE ?= placed

.PHONY: image
image: $(BUILD_DIR)/$(STAGE).odb
	@mkdir -p $(REPORTS)
	QT_QPA_PLATFORM=offscreen IMAGE_DB=$< IMAGE_PNG=$(REPORTS)/$(STAGE)_small.png \
	  openroad -no_init -no_splash -exit scripts/layout_image.tcl
