# ------------------------------------------------------------------------------
# tools.mk  Tools, threads and options of the build
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH    := gatesyn
PNR      := laypnr
SIM      := poppy
EQUIV    := eqcheck
SIGNOFF  := signoff
VIEWER   := openroad
IMAGE    := convert

# Results must repeat from run to run, so every tool gets the same count.
THREADS  := 8

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------

# $(call synth_run,TOP,SDC,OUT_DIR,SOURCES)
synth_run = $(SYNTH) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4)

# $(call pnr_run,SCRIPT): a layout script, its variables from the caller
pnr_run   = $(PNR) -exit $(1)

# $(call viewer_run,SCRIPT)
viewer_run = QT_QPA_PLATFORM=offscreen $(VIEWER) -exit $(1)

# $(call image_pack,PNG,OUT): a picture with a palette of 32 colours
image_pack = $(IMAGE) $(1) -colors 32 PNG8:$(2)

# $(call gds_run,SCRIPT,DEF,GDS,LEFS): the GDS merge in KLayout
gds_run    = klayout -zz -r $(1) -rd def_file=$(2) -rd gds=$(3) -rd lefs="$(4)"

# $(call drawing_run,SCRIPT,DEF,PNG,LEFS,PLAN,TITLE): a picture drawn in KLayout
drawing_run = klayout -zz -r $(1) -rd def_file=$(2) -rd png=$(3) -rd lefs="$(4)" -rd plan=$(5) -rd title="$(6)"

# $(call synth_summary,LOG): the synthesis log's line on cells, area and slack
synth_summary = grep -h -E 'FLOW-040' $(1) || true
