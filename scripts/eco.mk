# ------------------------------------------------------------------------------
# eco.mk  Metal-only ECO round on the final layout
# ------------------------------------------------------------------------------

BUILD_ECO    := build/eco$(GRADE_SUFFIX)
ECO_PATCH    ?= eco/enum_kind_$(GRADE).patch
ECO_BASE     ?= eco/base_$(GRADE).sha256
ECO_CONFIG   := signoff/$(TOP)$(GRADE_SUFFIX)_eco.toml
ECO_BAD      := tests/cases/eco_bad
SIGNOFF_JOBS ?= $(THREADS)

.PHONY: eco eco-rtl eco-synth eco-signoff eco-margin eco-bad

# ------------------------------------------------------------------------------
# Changed RTL
# ------------------------------------------------------------------------------
# The change of function is a patch to a copy of rtl/, so that rtl/ keeps the
# released design. The copy is made again whenever rtl/ or the patch changes,
# which also carries a fault planted in rtl/ into the copy.

ECO_RTL_PATCH := eco/enum_kind_rtl.patch
ECO_RTL       := build/eco_rtl
ECO_SOURCES   := $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(SOURCES))
ECO_SYNTHED   := $(ECO_RTL)/synth$(GRADE_SUFFIX)
ECO_DESIGN    := $(ECO_RTL)/design$(GRADE_SUFFIX).json

$(ECO_RTL)/rtl.stamp: $(SOURCES) $(ECO_RTL_PATCH) FORCE
	$(stamp)

$(ECO_RTL)/patched: $(ECO_RTL)/rtl.stamp
	rm -rf $(ECO_RTL)/rtl
	mkdir -p $(ECO_RTL)/rtl
	cp $(SOURCES) $(ECO_RTL)/rtl/
	patch -p1 -s -d $(ECO_RTL) < $(ECO_RTL_PATCH)
	@touch $@

$(ECO_SOURCES): $(ECO_RTL)/patched ;

$(ECO_DESIGN): design.json $(GRADE_DESIGN) scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py --design $(or $(GRADE_DESIGN),design.json) --rtl-dir $(ECO_RTL)/rtl --out $@

eco-rtl: $(ECO_RTL)/patched $(ECO_DESIGN)

# The release's synthesis script and settings on the changed copy. Its netlist
# is the reference of the round's equivalence check.
$(ECO_SYNTHED)/inputs.stamp: $(ECO_RTL)/rtl.stamp tools/synth.tcl flow/kit.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(ECO_SYNTHED)/$(TOP).v: $(ECO_SYNTHED)/inputs.stamp $(ECO_RTL)/patched
	$(call synth_run,$(TOP),$(SDC),$(ECO_SYNTHED),$(ECO_SOURCES)) > $(ECO_SYNTHED)/synth.log 2>&1 \
		|| (tail -20 $(ECO_SYNTHED)/synth.log; exit 1)
	@$(call synth_summary,$(ECO_SYNTHED)/synth.log)

eco-synth: $(ECO_SYNTHED)/$(TOP).v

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
# Sign-off of the round
# ------------------------------------------------------------------------------

eco-signoff: $(BUILD_ECO)/eco.gds eco-synth eco-rtl
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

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
