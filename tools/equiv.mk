# ------------------------------------------------------------------------------
# equiv.mk     Placed netlist against the RTL with eqcheck
# ------------------------------------------------------------------------------
# Included by the Makefile after BUILD, SYNTHED, SOURCES and TOP are set.

EQUIV_DIR := build/dft/equiv

.PHONY: equiv

equiv: $(BUILD)/8_place.v $(SYNTHED)/$(TOP).v
	tools/eqcheck_job.sh $(BUILD)/8_place.v $(SYNTHED)/stages $(EQUIV_DIR) $(SOURCES)
