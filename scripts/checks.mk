# ------------------------------------------------------------------------------
# checks.mk  Scan, four-state, memory test and layout checks
# ------------------------------------------------------------------------------
# Included by the Makefile after GRADE_SUFFIX, BUILD, SYNTHED and NETLIST are
# set. Each grade keeps its results in folders of its own.

CHECKS      := build/dft$(GRADE_SUFFIX)
CHAIN_FILE  := $(BUILD)/scan_chains.txt
PLACED_DEF  := $(BUILD)/8_place.def
PLACED_V    := $(BUILD)/8_place.v
FLOW_SETTINGS := flow/floorplan.tcl flow/macros.tcl flow/route.tcl

.PHONY: netlist scan-shift scan-shift-fault xprop floorplan-check floorplan-check-bad floorplan-review \
	mbist-gate mbist-gate-bad pin-order-check pin-order-check-bad spares-check spares-check-bad

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------
# Every layout stage writes its netlist beside its database.

$(PLACED_V): $(BUILD)/8_place.odb

netlist: $(PLACED_V)

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

scan-shift: $(PLACED_V)
	scripts/scan_shift_sim.sh $(PLACED_V) $(CHAIN_FILE) $(CHECKS)/scan_shift

# The same simulation must fail on a chain file that is one flop off and on a
# netlist with a chain cut.
scan-shift-fault: $(PLACED_V)
	tests/faults/scan_shift.sh $(PLACED_V) $(CHAIN_FILE) $(CHECKS)/scan_shift_fault

# ------------------------------------------------------------------------------
# Control outputs known after reset
# ------------------------------------------------------------------------------

xprop: $(NETLIST) $(PLACED_V)
	scripts/xprop_sim.sh rtl $(CHECKS)/xprop/rtl
	scripts/xprop_sim.sh $(NETLIST) $(CHECKS)/xprop/synth
	scripts/xprop_sim.sh $(PLACED_V) $(CHECKS)/xprop/place

# ------------------------------------------------------------------------------
# Memory test on a netlist, with a fault in each macro in turn
# ------------------------------------------------------------------------------
# The netlist is not rebuilt here, and a missing one fails the runs.

MBIST_NETLIST ?= $(BUILD)/11_final.v
MBIST_RUNS    := tests/cases/mbist_gate/macros$(if $(filter 3,$(LANES)),3).txt
MBIST_BAD     := tests/cases/mbist_gate_bad/macros.txt

mbist-gate:
	scripts/mbist_gate_sim.sh $(MBIST_NETLIST) $(MBIST_RUNS) $(CHECKS)/mbist_gate/$(basename $(notdir $(MBIST_NETLIST)))

# Every run of the bad list must end as a miss on the fail bits it read, not
# as a run without a result.
mbist-gate-bad:
	@mkdir -p $(CHECKS)
	@scripts/mbist_gate_sim.sh $(MBIST_NETLIST) $(MBIST_BAD) $(CHECKS)/mbist_gate_bad \
		> $(CHECKS)/mbist_gate_bad.log 2>&1; \
	status=$$?; cat $(CHECKS)/mbist_gate_bad.log; \
	runs=$$(grep -c -v -E '^#|^ *$$' $(MBIST_BAD)); \
	missed=$$(grep -c -E '^u_\S+ +[0-9a-f]{4,5} +[0-9a-f]{4,5} +[0-9]+ +[01] +miss' $(CHECKS)/mbist_gate_bad.log); \
	if [ $$status -eq 1 ] && [ $$missed -eq $$runs ]; then \
		echo "mbist gate: the bad list missed in $$missed of $$runs runs as it must"; \
	else \
		echo "mbist gate: the bad list missed in $$missed of $$runs runs (exit $$status)"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------------------

floorplan-check: $(BUILD)/8_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --start-def $(BUILD)/4_pins.def \
		--chains $(CHAIN_FILE) --settings $(FLOW_SETTINGS)

