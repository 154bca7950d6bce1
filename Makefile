# ------------------------------------------------------------------------------
# Makefile  Synthesis, layout, views and sign-off of the block
# ------------------------------------------------------------------------------

include tools/tools.mk

TOP     := dser

# ------------------------------------------------------------------------------
# Level
# ------------------------------------------------------------------------------
# LEVEL selects the sign-off level: dser (850 MHz, two decode lanes),
# dser_1ghz (1 GHz, two lanes) or dser3 (850 MHz, three lanes). GRADE=1ghz
# still names the 1 GHz level. The 850 MHz two-lane level keeps the unsuffixed
# folders and configuration, and the others build and sign off beside it in
# folders named by their suffix (_1ghz, 3). Every tool reads the core period
# from DSER_GRADE and the lane count from DSER_LANES.

LEVEL ?= $(if $(filter 1ghz,$(GRADE)),dser_1ghz,dser)
ifeq ($(filter $(LEVEL),dser dser_1ghz dser3),)
$(error LEVEL must be dser, dser_1ghz or dser3, not $(LEVEL))
endif
LEVEL_GRADE := $(if $(filter dser_1ghz,$(LEVEL)),1ghz,850mhz)
ifneq ($(origin GRADE),undefined)
ifneq ($(GRADE),$(LEVEL_GRADE))
$(error GRADE $(GRADE) does not belong to level $(LEVEL))
endif
endif
GRADE        := $(LEVEL_GRADE)
LANES        := $(if $(filter dser3,$(LEVEL)),3,2)
GRADE_SUFFIX := $(LEVEL:dser%=%)
export DSER_GRADE  := $(GRADE)
export DSER_LANES  := $(LANES)
# The RTL takes two decode lanes unless the lane count is defined.
export RTL_DEFINES := $(if $(filter 3,$(LANES)),DSER_DECODE_LANES=3)

BUILD   := build/flow$(GRADE_SUFFIX)
SYNTHED := $(BUILD)/synth
# The sources are those that sign-off reads, in the order it reads them.
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
NETLIST ?= $(SYNTHED)/$(TOP).v
# Synthesis and layout close func and mbist together; sign-off reads each mode.
SDC     := constraints/merged.sdc
SIGNOFF_CONFIG := signoff/$(TOP)$(GRADE_SUFFIX).toml

.PHONY: all synth floorplan place cts route final timing clocks picture spares-picture views signoff early early-synth test clean FORCE \
	abstract-check abstract-check-bad sdc-check-bad liberty-readback liberty-readback-bad
all: place

# Equivalence, scan, four-state and floorplan checks
include tools/equiv.mk
include scripts/checks.mk
include scripts/power.mk
include scripts/bench3.mk
include scripts/area.mk
include scripts/lockstep.mk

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

