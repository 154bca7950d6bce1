# ------------------------------------------------------------------------------
# equiv.mk     Placed netlist against the RTL with eqcheck
# ------------------------------------------------------------------------------
# Included by the Makefile after GRADE_SUFFIX, BUILD, SYNTHED, SOURCES and TOP
# are set.

EQUIV_DIR := build/dft$(GRADE_SUFFIX)/equiv

.PHONY: equiv

equiv: $(BUILD)/8_place.v $(SYNTHED)/$(TOP).v
	tools/eqcheck_job.sh $(BUILD)/8_place.v $(SYNTHED)/stages $(EQUIV_DIR) $(SOURCES)

# ------------------------------------------------------------------------------
# Two-lane netlist against release 3.2
# ------------------------------------------------------------------------------
# The reference is the RTL of release 3.2: the RTL of its commit with that
# release's enum kind patch applied, taken from the repository's history.

EQUIV_RELEASE         := f5ce9b5
EQUIV_RELEASE_DIR     := build/dft$(GRADE_SUFFIX)/equiv_release
EQUIV_RELEASE_NETLIST ?= $(BUILD)/8_place.v
EQUIV_RELEASE_STAGES  ?= $(SYNTHED)/stages
EQUIV_RELEASE_SOURCES := $(patsubst rtl/%,$(EQUIV_RELEASE_DIR)/source/rtl/%,$(SOURCES))

.PHONY: equiv-release

equiv-release: $(EQUIV_RELEASE_NETLIST)
	@[ "$(LANES)" = 2 ] || (echo "equivalence: release 3.2 has two lanes, not $(LANES)"; exit 1)
	rm -rf $(EQUIV_RELEASE_DIR)/source
	mkdir -p $(EQUIV_RELEASE_DIR)/source
	git archive $(EQUIV_RELEASE) rtl eco/enum_kind_rtl.patch | tar -x -C $(EQUIV_RELEASE_DIR)/source
	patch -p1 -s -d $(EQUIV_RELEASE_DIR)/source < $(EQUIV_RELEASE_DIR)/source/eco/enum_kind_rtl.patch
	tools/eqcheck_job.sh $(EQUIV_RELEASE_NETLIST) $(EQUIV_RELEASE_STAGES) $(EQUIV_RELEASE_DIR)/job $(EQUIV_RELEASE_SOURCES)