# The check must fail on the hand-made bad case by its figures, not by a fault
# of its own.
floorplan-check-bad:
	@mkdir -p $(CHECKS)
	@python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/placed.def \
		--chains tests/cases/floorplan_bad/scan_chains.txt \
		--settings tests/cases/floorplan_bad/settings.tcl --pending /dev/null > $(CHECKS)/floorplan_bad.log; \
	status=$$?; tail -1 $(CHECKS)/floorplan_bad.log; \
	if [ $$status -eq 1 ] && tail -1 $(CHECKS)/floorplan_bad.log | grep -q '^floorplan check, .*: FAIL$$' \
		&& grep -q '^scan chains connected .* MISS$$' $(CHECKS)/floorplan_bad.log \
		&& grep -q '^signal shapes above M7 .* MISS$$' $(CHECKS)/floorplan_bad.log; then \
		echo "floorplan check: the bad case failed as it must"; \
	else \
		echo "floorplan check: the bad case was not failed on its figures"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Floorplan review of a placement
# ------------------------------------------------------------------------------
# Macro places, each descriptor pin channel's distance to the decoder, the
# aligner's remaining area and the window's route, from a global route of the
# placed database in memory, and a picture of units and congestion. The
# picture of the three-lane level goes into doc/.

REVIEW_STAGE ?= 8_place
REVIEW       := $(BUILD)/review
REVIEW_DOC   := doc/floorplan_$(LEVEL).png
REVIEW_TITLE  = Placement $(REVIEW_STAGE), $(LEVEL)

$(REVIEW)/review.txt $(REVIEW)/congestion.csv: $(BUILD)/$(REVIEW_STAGE).odb scripts/floorplan_review.tcl
	@mkdir -p $(REVIEW)
	REPORT_DB=$< REPORT_SDC=$(SDC) REPORT_DIR=$(REVIEW) FLOW_THREADS=$(THREADS) \
		$(call pnr_run,scripts/floorplan_review.tcl) > $(REVIEW)/review.log 2>&1 || (tail -20 $(REVIEW)/review.log; exit 1)

$(REVIEW)/placement.png: $(REVIEW)/review.txt scripts/floorplan_picture.py
	klayout -zz -r scripts/floorplan_picture.py -rd def_file=$(BUILD)/$(REVIEW_STAGE).def -rd png=$@ \
		-rd lefs="$(GDS_LEFS)" -rd congestion=$(REVIEW)/congestion.csv -rd review=$(REVIEW)/review.txt \
		-rd title="$(REVIEW_TITLE)" > $(REVIEW)/picture.log 2>&1 || (tail -20 $(REVIEW)/picture.log; exit 1)

$(REVIEW_DOC): $(REVIEW)/placement.png
	$(call image_pack,$<,$@)

floorplan-review: $(REVIEW)/placement.png
	@cat $(REVIEW)/review.txt

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The spares stage writes its clusters to SPARE_PLAN. Every logic cell must
# have a spare of each kind within SPARE_REACH um.

SPARE_PLAN  := $(BUILD)/spares.txt
SPARE_REACH := 20

# $(call spares_check,DEF)
spares_check = python3 scripts/check_spares.py --def $(1) --plan $(SPARE_PLAN) --reach $(SPARE_REACH)

spares-check: $(BUILD)/8_place.odb
	$(call spares_check,$(PLACED_DEF))

# The placed DEF without one whole cluster, its cells, tie nets and clock
# pins, must fail on the cluster count or the distance.
SPARE_BAD_CLUSTER := 20
SPARE_BAD_DEF     := $(CHECKS)/spares_bad/8_place.def

spares-check-bad: $(BUILD)/8_place.odb
	@mkdir -p $(dir $(SPARE_BAD_DEF))
	awk '/^ *- spare_$(SPARE_BAD_CLUSTER)_/ { skip = 1 } skip { if (/; *$$/) skip = 0; next } { print }' $(PLACED_DEF) \
		| sed 's/( spare_$(SPARE_BAD_CLUSTER)_[a-z0-9_]* [A-Z0-9]* )//g' > $(SPARE_BAD_DEF)
	@if grep -q 'spare_$(SPARE_BAD_CLUSTER)_' $(SPARE_BAD_DEF) || ! grep -q 'spare_$(SPARE_BAD_CLUSTER)_' $(PLACED_DEF); then \
		echo "spares: cluster $(SPARE_BAD_CLUSTER) was not cut out whole"; exit 1; \
	fi
	$(call bad_case,spares_bad,$(call spares_check,$(SPARE_BAD_DEF)),missed: .*(clusters complete|largest distance).*: FAIL$$)

# ------------------------------------------------------------------------------
# Pin order of the hand-off
# ------------------------------------------------------------------------------
# The committed listing must equal the one that the pins stage writes, header
# line included, so a moved, swapped, added or lost pin fails.

PIN_LISTING ?= $(BUILD)/4_pins.pins

