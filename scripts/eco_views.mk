# ------------------------------------------------------------------------------
# eco_views.mk  Views, masks and picture of the metal-only round
# ------------------------------------------------------------------------------

ECO_VIEWS     := build/views_eco$(GRADE_SUFFIX)
ECO_MASKS_BAD := $(BUILD_ECO)/masks_bad
GRADE_NAME    := $(subst mhz, MHz,$(subst ghz, GHz,$(GRADE)))
LEVEL_TITLE   := $(if $(filter dser3,$(LEVEL)),three-lane level,$(GRADE_NAME) grade)

# The layer comparison and its bad copy need Python with the klayout module.
LAYOUT_PYTHON ?= $(PYTHON_EXE)
KIT_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap

.PHONY: eco-views eco-readback eco-masks eco-masks-bad eco-picture layout-python

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views section of the Makefile runs again on the round's database, DEF
# and GDS, so the patched views are written exactly as the released ones.

ECO_VIEWS_VARS = VIEWS=$(ECO_VIEWS) VIEWS_DB=$(BUILD_ECO)/eco.odb VIEWS_DEF=$(BUILD_ECO)/eco.def VIEWS_GDS=$(BUILD_ECO)/eco.gds

eco-views: $(BUILD_ECO)/eco.gds
	$(MAKE) --no-print-directory views $(ECO_VIEWS_VARS)

# The patched timing models are read back as the released ones are.
eco-readback: $(BUILD_ECO)/eco.gds
	$(MAKE) --no-print-directory liberty-readback $(ECO_VIEWS_VARS)

# ------------------------------------------------------------------------------
# Mask layers
# ------------------------------------------------------------------------------
# Every layer of the released and the patched GDS is compared flat. A change
# to a base layer, to a cell of the kit or to a placement fails. The
# comparison runs on every call, so a failed one never leaves a table that
# make would take as current.

# $(call masks_compare,PATCHED,TABLE,LOG)
masks_compare = $(LAYOUT_PYTHON) scripts/compare_masks.py --base $(BUILD)/dser.gds --patched $(1) \
	--layer-map $(KIT_LAYER_MAP) --threads $(THREADS) --out $(2) > $(3) 2>&1

layout-python:
	@test -n "$(LAYOUT_PYTHON)" || (echo "masks: no Python with the klayout module (set PYTHON_EXE or LAYOUT_PYTHON): FAIL"; exit 1)

eco-masks: $(BUILD)/dser.gds $(BUILD_ECO)/eco.gds layout-python
	@rm -f $(BUILD_ECO)/masks.txt
	@$(call masks_compare,$(BUILD_ECO)/eco.gds,$(BUILD_ECO)/masks.txt,$(BUILD_ECO)/masks.log); status=$$?; \
	cat $(BUILD_ECO)/masks.log; exit $$status

# The comparison must fail on a copy of the patched GDS in which one active
# shape of the inverter cell is moved by one fin pitch.
eco-masks-bad: $(BUILD)/dser.gds $(BUILD_ECO)/eco.gds layout-python
	@mkdir -p $(ECO_MASKS_BAD)
	$(LAYOUT_PYTHON) scripts/mask_bad_copy.py --gds $(BUILD_ECO)/eco.gds --out $(ECO_MASKS_BAD)/eco.gds \
		--cell INVx2_ASAP7_75t_R --layer 11/0 --shift-um 0.054
	@$(call masks_compare,$(ECO_MASKS_BAD)/eco.gds,$(ECO_MASKS_BAD)/masks.txt,$(ECO_MASKS_BAD)/masks.log); status=$$?; \
	grep -E '^(11/0|layers changed|cells changed|placements changed|masks:)' $(ECO_MASKS_BAD)/masks.log; \
	if [ $$status -eq 1 ] && grep -q -E '^masks: base layers changed: 11/0 Active drawing; 1 cells changed: FAIL$$' $(ECO_MASKS_BAD)/masks.log; then \
		echo "eco-masks-bad: the moved active shape failed the comparison as it must"; \
	else \
		echo "eco-masks-bad: the moved active shape was not failed on its layer and cell (exit $$status)"; exit 1; \
	fi
	@rm -f $(ECO_MASKS_BAD)/eco.gds

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
# The spares used and the nets laid again over the block outline, with a
# magnified window. The round's log beside its DEF names the touched nets. The
# picture is named after the patch, without its grade or level.

ECO_PICTURE       := doc/eco_$(patsubst %_$(ECO_STEM),%,$(basename $(notdir $(ECO_PATCH))))$(GRADE_SUFFIX).png
ECO_PICTURE_TITLE := Metal-only round, $(if $(filter dser3,$(LEVEL)),three lanes $(GRADE_NAME),$(GRADE_NAME)), $(ECO_PATCH)

$(BUILD_ECO)/eco.png: $(BUILD_ECO)/eco.odb flow/eco_picture.py $(ECO_PATCH)
	$(call drawing_run,flow/eco_picture.py,$(BUILD_ECO)/eco.def,$@,$(GDS_LEFS),$(ECO_PATCH),$(ECO_PICTURE_TITLE)) \
		> $(BUILD_ECO)/picture.log 2>&1 || (tail -20 $(BUILD_ECO)/picture.log; rm -f $@; exit 1)
	@grep '^picture:' $(BUILD_ECO)/picture.log

$(ECO_PICTURE): $(BUILD_ECO)/eco.png
	$(call image_pack,$<,$@)

eco-picture: $(ECO_PICTURE)
