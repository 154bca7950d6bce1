# ------------------------------------------------------------------------------
# equiv.mk     Placed netlist against the RTL with eqcheck
# ------------------------------------------------------------------------------
# Included by the Makefile after GRADE_SUFFIX, BUILD, SYNTHED, SOURCES and TOP
# are set.

EQUIV_DIR := build/dft$(GRADE_SUFFIX)/equiv

.PHONY: equiv

equiv: $(BUILD)/8_place.v $(SYNTHED)/$(TOP).v
	tools/eqcheck_job.sh $(BUILD)/8_place.v $(SYNTHED)/stages $(EQUIV_DIR) $(SOURCES)