# The three-lane level has its own outline, and so its own listing.
PIN_ORDER := doc/pin_order$(if $(filter 3,$(LANES)),_dser3).txt

# The comment lines name the stage's folder, which differs by level, so only
# the pin lines are compared.
# $(call pin_order_diff,COMMITTED,STAGE,LOG)
pin_order_diff = grep -v '^[\#]' $(1) > $(3).committed && grep -v '^[\#]' $(2) > $(3).stage && \
	diff -u --label committed --label stage $(3).committed $(3).stage > $(3)

pin-order-check: $(BUILD)/4_pins.odb
	@mkdir -p $(CHECKS)
	@if $(call pin_order_diff,$(PIN_ORDER),$(PIN_LISTING),$(CHECKS)/pin_order.diff); then \
		echo "pin order: $(PIN_ORDER) equals $(PIN_LISTING), $$(grep -c -v '^[#]' $(PIN_ORDER)) lines"; \
	else \
		head -40 $(CHECKS)/pin_order.diff; echo "pin order: FAIL, $(PIN_ORDER) differs from $(PIN_LISTING)"; exit 1; \
	fi

# The bad listing has two pins swapped, so exactly two lines must differ.
pin-order-check-bad:
	@mkdir -p $(CHECKS)
	@$(call pin_order_diff,tests/cases/pin_order_bad/pin_order.txt,tests/cases/pin_order_bad/stage.pins,$(CHECKS)/pin_order_bad.diff); \
	status=$$?; grep -E '^[-+][a-z]' $(CHECKS)/pin_order_bad.diff; \
	if [ $$status -eq 1 ] && [ $$(grep -c -E '^[-+][a-z]' $(CHECKS)/pin_order_bad.diff) -eq 4 ]; then \
		echo "pin order: the bad listing failed as it must"; \
	else \
		echo "pin order: the bad listing was not failed on its two swapped pins"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Checks of the final layout
# ------------------------------------------------------------------------------
# LAYOUT selects the routed block that these read: base is the level's final
# layout, eco the metal-only round on it in the round's folder.
# Each check prints one line with its figure against the target and keeps its
# log in FINAL_CHECKS.

LAYOUT         ?= base
ROUND          := build/eco$(GRADE_SUFFIX)/eco
SLVT_LIMIT     := 35
PORT_WINDOW_PS := 30

ifeq ($(LAYOUT),base)
FINAL_CHECKS   := build/final_checks$(GRADE_SUFFIX)
FINAL_STAGE    := $(BUILD)/11_final
FINAL_CHAINS   := $(CHAIN_FILE)
FINAL_RTL      := rtl
RTL_CHECKS     := $(CHECKS)
FINAL_CHECK_TARGETS := bound-checks final-scan-shift final-xprop final-mbist-gate final-floorplan-check \
	final-slvt-check final-port-clocks final-spares-check final-enum-sim
else ifeq ($(LAYOUT),eco)
FINAL_CHECKS   := build/final_checks_eco$(GRADE_SUFFIX)
FINAL_STAGE    := $(ROUND)
FINAL_CHAINS   := $(dir $(ROUND))scan_chains.txt
FINAL_RTL      := rtl
RTL_CHECKS     := $(FINAL_CHECKS)
FINAL_CHECK_TARGETS := bound-checks xprop-rtl final-scan-order final-scan-shift final-xprop final-mbist-gate \
	final-floorplan-check final-slvt-check final-port-clocks final-spares-check final-enum-sim final-eco-bad
else
$(error LAYOUT must be base or eco, not $(LAYOUT))
endif

FINAL_ODB      := $(FINAL_STAGE).odb
FINAL_DEF      := $(FINAL_STAGE).def
FINAL_V        := $(FINAL_STAGE).v
FINAL_SPEF     := $(FINAL_STAGE).spef

CHAIN_INPUTS   := $(if $(filter eco,$(LAYOUT)),final-scan-order)

.PHONY: $(FINAL_CHECK_TARGETS) final-scan-shift-fault xprop-bad slvt-check-bad port-clocks-bad bound-checks-bad \
	scan-order-bad spares-check-eco-bad

$(FINAL_DEF) $(FINAL_V) $(FINAL_SPEF): $(FINAL_ODB)

