# ------------------------------------------------------------------------------
# checks.mk  Scan, four-state, memory test and floorplan checks
# ------------------------------------------------------------------------------
# Included by the Makefile after BUILD, SYNTHED and NETLIST are set.

CHECKS      := build/dft
CHAIN_FILE  := $(BUILD)/scan_chains.txt
PLACED_DEF  := $(BUILD)/8_place.def
PLACED_V    := $(BUILD)/8_place.v
FLOW_SETTINGS := flow/floorplan.tcl flow/macros.tcl flow/route.tcl

.PHONY: netlist scan-shift scan-shift-fault xprop floorplan-check floorplan-check-bad \
	mbist-gate mbist-gate-bad pin-order-check pin-order-check-bad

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
MBIST_RUNS    := tests/cases/mbist_gate/macros.txt
MBIST_BAD     := tests/cases/mbist_gate_bad/macros.txt

mbist-gate:
	scripts/mbist_gate_sim.sh $(MBIST_NETLIST) $(MBIST_RUNS)

# Every run of the bad list must end as a miss on the fail bits it read, not
# as a run without a result.
mbist-gate-bad:
	@mkdir -p $(CHECKS)
	@scripts/mbist_gate_sim.sh $(MBIST_NETLIST) $(MBIST_BAD) $(CHECKS)/mbist_gate_bad \
		> $(CHECKS)/mbist_gate_bad.log 2>&1; \
	status=$$?; cat $(CHECKS)/mbist_gate_bad.log; \
	runs=$$(grep -c -v -E '^#|^ *$$' $(MBIST_BAD)); \
	missed=$$(grep -c -E '^u_\S+ +[0-9a-f]{4} +[0-9a-f]{4} +[0-9]+ +[01] +miss' $(CHECKS)/mbist_gate_bad.log); \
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
	if [ $$status -eq 1 ] && grep -q '^floorplan check: FAIL' $(CHECKS)/floorplan_bad.log; then \
		echo "floorplan check: the bad case failed as it must"; \
	else \
		echo "floorplan check: the bad case was not failed on its figures"; exit 1; \
	fi

# ------------------------------------------------------------------------------
# Pin order of the hand-off
# ------------------------------------------------------------------------------
# The committed listing must equal the one that the pins stage writes, header
# line included, so a moved, swapped, added or lost pin fails.

PIN_LISTING ?= $(BUILD)/4_pins.pins

# $(call pin_order_diff,COMMITTED,STAGE,LOG)
pin_order_diff = diff -u --label committed --label stage $(1) $(2) > $(3)

pin-order-check: $(BUILD)/4_pins.odb
	@mkdir -p $(CHECKS)
	@if $(call pin_order_diff,doc/pin_order.txt,$(PIN_LISTING),$(CHECKS)/pin_order.diff); then \
		echo "pin order: doc/pin_order.txt equals $(PIN_LISTING), $$(grep -c -v '^[#]' doc/pin_order.txt) lines"; \
	else \
		head -40 $(CHECKS)/pin_order.diff; echo "pin order: FAIL, doc/pin_order.txt differs from $(PIN_LISTING)"; exit 1; \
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
