# ------------------------------------------------------------------------------
# Makefile  Synthesis, layout, views and sign-off of the block
# ------------------------------------------------------------------------------

include tools/tools.mk

TOP     := dser
BUILD   := build/flow
SYNTHED := $(BUILD)/synth
# The sources are those that sign-off reads, in the order it reads them.
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST ?= $(SYNTHED)/$(TOP).v
# Synthesis and layout close func and mbist together; sign-off reads each mode.
SDC     := constraints/merged.sdc
SIGNOFF_CONFIG := signoff/$(TOP).toml

.PHONY: all synth floorplan place cts route final timing clocks picture views signoff early test clean FORCE
all: place

# Equivalence, scan, four-state and floorplan checks
include tools/equiv.mk
include scripts/checks.mk

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hashes of a step's inputs and is rewritten only when they
# change, so a step reruns after an edit and not after a touch or a checkout.

define stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/run.tcl flow/setup.tcl flow/kit.tcl $(wildcard constraints/*.sdc)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(SYNTHED)/inputs.stamp: $(SOURCES) tools/synth.tcl flow/kit.tcl $(wildcard constraints/*.sdc) FORCE
	$(stamp)

$(SYNTHED)/$(TOP).v: $(SYNTHED)/inputs.stamp
	$(call synth_run,$(TOP),$(SDC),$(SYNTHED),$(SOURCES)) > $(SYNTHED)/synth.log 2>&1 \
		|| (tail -20 $(SYNTHED)/synth.log; exit 1)
	@$(call synth_summary,$(SYNTHED)/synth.log)

synth: $(SYNTHED)/$(TOP).v

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------
# Each stage starts from the one before it and writes a database and a DEF.
# The grid comes ahead of the pins, so that no pin lands beside a strap.

# $(call stage,NUMBER_NAME,SCRIPT,INPUT[,MORE_INPUTS[,VARIABLES]])
define stage
$(BUILD)/$(1).stamp: $(3) flow/$(2).tcl $(FLOW_COMMON) $(4) FORCE
	$$(stamp)

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	FLOW_STAGE=$(2) FLOW_INPUT=$(3) FLOW_OUTPUT=$$@ FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) $(5) \
		$$(call pnr_run,flow/run.tcl) > $(BUILD)/$(1).log 2>&1 || (tail -20 $(BUILD)/$(1).log; rm -f $$@; exit 1)
endef

$(eval $(call stage,1_floorplan,floorplan,$(NETLIST)))
$(eval $(call stage,2_macros,macros,$(BUILD)/1_floorplan.odb))
$(eval $(call stage,3_grid,grid,$(BUILD)/2_macros.odb))
$(eval $(call stage,4_pins,pins,$(BUILD)/3_grid.odb))
$(eval $(call stage,5_scan_swap,scan_hook,$(BUILD)/4_pins.odb,$(wildcard flow/scan_swap.tcl),FLOW_SCAN=scan_swap))
$(eval $(call stage,6_global_place,place_global,$(BUILD)/5_scan_swap.odb))
$(eval $(call stage,7_scan_stitch,scan_hook,$(BUILD)/6_global_place.odb,$(wildcard flow/scan_stitch.tcl),FLOW_SCAN=scan_stitch))
$(eval $(call stage,8_place,place_detail,$(BUILD)/7_scan_stitch.odb))
$(eval $(call stage,9_cts,cts,$(BUILD)/8_place.odb))
$(eval $(call stage,9_shift_hold,shift_hold,$(BUILD)/9_cts.odb,constraints/shift.sdc,FLOW_SDC=constraints/shift.sdc))
$(eval $(call stage,10_route,route,$(BUILD)/9_shift_hold.odb))
$(eval $(call stage,11_final,final,$(BUILD)/10_route.odb))

floorplan: $(BUILD)/4_pins.odb
place:     $(BUILD)/8_place.odb
cts:       $(BUILD)/9_shift_hold.odb
route:     $(BUILD)/10_route.odb
final:     $(BUILD)/11_final.odb

# ------------------------------------------------------------------------------
# Timing of a stage in each mode
# ------------------------------------------------------------------------------

TIMING_STAGE ?= 8_place
TIMING_SPEF   = $(if $(filter 11_final,$(TIMING_STAGE)),$(BUILD)/11_final.spef)

$(BUILD)/$(TIMING_STAGE)_timing_%.txt: $(BUILD)/$(TIMING_STAGE).odb flow/report.tcl constraints/%.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_SPEF=$(TIMING_SPEF) FLOW_THREADS=$(THREADS) \
		$(call pnr_run,flow/report.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)

timing: $(foreach mode,func mbist shift,$(BUILD)/$(TIMING_STAGE)_timing_$(mode).txt)

# ------------------------------------------------------------------------------
# Clock insertion delay and skew by edge
# ------------------------------------------------------------------------------
# From the routed stage on, the wires come from its extracted parasitics.

CLOCK_STAGE ?= 9_cts
CLOCK_SPEF   = $(if $(filter 11_final,$(CLOCK_STAGE)),$(BUILD)/11_final.spef)

$(BUILD)/$(CLOCK_STAGE)_clocks_%.txt: $(BUILD)/$(CLOCK_STAGE).odb scripts/clock_report.tcl constraints/%.sdc
	REPORT_DB=$< REPORT_SDC=constraints/$*.sdc REPORT_SPEF=$(CLOCK_SPEF) FLOW_THREADS=$(THREADS) \
		$(call pnr_run,scripts/clock_report.tcl) > $@ 2>&1 || (tail -20 $@; exit 1)

clocks: $(foreach mode,func shift,$(BUILD)/$(CLOCK_STAGE)_clocks_$(mode).txt)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= 11_final

$(BUILD)/$(PICTURE_STAGE).png: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$@ $(call viewer_run,flow/picture.tcl) > $(BUILD)/picture.log 2>&1

# The README's picture is the routed layout in 32 colours, to keep it small.
doc/layout.png: $(BUILD)/11_final.png
	$(call image_pack,$<,$@)

picture: $(BUILD)/$(PICTURE_STAGE).png $(if $(filter 11_final,$(PICTURE_STAGE)),doc/layout.png)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Netlist, abstract, SDC, SPEF and each corner's Liberty, one run a corner,
# and the GDS merged from the final DEF.

VIEWS     := build/views
GDS_LEFS   = $(shell tclsh flow/kit_lefs.tcl)

$(VIEWS)/dser_%.lib: $(BUILD)/11_final.odb flow/views.tcl
	@mkdir -p $(VIEWS)
	VIEWS_DB=$< VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$* FLOW_SDC=$(SDC) FLOW_THREADS=$(THREADS) \
		$(call pnr_run,flow/views.tcl) > $(VIEWS)/views_$*.log 2>&1 || (tail -20 $(VIEWS)/views_$*.log; exit 1)

$(BUILD)/dser.gds: $(BUILD)/11_final.odb flow/gds.py
	$(call gds_run,flow/gds.py,$(BUILD)/11_final.def,$@,$(GDS_LEFS)) > $(BUILD)/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/gds.log; exit 1)

views: $(VIEWS)/dser_ss.lib $(VIEWS)/dser_ff.lib $(BUILD)/dser.gds
	cp $(BUILD)/dser.gds $(VIEWS)/dser.gds

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

early: $(BUILD)/8_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/8_place.def -j $(THREADS)

# The whole sign-off: the command on the final database and GDS, then every
# check of the project's own on the final layout, in that order. The checks
# run whatever the verdict, and the target passes only with SIGNOFF PASS and
# every check passed. SIGNOFF_ARGS goes to the command (for example --record).
SIGNOFF_ARGS ?=

.PHONY: signoff-command

signoff-command: $(BUILD)/11_final.odb $(BUILD)/dser.gds synth
	@mkdir -p $(FINAL_CHECKS)
	@rm -f $(FINAL_CHECKS)/signoff.log $(FINAL_CHECKS)/verdict.txt
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(FINAL_CHECKS)/signoff.log
	@grep '^SIGNOFF ' $(FINAL_CHECKS)/signoff.log | tail -1 > $(FINAL_CHECKS)/verdict.txt || true

# The command can take most of the machine's memory, so the checks wait for it
# even under -j.
.NOTPARALLEL: signoff

signoff: FINAL_KEEP_GOING := 1
signoff: signoff-command $(FINAL_CHECK_TARGETS)
	@verdict=$$(cut -d' ' -f1-2 $(FINAL_CHECKS)/verdict.txt 2>/dev/null); passed=0; failed=; \
	for check in $(FINAL_CHECK_TARGETS); do \
		if [ "$$(cat $(FINAL_CHECKS)/$$check.status 2>/dev/null)" = pass ]; then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	echo "make signoff: $${verdict:-no verdict} from the command, $$passed of $(words $(FINAL_CHECK_TARGETS)) own checks passed$${failed:+, failed:$$failed}"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$failed" ]

# The checks that CI runs on the layout through placement
test:
	scripts/test.sh

clean:
	rm -rf $(BUILD)