# $(call final_check,NAME,COMMAND): the command's output goes to NAME.log and
# its last line is printed. Only a zero exit with a last line that ends in
# ": pass" passes, so a crash or a lost figure fails the check. The outcome is
# kept for the summary of make signoff, which sets FINAL_KEEP_GOING so that
# one failed check does not stop the others.
define final_check
	@mkdir -p $(FINAL_CHECKS)
	@rm -f $(FINAL_CHECKS)/$(1).log $(FINAL_CHECKS)/$@.status
	@{ $(2); } > $(FINAL_CHECKS)/$(1).log 2>&1; status=$$?; line=$$(tail -1 $(FINAL_CHECKS)/$(1).log); \
	if [ $$status -eq 0 ] && [ "$${line%: pass}" != "$$line" ]; then \
		echo "$$line"; echo pass > $(FINAL_CHECKS)/$@.status; exit 0; \
	fi; \
	case "$$line" in \
		*": FAIL" | *": pending") echo "$$line" ;; \
		*) echo "$(1): cannot run (exit $$status), log in $(FINAL_CHECKS)/$(1).log: FAIL" ;; \
	esac; \
	echo fail > $(FINAL_CHECKS)/$@.status; $(if $(FINAL_KEEP_GOING),exit 0,exit 1)
endef

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

# The assertions bound into the RTL, among them the rule that the two-cycle
# path of the memory test select rests on and the window rule of the level's
# lane count, over every run of the level's benches
bound-checks:
	$(call final_check,bound_checks,scripts/bound_checks_sim.sh --rtl $(FINAL_RTL) --config $(SIGNED_CONFIG) \
		$(RTL_CHECKS)/bound_checks)

xprop-rtl:
	$(call final_check,xprop_rtl,scripts/xprop_sim.sh $(FINAL_RTL) $(RTL_CHECKS)/xprop_rtl)

# ------------------------------------------------------------------------------
# Scan chain order of the round
# ------------------------------------------------------------------------------
# A patch can stitch a spare flop into a chain, so the order is traced again
# from scan_in to scan_out through the patched netlist. Every chain must keep
# its base order apart from the spare flops that the patch stitches, and the
# checks below read the traced order. A failed trace leaves no order behind.

ifeq ($(LAYOUT),eco)
final-scan-order: $(FINAL_V)
	$(call final_check,scan_order,python3 scripts/trace_chains.py --netlist $(FINAL_V) --chains $(CHAIN_FILE) \
		--patch $(ECO_PATCH) --out $(FINAL_CHAINS))
endif

# ------------------------------------------------------------------------------
# Netlist and layout
# ------------------------------------------------------------------------------

final-scan-shift: $(FINAL_V) $(CHAIN_INPUTS)
	$(call final_check,scan_shift,scripts/scan_shift_sim.sh $(FINAL_V) $(FINAL_CHAINS) $(FINAL_CHECKS)/scan_shift)

final-xprop: $(FINAL_V)
	$(call final_check,xprop,scripts/xprop_sim.sh $(FINAL_V) $(FINAL_CHECKS)/xprop)

final-mbist-gate: $(FINAL_V)
	$(call final_check,mbist_gate,scripts/mbist_gate_sim.sh $(FINAL_V) $(MBIST_RUNS) $(FINAL_CHECKS)/mbist_gate)

FINAL_FLOORPLAN = python3 scripts/check_floorplan.py --def $(FINAL_DEF) --start-def $(BUILD)/4_pins.def \
	--chains $(FINAL_CHAINS) --settings $(FLOW_SETTINGS)

final-floorplan-check: $(FINAL_DEF) $(BUILD)/4_pins.odb $(CHAIN_INPUTS)
	$(call final_check,floorplan,$(FINAL_FLOORPLAN))

final-slvt-check: $(FINAL_DEF)
	$(call final_check,slvt,python3 scripts/check_vt.py $(FINAL_DEF) --limit $(SLVT_LIMIT))

# Arrivals are read from the database with its extracted parasitics.
FINAL_CLOCKS_REPORT = $(FINAL_CHECKS)/$(notdir $(FINAL_STAGE))_clocks_func.txt
FINAL_CLOCKS = REPORT_DB=$(FINAL_ODB) REPORT_SDC=constraints/func.sdc REPORT_SPEF=$(FINAL_SPEF) \
	FLOW_THREADS=$(THREADS) $(call pnr_run,scripts/clock_report.tcl) > $(FINAL_CLOCKS_REPORT) 2>&1