FLOW_COMMON := flow/run.tcl flow/setup.tcl flow/kit.tcl $(wildcard flow/grade_*.tcl) $(wildcard flow/*_dser3.tcl) \
	$(wildcard constraints/*.sdc)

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
$(eval $(call stage,7_scan_stitch,scan_hook,$(BUILD)/6_global_place.odb,$(wildcard flow/scan_stitch.tcl),FLOW_SCAN=scan_stitch SCAN_CHAIN_FILE=$(CHAIN_FILE)))
$(eval $(call stage,7_spares,spares,$(BUILD)/7_scan_stitch.odb))
$(eval $(call stage,8_place,place_detail,$(BUILD)/7_spares.odb))
$(eval $(call stage,9_cts,cts,$(BUILD)/8_place.odb))
$(eval $(call stage,9_shift_hold,shift_hold,$(BUILD)/9_cts.odb,constraints/shift.sdc,FLOW_SDC=constraints/shift.sdc))
$(eval $(call stage,10_route,route,$(BUILD)/9_shift_hold.odb))
$(eval $(call stage,10_shift_eco,shift_eco,$(BUILD)/10_route.odb,constraints/shift.sdc tools/layout_repair.tcl,FLOW_SDC=constraints/shift.sdc))
$(eval $(call stage,11_final,final,$(BUILD)/10_shift_eco.odb,tools/layout_repair.tcl))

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

clocks: $(foreach mode,func mbist shift,$(BUILD)/$(CLOCK_STAGE)_clocks_$(mode).txt)

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

PICTURE_STAGE ?= 11_final

$(BUILD)/$(PICTURE_STAGE).png: $(BUILD)/$(PICTURE_STAGE).odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def PICTURE_PNG=$@ $(call viewer_run,flow/picture.tcl) > $(BUILD)/picture.log 2>&1

# The README's picture is the routed layout of the 850 MHz grade in 32
# colours, to keep it small. The 1 GHz grade's goes beside it.
PICTURE_DOC := doc/layout$(GRADE_SUFFIX).png

$(PICTURE_DOC): $(BUILD)/11_final.png
	$(call image_pack,$<,$@)

picture: $(BUILD)/$(PICTURE_STAGE).png $(if $(filter 11_final,$(PICTURE_STAGE)),$(PICTURE_DOC))

# The spare clusters of the final layout, with the other levels' pictures
# beside the 850 MHz one
SPARES_DOC   := doc/spares$(GRADE_SUFFIX).png
SPARES_TITLE := Spare clusters, $(LEVEL), $(subst mhz, MHz,$(subst ghz, GHz,$(GRADE))), 11_final

$(BUILD)/spares.png: $(BUILD)/11_final.odb flow/spares_picture.py
	$(call drawing_run,flow/spares_picture.py,$(BUILD)/11_final.def,$@,$(GDS_LEFS),$(BUILD)/spares.txt,$(SPARES_TITLE)) \
		> $(BUILD)/spares_picture.log 2>&1 || (tail -20 $(BUILD)/spares_picture.log; exit 1)

$(SPARES_DOC): $(BUILD)/spares.png
	$(call image_pack,$<,$@)

spares-picture: $(SPARES_DOC)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# Every view is written from the routed database, the GDS from the DEF written
# with it. Each session loads one corner, and the SS one also writes the
# netlist, the abstract and the parasitics. A metal-only round sets VIEWS,
# VIEWS_DB, VIEWS_DEF and VIEWS_GDS to its own folder and files.

VIEWS     := build/views$(GRADE_SUFFIX)
VIEWS_DB  := $(BUILD)/11_final.odb
VIEWS_DEF := $(BUILD)/11_final.def
VIEWS_GDS := $(BUILD)/dser.gds
MODES     := func shift mbist
GDS_LEFS   = $(shell tclsh flow/kit_lefs.tcl)

# $(call views_run,CORNER,WRITE,SDC,LOG[,MODE])
define views_run
	@mkdir -p $(VIEWS)
	VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS) VIEWS_CORNER=$(1) VIEWS_WRITE=$(2) VIEWS_SDC=$(3) VIEWS_MODE=$(5) \
		FLOW_THREADS=$(THREADS) $(call pnr_run,flow/views.tcl) > $(4) 2>&1 || (tail -20 $(4); exit 1)
endef

# A chip-level SDC must source nothing and name no installed path. The writer's
# comment lines are passed over, since they name its version.
# $(call sdc_sources,SDC): prints the offending lines and succeeds if any
sdc_sources = grep -v '^[\#]' $(1) | grep -n -E '(^|[^A-Za-z_])source([^A-Za-z_]|$$)|/(opt|usr|root|home)/'

# ------------------------------------------------------------------------------
# Constraints of each mode
# ------------------------------------------------------------------------------

$(MODES:%=$(VIEWS)/dser_%.sdc): $(VIEWS)/dser_%.sdc: $(VIEWS_DB) flow/views.tcl constraints/%.sdc
	$(call views_run,ss,sdc,constraints/$*.sdc,$(VIEWS)/sdc_$*.log,$*)
	@test -s $@ || (echo "views: $@ is empty"; exit 1)
	@if $(call sdc_sources,$@); then echo "views: $@ sources a file or names an installed path"; rm -f $@; exit 1; fi

# The timing models are written without the driver of the slow library, which
# would enter every arc of the fast model and the clock's insertion delay.
$(VIEWS)/dser_model.sdc: $(VIEWS)/dser_func.sdc
	grep -v '^set_driving_cell' $< > $@

# The check must fail on the constraints as kept, which source the sign-off
# command's procedures.
sdc-check-bad:
	@if $(call sdc_sources,constraints/interfaces.sdc); then \
		echo "views: constraints/interfaces.sdc failed the chip-level SDC check as it must"; \
	else \
		echo "views: constraints/interfaces.sdc passed the chip-level SDC check"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Timing models, netlist, parasitics and abstract
# ------------------------------------------------------------------------------

$(VIEWS)/dser_%.lib: $(VIEWS_DB) flow/views.tcl $(VIEWS)/dser_model.sdc
	$(call views_run,$*,model,$(VIEWS)/dser_model.sdc,$(VIEWS)/model_$*.log)

$(VIEWS)/dser.v $(VIEWS)/dser.spef $(VIEWS)/dser_abstract.lef: $(VIEWS)/dser_ss.lib ;

# The layout tool writes a rectangle, so the notch is cut out of its
# obstructions afterwards.
$(VIEWS)/dser.lef: $(VIEWS)/dser_abstract.lef scripts/abstract_outline.py $(VIEWS_DB)
	python3 scripts/abstract_outline.py --lef $< --def $(VIEWS_DEF) --out $@

abstract_check = python3 scripts/check_abstract.py --lef $(VIEWS)/dser.lef --def $(VIEWS_DEF) --netlist $(VIEWS)/dser.v

abstract-check: $(VIEWS)/dser.lef $(VIEWS)/dser.v
	$(abstract_check)

abstract-check-bad:
	@mkdir -p $(VIEWS)
	@python3 scripts/check_abstract.py --lef tests/cases/abstract_bad/dser.lef --def tests/cases/abstract_bad/dser.def \
		--netlist tests/cases/abstract_bad/dser.v > $(VIEWS)/abstract_bad.log; \
	status=$$?; cat $(VIEWS)/abstract_bad.log; \
	if [ $$status -eq 1 ] && [ $$(grep -c -E 'in the notch|ports missing' $(VIEWS)/abstract_bad.log) -eq 3 ]; then \
		echo "abstract check: the bad case failed as it must"; \
	else \
		echo "abstract check: the bad case was not failed on its three faults"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

$(BUILD)/dser.gds: $(BUILD)/11_final.odb flow/gds.py
	$(call gds_run,flow/gds.py,$(BUILD)/11_final.def,$@,$(GDS_LEFS)) > $(BUILD)/gds.log 2>&1 \
		|| (tail -20 $(BUILD)/gds.log; exit 1)

$(VIEWS)/dser.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS)
	cp $< $@

# ------------------------------------------------------------------------------
# All views
# ------------------------------------------------------------------------------

views: $(VIEWS)/dser_ss.lib $(VIEWS)/dser_ff.lib $(VIEWS)/dser.v $(VIEWS)/dser.spef $(VIEWS)/dser.lef \
		$(MODES:%=$(VIEWS)/dser_%.sdc) $(VIEWS)/dser.gds
	$(abstract_check)

# ------------------------------------------------------------------------------
# Timing models read back at the chip level
# ------------------------------------------------------------------------------
# A stand-in chip instantiates the block from each model, and one input and
# one output of each interface are held to the port budgets.

liberty-readback: $(VIEWS)/dser_ss.lib $(VIEWS)/dser_ff.lib scripts/liberty_readback.tcl
	@for corner in ss ff; do \
		READBACK_LIB=$(VIEWS)/dser_$$corner.lib READBACK_CORNER=$$corner $(call pnr_run,scripts/liberty_readback.tcl) \
			> $(VIEWS)/readback_$$corner.log 2>&1; status=$$?; \
		grep '^readback:' $(VIEWS)/readback_$$corner.log; \
		[ $$status -eq 0 ] || exit 1; \
	done

# The readback must fail on a model whose setup checks were moved to the
# falling clock edge.
liberty-readback-bad: $(VIEWS)/dser_ss.lib scripts/liberty_readback.tcl
	@mkdir -p $(VIEWS)/bad
	sed 's/timing_type : setup_rising/timing_type : setup_falling/' $< > $(VIEWS)/bad/dser_ss.lib
	@READBACK_LIB=$(VIEWS)/bad/dser_ss.lib READBACK_CORNER=ss $(call pnr_run,scripts/liberty_readback.tcl) \
		> $(VIEWS)/bad/readback.log 2>&1; status=$$?; \
	grep '^readback:' $(VIEWS)/bad/readback.log; \
	if [ $$status -eq 1 ] && grep -q 'no setup_rising arc' $(VIEWS)/bad/readback.log; then \
		echo "readback: the bad model failed as it must"; \
	else \
		echo "readback: the bad model was not failed on its setup arcs"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The other levels' configurations read a copy of the design description with
# the core clock at the level's period, which the bench and the power run apply.
ifneq ($(GRADE_SUFFIX),)
GRADE_DESIGN := $(BUILD)/design.json

# The three-lane level's copy also names its lane count and its bench.
LEVEL_DESIGN_ARGS := $(if $(filter 3,$(LANES)),--define DSER_DECODE_LANES=3 --bench-top dser3_tb --bench-file tb/dser3_tb.sv)

$(GRADE_DESIGN): design.json constraints/grade_$(GRADE).sdc scripts/grade_design.py
	@mkdir -p $(dir $@)
	python3 scripts/grade_design.py --grade-sdc constraints/grade_$(GRADE).sdc $(LEVEL_DESIGN_ARGS) --out $@
endif

early: $(BUILD)/8_place.odb $(GRADE_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/8_place.def -j $(THREADS)

# The same on the synthesized netlist, before the scan ports exist
early-synth: $(SYNTHED)/$(TOP).v $(GRADE_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYNTHED)/$(TOP).v -j $(THREADS)

# make signoff signs off the level's final layout as a chain: the layout
# rebuilt, the command under the level's configuration, then every check of
# the project's own on the routed netlist and layout. The metal-only round has
# the same chain under its own configuration (make eco-signoff). The checks
# run whatever the verdict, and the target passes only with SIGNOFF PASS and
# every check passed. SIGNOFF_ARGS goes to the command (for example --record).
SIGNOFF_ARGS ?=

ifeq ($(LAYOUT),eco)
SIGNED_CONFIG  = $(ECO_CONFIG)
SIGNED_INPUTS := $(BUILD)/11_final.odb $(ROUND).gds synth $(GRADE_DESIGN)
else
SIGNED_CONFIG  = $(SIGNOFF_CONFIG)
SIGNED_INPUTS := $(BUILD)/11_final.odb $(BUILD)/dser.gds synth $(GRADE_DESIGN)
endif

.PHONY: signoff-layout signoff-command

signoff:
	@$(MAKE) --no-print-directory signoff-layout LAYOUT=base

signoff-command: $(SIGNED_INPUTS)
	@mkdir -p $(FINAL_CHECKS)
	@rm -f $(FINAL_CHECKS)/signoff.log $(FINAL_CHECKS)/verdict.txt
	$(SIGNOFF) run $(SIGNED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(FINAL_CHECKS)/signoff.log
	@grep '^SIGNOFF ' $(FINAL_CHECKS)/signoff.log | tail -1 > $(FINAL_CHECKS)/verdict.txt || true

# The command can take most of the machine's memory, so the checks wait for it
# even under -j.
.NOTPARALLEL: signoff-layout

signoff-layout: FINAL_KEEP_GOING := 1
signoff-layout: signoff-command $(FINAL_CHECK_TARGETS)
	@verdict=$$(cut -d' ' -f1-2 $(FINAL_CHECKS)/verdict.txt 2>/dev/null); passed=0; failed=; \
	for check in $(FINAL_CHECK_TARGETS); do \
		if [ "$$(cat $(FINAL_CHECKS)/$$check.status 2>/dev/null)" = pass ]; then \
			passed=$$((passed + 1)); \
		else \
			failed="$$failed $$check"; \
		fi; \
	done; \
	echo "make $(if $(filter eco,$(LAYOUT)),eco-signoff,signoff): $${verdict:-no verdict} from the command, $$passed of $(words $(FINAL_CHECK_TARGETS)) own checks passed$${failed:+, failed:$$failed}"; \
	[ "$$verdict" = "SIGNOFF PASS" ] && [ -z "$$failed" ]

# The checks that CI runs on the layout through placement
test:
	scripts/test.sh

clean:
	rm -rf $(BUILD)

# Metal-only ECO round
# The trial rounds in eco/ are written for the routed layouts of commit
# 1bfa6c8 and stop on any other layout at their base digest. They are no part
# of make signoff or make test.
include scripts/eco.mk
