# ------------------------------------------------------------------------------
# area.mk  Standard-cell area of the level's netlist by unit and by class
# ------------------------------------------------------------------------------
# Included by the Makefile. area-classes reads the level's flat netlist before
# scan insertion and a second synthesis that keeps each module as a group of
# cells. It fails if the area is above the level's target or the netlist has
# more than 150 clock gates (the specification, section "Area"). The bad cases
# hold the netlist to 1,000 um2 and to 10 clock gates.

FLOW_HOME   ?= /opt/orfs/flow
AREA        := $(BUILD)/area
AREA_TARGET := $(if $(filter 3,$(LANES)),9977,7892)
AREA_LEFS   := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,\
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
AREA_QUEUE  := $(if $(filter 3,$(LANES)),6,4)

.PHONY: area-classes area-classes-bad area-gates-bad

$(AREA)/grouped/$(TOP).v: $(SYNTHED)/inputs.stamp
	@mkdir -p $(AREA)
	SYNTH_GROUP_UNITS=1 $(call synth_run,$(TOP),$(SDC),$(AREA)/grouped,$(SOURCES)) > $(AREA)/grouped.log 2>&1 \
		|| (tail -20 $(AREA)/grouped.log; exit 1)

area-classes: $(NETLIST) $(AREA)/grouped/$(TOP).v
	python3 scripts/area_classes.py --lefs "$(AREA_LEFS)" --netlist $(NETLIST) --units $(AREA)/grouped/$(TOP).v \
		--queue-entries $(AREA_QUEUE) --json $(AREA)/classes.json --limit $(AREA_TARGET) --max-gates 150 > $(AREA)/classes.txt; \
		status=$$?; cat $(AREA)/classes.txt; exit $$status

area-classes-bad: $(NETLIST)
	$(call bad_case,area_classes_bad,python3 scripts/area_classes.py --lefs "$(AREA_LEFS)" --netlist $(NETLIST) --limit 1000,^area target: .* FAIL$$$$)

area-gates-bad: $(NETLIST)
	$(call bad_case,area_gates_bad,python3 scripts/area_classes.py --lefs "$(AREA_LEFS)" --netlist $(NETLIST) --max-gates 10,^clock gates: .* FAIL$$$$)