final-port-clocks: $(FINAL_ODB) $(FINAL_SPEF)
	$(call final_check,port_clocks,$(FINAL_CLOCKS) && python3 scripts/check_port_clocks.py \
		$(FINAL_CLOCKS_REPORT) --window $(PORT_WINDOW_PS))

# The final spares must also stand where placement left them. After the round
# the spares that its patch uses are exempt from the tie rules and from the
# reach, which is then reported for the spares left.
FINAL_SPARES = $(call spares_check,$(FINAL_DEF)) --start $(PLACED_DEF) $(if $(filter eco,$(LAYOUT)),--patch $(ECO_PATCH))

final-spares-check: $(FINAL_DEF) $(BUILD)/8_place.odb
	$(call final_check,spares,$(FINAL_SPARES))

# The scan faults of the placed netlist, cut into the final one
final-scan-shift-fault: $(FINAL_V) $(CHAIN_INPUTS)
	tests/faults/scan_shift.sh $(FINAL_V) $(FINAL_CHAINS) $(FINAL_CHECKS)/scan_shift_fault

# ------------------------------------------------------------------------------
# Enum kind bench and bad cases of the round
# ------------------------------------------------------------------------------
# The enum kind bench runs at gate level on the routed netlist, or on the
# patched one after a round. Its script ends with a line in ": pass" or
# ": FAIL".

ENUM_SIM := scripts/enum_sim.sh

final-enum-sim: $(FINAL_V)
	$(call final_check,enum_sim,if [ -f $(ENUM_SIM) ]; then bash $(ENUM_SIM) $(FINAL_V) $(FINAL_CHECKS)/enum_sim; \
		else echo "enum sim: no $(ENUM_SIM)"; false; fi)

