# ------------------------------------------------------------------------------
# eco.mk  Metal-only ECO round on the final layout
# ------------------------------------------------------------------------------

# The files of the three-lane level are named after it, since it shares the
# 850 MHz grade.
ECO_STEM     := $(if $(filter dser3,$(LEVEL)),dser3,$(GRADE))
BUILD_ECO    := build/eco$(GRADE_SUFFIX)
ECO_PATCH    ?= eco/trial_$(ECO_STEM).patch
ECO_BASE     ?= eco/base_$(ECO_STEM).sha256
ECO_CONFIG   := signoff/$(TOP)$(GRADE_SUFFIX)_eco.toml
ECO_BAD      := tests/cases/eco_bad
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: eco eco-trial eco-signoff eco-margin eco-bad

# ------------------------------------------------------------------------------
# Round
# ------------------------------------------------------------------------------
# A patch is written against one final layout, so the round refuses any other:
# the DEF's digest must be the one recorded for the grade.

$(BUILD_ECO)/eco.stamp: $(BUILD)/11_final.odb flow/eco.tcl $(FLOW_COMMON) $(ECO_PATCH) $(ECO_BASE) FORCE
	$(stamp)

$(BUILD_ECO)/eco.odb: $(BUILD_ECO)/eco.stamp
	@recorded=$$(grep -v '^#' $(ECO_BASE) | head -1 | cut -d' ' -f1); found=$$(sha256sum $(BUILD)/11_final.def | cut -d' ' -f1); \
	if [ "$$recorded" != "$$found" ]; then \
		echo "eco: $(BUILD)/11_final.def is not the layout that $(ECO_BASE) records, so the patch is not applied"; \
		echo "eco: recorded $$recorded"; \
		echo "eco: found    $$found"; \
		exit 1; \
	fi
	ECO_PATCH=$(ECO_PATCH) FLOW_STAGE=eco FLOW_INPUT=$(BUILD)/11_final.odb FLOW_OUTPUT=$@ FLOW_SDC=$(SDC) \
		FLOW_THREADS=$(THREADS) $(call pnr_run,flow/run.tcl) > $(BUILD_ECO)/eco.log 2>&1 \
		|| (grep '^eco:' $(BUILD_ECO)/eco.log; tail -5 $(BUILD_ECO)/eco.log; rm -f $@; exit 1)
	@grep -E '^(eco:|worst slack|tns)' $(BUILD_ECO)/eco.log

$(BUILD_ECO)/eco.gds: $(BUILD_ECO)/eco.odb flow/gds.py
	$(call gds_run,flow/gds.py,$(BUILD_ECO)/eco.def,$@,$(GDS_LEFS)) > $(BUILD_ECO)/gds.log 2>&1 \
		|| (tail -20 $(BUILD_ECO)/gds.log; rm -f $@; exit 1)

eco: $(BUILD_ECO)/eco.gds

# ------------------------------------------------------------------------------
# Trial patch and base digest
# ------------------------------------------------------------------------------
# make eco-trial writes the grade's trial patch, a spare inverter pair in
# series on a net with ample slack, and the digest of the final DEF that every
# later patch is written against. Both are committed in eco/, so it is run
# only when a new final layout becomes the base of the metal-only changes.

ECO_RULER := $(shell printf '%078d' 0 | tr 0 -)

eco-trial: $(BUILD)/11_final.odb flow/eco_trial.tcl
	@mkdir -p $(BUILD_ECO)
	TRIAL_DB=$(BUILD)/11_final.odb TRIAL_SPEF=$(BUILD)/11_final.spef TRIAL_PATCH=eco/trial_$(ECO_STEM).patch \
		TRIAL_LEVEL="$(LEVEL_TITLE)" FLOW_THREADS=$(THREADS) $(call pnr_run,flow/eco_trial.tcl) > $(BUILD_ECO)/trial.log 2>&1 \
		|| (tail -20 $(BUILD_ECO)/trial.log; exit 1)
	@grep '^eco_trial:' $(BUILD_ECO)/trial.log
	@{ echo "# $(ECO_RULER)"; echo "# $(notdir $(ECO_BASE))  Final DEF that the $(LEVEL_TITLE) patches are written for"; \
		echo "# $(ECO_RULER)"; echo "# Written by make eco-trial"; sha256sum $(BUILD)/11_final.def; } > $(ECO_BASE)
	@echo "eco-trial: $(ECO_BASE) records $$(grep -v '^#' $(ECO_BASE))"

