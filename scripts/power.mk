# ------------------------------------------------------------------------------
# power.mk  Macro duty, sign-off power groups and window power
# ------------------------------------------------------------------------------
# Included by the Makefile after checks.mk. Each grade keeps its results in a
# folder of its own.

POWER          := build/power$(GRADE_SUFFIX)
SIGNOFF_REPORT ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
POWER_LIMITS   := signoff/$(TOP)$(GRADE_SUFFIX).limits.toml
POWER_TOP      ?= 15

.PHONY: power-groups

# ------------------------------------------------------------------------------
# Sign-off power by group, instance, class and unit
# ------------------------------------------------------------------------------

power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_REPORT) --limits $(POWER_LIMITS) --top $(POWER_TOP)