# The round must refuse another layout's digest and every bad patch.
ECO_BAD_CHECK = $(MAKE) --no-print-directory eco-bad > $(FINAL_CHECKS)/eco_bad_cases.txt 2>&1; status=$$?; \
	cat $(FINAL_CHECKS)/eco_bad_cases.txt; \
	cases=$$(( $$(ls $(ECO_BAD)/*.patch | wc -l) + 1 )); \
	refused=$$(grep -c 'as it must' $(FINAL_CHECKS)/eco_bad_cases.txt); \
	if [ $$status -eq 0 ] && [ $$refused -eq $$cases ]; then \
		echo "eco bad cases: $$refused of $$cases refused with their messages: pass"; \
	else \
		echo "eco bad cases: $$refused of $$cases refused (exit $$status): FAIL"; false; \
	fi

final-eco-bad: $(BUILD)/11_final.odb
	$(call final_check,eco_bad,$(ECO_BAD_CHECK))

# ------------------------------------------------------------------------------
# Bad cases of the layout checks
# ------------------------------------------------------------------------------
# Each passes only when its check fails on the case's figure.

# $(call bad_case,NAME,COMMAND,PATTERN): PATTERN must match the last line.
define bad_case
	@mkdir -p $(CHECKS)
	@{ $(2); } > $(CHECKS)/$(1).log 2>&1; status=$$?; line=$$(tail -1 $(CHECKS)/$(1).log); echo "$$line"; \
	if [ $$status -eq 1 ] && echo "$$line" | grep -q -E '$(3)'; then \
		echo "$(1): the bad case failed as it must"; \
	else \
		echo "$(1): the bad case was not failed on its figure (exit $$status)"; exit 1; \
	fi
endef

xprop-bad:
	$(call bad_case,xprop_bad,scripts/xprop_sim.sh tests/cases/xprop_bad/dser.v $(CHECKS)/xprop_bad,in_ready/wr_valid/done_valid [1-9][0-9]*.*: FAIL$$)

# The forced test enable must fail the select check on every macro of the
# level in each run that starts the memory test, and nothing else. Each patch
# of the level's lane count must fail the lane check with its own message.
BOUND_BAD          := tests/cases/bound_checks_bad
BOUND_MACROS       := $(if $(filter 3,$(LANES)),18,16)
BOUND_SELECT_LINE  := : ([0-9]+) of [0-9]+ runs failed, select check in \1: FAIL$$
BOUND_SELECT_RUN   := ^mbist: bound checks: $(BOUND_MACROS) failed \(select $(BOUND_MACROS)\): FAIL \($(LANES) lanes,
BOUND_LANE_LINE    := : [0-9]+ of [0-9]+ runs failed, lane check in [1-9][0-9]*: FAIL$$
BOUND_end2_ahead   := lane 2 starts at byte [0-9]+, where lane 1.s field ends at [0-9]+$$
BOUND_window_wait  := lane 2 takes the field from byte [0-9]+ with its end at (9[6-9]|1[01][0-9]), above 95$$
BOUND_lane1_end    := next position [0-9]+ without an advance, where the last field ends at byte (3[2-9]|[45][0-9]|6[0-3])$$

# $(call bound_bad,NAME,ARGUMENTS,LAST_LINE,MESSAGE): the run must fail with
# LAST_LINE as its last line and print MESSAGE.
define bound_bad
	@{ scripts/bound_checks_sim.sh $(2); } > $(CHECKS)/bound_bad_$(1).log 2>&1; status=$$?; \
	line=$$(tail -1 $(CHECKS)/bound_bad_$(1).log); echo "$$line"; \
	if [ $$status -eq 1 ] && echo "$$line" | grep -q -E '$(3)' && grep -q -E '$(4)' $(CHECKS)/bound_bad_$(1).log; then \
		echo "bound checks, $(1): the bad case failed as it must"; \
	else \
		echo "bound checks, $(1): the bad case was not failed by its check (exit $$status)"; exit 1; \
	fi
endef

# $(call bound_patch,NAME): the same on a copy of the RTL with NAME.patch
define bound_patch
	@rm -rf $(CHECKS)/bound_bad_$(1) && mkdir -p $(CHECKS)/bound_bad_$(1) && cp -r rtl $(CHECKS)/bound_bad_$(1)/rtl
	@patch -s -p1 -d $(CHECKS)/bound_bad_$(1) < $(BOUND_BAD)/$(1).patch
	$(call bound_bad,$(1),--rtl $(CHECKS)/bound_bad_$(1)/rtl --config $(SIGNOFF_CONFIG) $(CHECKS)/bound_bad_$(1)/runs,$(BOUND_LANE_LINE),$(BOUND_$(1)))
endef

bound-checks-bad:
	@mkdir -p $(CHECKS)
	$(call bound_bad,select_fault,--config $(SIGNOFF_CONFIG) $(CHECKS)/bound_bad_select_fault $(BOUND_BAD)/select_fault.sv,$(BOUND_SELECT_LINE),$(BOUND_SELECT_RUN))
ifeq ($(LANES),3)
	$(call bound_patch,end2_ahead)
	$(call bound_patch,window_wait)
else
	$(call bound_patch,lane1_end)
endif

# ------------------------------------------------------------------------------
# Release bench
# ------------------------------------------------------------------------------
# An errored message over the whole arena with the next message right behind
# it, on the RTL at the level's lane count. The bad case releases the region
# when its map clear starts, and the runs must then fail on words that no
# field wrote.

RELEASE_BAD      := tests/cases/release_bad
RELEASE_BAD_COPY := $(CHECKS)/release_bad

.PHONY: release-sim release-sim-bad

release-sim:
	scripts/release_sim.sh rtl $(CHECKS)/release_sim

release-sim-bad:
	@rm -rf $(RELEASE_BAD_COPY) && mkdir -p $(RELEASE_BAD_COPY) && cp -r rtl $(RELEASE_BAD_COPY)/rtl
	@patch -s -p1 -d $(RELEASE_BAD_COPY) < $(RELEASE_BAD)/early_release.patch
	$(call bad_case,release_bad,scripts/release_sim.sh $(RELEASE_BAD_COPY)/rtl $(RELEASE_BAD_COPY)/runs,missed with [1-9][0-9]* unwritten and [0-9]+ written words drained wrong.*: FAIL$$)

# ------------------------------------------------------------------------------
# Register access bench
# ------------------------------------------------------------------------------
# Register requests held through rst_n and through reg_rst_n, a request held
# through a second reg_rst_n after another was given up at the first, and a
# DEST_SIZE write alone, on the RTL at the level's lane count. The bad copy resets
# arena_empty to 0 again, so a STATUS read that waits through rst_n must fail.

ACCESS_BAD      := tests/cases/access_bad
ACCESS_BAD_COPY := $(CHECKS)/access_bad

.PHONY: access-sim access-sim-bad

access-sim:
	scripts/access_sim.sh rtl $(CHECKS)/access_sim

access-sim-bad:
	@rm -rf $(ACCESS_BAD_COPY) && mkdir -p $(ACCESS_BAD_COPY) && cp -r rtl $(ACCESS_BAD_COPY)/rtl
	@patch -s -p1 -d $(ACCESS_BAD_COPY) < $(ACCESS_BAD)/arena_empty_reset.patch
	$(call bad_case,access_bad,scripts/access_sim.sh $(ACCESS_BAD_COPY)/rtl $(ACCESS_BAD_COPY)/runs,[1-9][0-9]* missed, logs in .*: FAIL$$)

slvt-check-bad:
	$(call bad_case,slvt_bad,python3 scripts/check_vt.py tests/cases/slvt_bad/cells.def --limit $(SLVT_LIMIT),: 4 of 10 standard cells SLVT .*: FAIL$$)

port-clocks-bad:
	$(call bad_case,port_clocks_bad,python3 scripts/check_port_clocks.py tests/cases/port_clocks_bad/clocks_func.txt --window $(PORT_WINDOW_PS),: worst port register 40.2 ps .*: FAIL$$)

# The order traced through the round's netlist must fail on two flops of one
# chain exchanged, on a chain cut, and on a patch that stitches a spare flop
# that the netlist does not hold.
scan-order-bad: $(ROUND).v
	tests/faults/scan_order.sh $(ROUND).v $(CHAIN_FILE) $(ECO_PATCH) $(CHECKS)/scan_order_bad

# The spare check of the round must fail on its patch without the statements
# of the first spare that it uses, and on its DEF with an input of an unused
# spare taken off the tie net.
SPARE_ECO_BAD := $(CHECKS)/spares_eco_bad

spares-check-eco-bad: $(ROUND).def $(BUILD)/8_place.odb
	@mkdir -p $(SPARE_ECO_BAD)
	@spare=$$(awk '$$1 == "connect" && $$2 ~ /^spare_[0-9]+_/ { split($$2, part, "_"); \
		if ($$4 != "spare_" part[2] "_lo" && $$4 != "spare_" part[2] "_hi") { print $$2; exit } }' $(ECO_PATCH)); \
	test -n "$$spare" || { echo "spares: $(ECO_PATCH) uses no spare"; exit 1; }; \
	grep -v -w "$$spare" $(ECO_PATCH) > $(SPARE_ECO_BAD)/unnamed.patch; \
	echo "spares: $(SPARE_ECO_BAD)/unnamed.patch leaves out $$spare"
	@cluster=$$(for number in $$(seq -f '%02g' 0 99); do \
		grep -q "spare_$${number}_" $(ECO_PATCH) || { echo $$number; break; }; done); \
	grep -q "( spare_$${cluster}_nand2_0 A )" $(ROUND).def || { echo "spares: no spare_$${cluster}_nand2_0 A in $(ROUND).def"; exit 1; }; \
	sed "s/( spare_$${cluster}_nand2_0 A )//" $(ROUND).def > $(SPARE_ECO_BAD)/untied.def; \
	echo "spares: $(SPARE_ECO_BAD)/untied.def has spare_$${cluster}_nand2_0/A off its tie net"
	$(call bad_case,spares_eco_unnamed,$(call spares_check,$(ROUND).def) --patch $(SPARE_ECO_BAD)/unnamed.patch,missed: .*spares in use.*: FAIL$$)
	$(call bad_case,spares_eco_untied,$(call spares_check,$(SPARE_ECO_BAD)/untied.def) --patch $(ECO_PATCH),missed: .*spare inputs tied low.*: FAIL$$)

# ------------------------------------------------------------------------------
# Case sets regenerated from the model
# ------------------------------------------------------------------------------
# The ten sets of the specification's testbench are regenerated into a scratch
# folder and compared file by file. The bad case changes one digit of one
# expected write in a copy of the sets, which the comparison must report.

CASES_CHECK := build/cases
CASES_BAD   := $(CASES_CHECK)/bad

.PHONY: cases-check cases-check-bad

cases-check:
	@mkdir -p $(CASES_CHECK)
	scripts/check_cases.sh $(CASES_CHECK)

cases-check-bad:
	@rm -rf $(CASES_BAD) && mkdir -p $(CASES_BAD)
	@cp -r tests/cases $(CASES_BAD)/reference
	@sed -i '3{s/0$$/1/;t;s/.$$/0/}' $(CASES_BAD)/reference/workload/writes.hex
	$(call bad_case,cases_bad,scripts/check_cases.sh --reference $(CASES_BAD)/reference $(CASES_BAD),: 1 of 50 files of 10 sets differ from .*: FAIL$$)
