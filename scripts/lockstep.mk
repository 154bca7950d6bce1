# ------------------------------------------------------------------------------
# lockstep.mk  New RTL in lockstep with release 4.0
# ------------------------------------------------------------------------------
# Included by the Makefile after checks.mk. Every run of the level's benches
# drives the RTL in rtl/ and the release 4.0 RTL side by side and compares
# their ports cycle by cycle.

LOCKSTEP     := $(CHECKS)/lockstep
LOCKSTEP_BAD := $(CHECKS)/lockstep_bad

.PHONY: lockstep lockstep-bad

lockstep:
	scripts/lockstep_sim.sh --config $(SIGNOFF_CONFIG) $(LOCKSTEP)

# The patched copy delays a completion by one cycle and passes every bench
# run, so the run must fail on the lockstep alone.
LOCKSTEP_BAD_PATCH := tests/cases/lockstep_bad/completion_load.patch
LOCKSTEP_BAD_LINE  := runs failed, [1-9][0-9]* of them on the lockstep: FAIL$$

lockstep-bad:
	@rm -rf $(LOCKSTEP_BAD) && mkdir -p $(LOCKSTEP_BAD) && cp -r rtl $(LOCKSTEP_BAD)/rtl
	@patch -s -p1 -d $(LOCKSTEP_BAD) < $(LOCKSTEP_BAD_PATCH)
	$(call bad_case,lockstep_bad,scripts/lockstep_sim.sh --rtl $(LOCKSTEP_BAD)/rtl --config $(SIGNOFF_CONFIG) \
		$(LOCKSTEP_BAD)/runs,$(LOCKSTEP_BAD_LINE))