# ------------------------------------------------------------------------------
# Sign-off of the round
# ------------------------------------------------------------------------------
# The chain of the round is the sign-off section of the Makefile with
# LAYOUT=eco: the command under the round's configuration, then every check
# of the project's own on the patched netlist and layout.

eco-signoff:
	@$(MAKE) --no-print-directory signoff-layout LAYOUT=eco

# ------------------------------------------------------------------------------
# Margin through the nets of a patch
# ------------------------------------------------------------------------------
# ECO_NET names nets of the final layout that a patch cuts or loads, and the
# nets that it adds once the round has run. Each mode is timed on the stage's
# extracted wires, the final layout by default and the round's with
# ECO_MARGIN=round.

ECO_MARGIN     ?= base
ECO_MARGIN_DB   = $(if $(filter round,$(ECO_MARGIN)),$(BUILD_ECO)/eco.odb,$(BUILD)/11_final.odb)
ECO_MARGIN_SPEF = $(if $(filter round,$(ECO_MARGIN)),$(BUILD_ECO)/eco.spef,$(BUILD)/11_final.spef)
ECO_MARGIN_OUT  = $(BUILD_ECO)/margin_$(ECO_MARGIN)

eco-margin: $(ECO_MARGIN_DB)
	@test -n "$(ECO_NET)" || (echo "eco-margin: ECO_NET must name nets of $(ECO_MARGIN_DB)"; exit 1)
	@mkdir -p $(ECO_MARGIN_OUT)
	@for mode in func mbist shift; do \
		REPORT_DB=$(ECO_MARGIN_DB) REPORT_SDC=constraints/$$mode.sdc REPORT_SPEF=$(ECO_MARGIN_SPEF) REPORT_THROUGH='$(ECO_NET)' \
			FLOW_THREADS=$(THREADS) $(call pnr_run,flow/report.tcl) > $(ECO_MARGIN_OUT)/$$mode.txt 2>&1 \
			|| (tail -20 $(ECO_MARGIN_OUT)/$$mode.txt; exit 1) || exit 1; \
		echo "eco-margin: $$mode in $(ECO_MARGIN_OUT)/$$mode.txt"; \
	done
	@python3 scripts/eco_margins.py $(ECO_MARGIN_OUT) --nets '$(ECO_NET)' > $(ECO_MARGIN_OUT)/table.txt || (cat $(ECO_MARGIN_OUT)/table.txt; exit 1)
	@cat $(ECO_MARGIN_OUT)/table.txt

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------
# The round must refuse a layout with another digest and every patch in the
# bad case folder, each with the message that its "expect:" line gives.

eco-bad: $(BUILD)/11_final.odb
	@mkdir -p $(BUILD_ECO)/bad
	@$(MAKE) --no-print-directory -o $(BUILD)/11_final.odb eco ECO_BASE=$(ECO_BAD)/base.sha256 BUILD_ECO=$(BUILD_ECO)/bad/base \
		> $(BUILD_ECO)/bad/base.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q 'is not the layout that' $(BUILD_ECO)/bad/base.log; then \
		echo "eco-bad: another layout's digest was refused as it must"; \
	else \
		echo "eco-bad: another layout's digest was not refused"; exit 1; \
	fi
	@for patch in $(ECO_BAD)/*.patch; do \
		name=$$(basename $$patch .patch); \
		expect=$$(sed -n 's/^# expect: //p' $$patch); \
		test -n "$$expect" || { echo "eco-bad: $$patch has no expect line"; exit 1; }; \
		$(MAKE) --no-print-directory -o $(BUILD)/11_final.odb $(BUILD_ECO)/bad/$$name/eco.odb ECO_PATCH=$$patch BUILD_ECO=$(BUILD_ECO)/bad/$$name \
			> $(BUILD_ECO)/bad/$$name.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ] && grep -q -F "$$expect" $(BUILD_ECO)/bad/$$name.log; then \
			echo "eco-bad: $$name was refused as it must ($$expect)"; \
		else \
			echo "eco-bad: $$name was not refused with '$$expect'"; exit 1; \
		fi; \
	done

# Views, masks and picture of the round
include scripts/eco_views.mk
