# ------------------------------------------------------------------------------
# power.mk  Macro duty, sign-off power groups and window power
# ------------------------------------------------------------------------------
# Included by the Makefile after checks.mk. Each grade keeps its results in a
# folder of its own.

POWER          := build/power$(GRADE_SUFFIX)
SIGNOFF_REPORT ?= build/signoff/$(TOP)$(GRADE_SUFFIX)
POWER_LIMITS   := signoff/$(TOP)$(GRADE_SUFFIX).limits.toml
WINDOW_FLOW    ?= $(BUILD)
POWER_TOP      ?= 15

.PHONY: macro-duty macro-duty-bad power-groups window-power

# ------------------------------------------------------------------------------
# Access duty of every macro in the workload run
# ------------------------------------------------------------------------------

macro-duty:
	scripts/macro_duty.sh $(POWER)/macro_duty

# A test name that the bench does not know must fail the script on the
# bench's verdict.
macro-duty-bad:
	$(call bad_case,macro_duty_bad,scripts/macro_duty.sh $(POWER)/macro_duty_bad unknown_workload,test=unknown_workload: BENCH FAIL .*: FAIL$$)

# ------------------------------------------------------------------------------
# Sign-off power by group, instance, class and unit
# ------------------------------------------------------------------------------

power-groups:
	python3 scripts/power_groups.py $(SIGNOFF_REPORT) --limits $(POWER_LIMITS) --top $(POWER_TOP)

# ------------------------------------------------------------------------------
# Power of the sustained-rate window on the routed layout
# ------------------------------------------------------------------------------
# The layout is not rebuilt here, and a missing one fails the run.

window-power:
	THREADS=$(THREADS) scripts/window_power.sh $(WINDOW_FLOW) $(POWER)/window
