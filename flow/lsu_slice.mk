include flow/common/dont_use.mk

NUM_CORES ?= 8
SLICE := build/lsu_slice
SLICE_ORFS_RESULTS := $(SLICE)/orfs/results/asap7/lsu_slice/base
SLICE_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/lsu_slice/config.mk \
	WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"
SLICE_SESSION := flow/common/session.tcl flow/lsu_slice/lsu_slice.sdc

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-congestion slice-check slice-views slice-picture
.PHONY: slice-cts slice-groute slice-route slice-repair slice-vt slice-eco slice-final slice-early-views

slice-synth: $(SLICE)/1_synth.odb
slice-floorplan: $(SLICE)/2_floorplan.odb
slice-pdn: $(SLICE)/3_pdn.odb
slice-scan: $(SLICE)/3_scan.odb
slice-place: $(SLICE)/4_place.odb
slice-cts: $(SLICE)/5_cts.odb
slice-groute: $(SLICE)/6_groute.odb
slice-route: $(SLICE)/6_route.odb
slice-final: $(SLICE)/6_final.gds
slice-views: $(SLICE)/views/lsu_slice.lef

# SYNTHESIS
# The slice is rebuilt only when its own sources change, which the slice's design file lists.
SLICE_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/lsu_slice.json"))["files"]))')
$(SLICE)/1_synth.odb: $(SLICE_RTL) flow/lsu_slice/config.mk flow/common/platform.mk flow/common/dont_use.mk
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE)/1_synth.v
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $@

# OPENROAD STAGES
$(SLICE)/2_floorplan.odb: $(SLICE)/1_synth.odb flow/lsu_slice/floorplan.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(SLICE)/3_pdn.odb: $(SLICE)/2_floorplan.odb flow/lsu_slice/pdn.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(SLICE)/3_scan.odb: $(SLICE)/3_pdn.odb flow/lsu_slice/scan.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/scan.tcl RUN_LOG_NAME_STEM=3_scan

$(SLICE)/4_place.odb: $(SLICE)/3_scan.odb flow/lsu_slice/place.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/place.tcl RUN_LOG_NAME_STEM=4_place

$(SLICE)/5_cts.odb: $(SLICE)/4_place.odb flow/lsu_slice/cts.tcl flow/lsu_slice/clock_sinks.tcl flow/lsu_slice/macro_hold.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/cts.tcl RUN_LOG_NAME_STEM=5_cts

$(SLICE)/6_groute.odb: $(SLICE)/5_cts.odb flow/lsu_slice/groute.tcl flow/lsu_slice/clock_sinks.tcl flow/lsu_slice/macro_hold.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/groute.tcl RUN_LOG_NAME_STEM=6_groute

$(SLICE)/6_route.odb: $(SLICE)/6_groute.odb flow/lsu_slice/route.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/route.tcl RUN_LOG_NAME_STEM=6_route

# ROUTING AGAIN
# The nets of the router's last violations lose their wires and are routed again, with the rest
# of the routing in place (flow/lsu_slice/route_repair.tcl).
slice-repair: $(SLICE)/6_repair.odb

$(SLICE)/6_repair.odb: $(SLICE)/6_route.odb flow/lsu_slice/route_repair.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/route_repair.tcl RUN_LOG_NAME_STEM=6_repair

# THRESHOLD-VOLTAGE SWAP
# The routed slice is extracted in a session of its own, and cells on failing setup paths and
# the drivers of nets over the slew limit take the SLVT flavour of their master, which has the
# same outline and pins, so no wire changes (flow/common/vt_swap.tcl).
slice-vt: $(SLICE)/6_vt.odb

$(SLICE)/6_route.spef: $(SLICE)/6_repair.odb flow/lsu_slice/vt_extract.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/vt_extract.tcl RUN_LOG_NAME_STEM=6_vt_extract

$(SLICE)/6_vt.odb: $(SLICE)/6_route.spef flow/lsu_slice/vt_eco.tcl flow/common/vt_swap.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco

# FINAL DATABASE AND GDS
# The final stage starts from the routed database after the threshold-voltage swap. The repair
# stage after extraction (slice-eco below) is not in this chain, because its router has not yet
# written a database.
# The final stage writes its DEF among the ORFS results, where the GDS merge finds the LEFs, and
# draws runs/lsu_slice_route.png without a display. The transpose banks have no layout, like the
# data SRAMs, so the merge must accept both as empty. The setting is made here because every
# stage from synthesis on depends on the configuration file.
$(SLICE)/6_final.gds: $(SLICE)/6_vt.odb flow/lsu_slice/final.tcl $(SLICE_SESSION)
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/final.tcl RUN_LOG_NAME_STEM=6_final
	convert runs/lsu_slice_route.png -colors 64 runs/lsu_slice_route.png
	$(SLICE_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'
	cp $(SLICE_ORFS_RESULTS)/6_final.gds $@

# REPAIR AFTER EXTRACTION
# The routed database is extracted, slew, setup and hold are repaired on those parasitics, and
# the changed nets lose their wires. Pin access is checked in a session of its own before the
# changed nets are routed again. Its router diverges in a session of its own, so the final stage
# does not start from it yet.
slice-eco: $(SLICE)/6_eco.odb

$(SLICE)/6_eco_placed.odb: $(SLICE)/6_route.odb flow/lsu_slice/eco.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/eco.tcl RUN_LOG_NAME_STEM=6_eco

$(SLICE)/6_eco.odb: $(SLICE)/6_eco_placed.odb flow/lsu_slice/eco_access.tcl flow/lsu_slice/eco_route.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/eco_access.tcl RUN_LOG_NAME_STEM=6_eco_access
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route

# CONGESTION
slice-congestion: $(SLICE)/4_place.odb flow/lsu_slice/congestion.tcl
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/congestion.tcl RUN_LOG_NAME_STEM=4_congestion

# FLOORPLAN CHECK
slice-check: $(SLICE)/4_place.odb scripts/check_floorplan.py
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_LEVEL=lsu_slice CHECK_DB=$(CURDIR)/$(SLICE)/4_place.odb

# ABSTRACT AND TIMING VIEWS
# Each corner's timing model is written in a session of its own, so that the fast view keeps its
# own clock-to-output times. The abstract comes last, so that it is older than the database
# until every view has been written.
$(SLICE)/views/lsu_slice.lef: $(SLICE)/6_final.gds flow/lsu_slice/views.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_slow VIEW=slow
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_fast VIEW=fast
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_typical VIEW=typical
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_lef VIEW=lef

# LAYOUT PICTURE
slice-picture: $(SLICE)/4_place.odb flow/lsu_slice/picture.tcl
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/picture.tcl RUN_LOG_NAME_STEM=picture

# EARLY TIMING VIEWS
# Timing views of the global-routed slice, with estimated parasitics, let the top build its tree
# before the slice is routed. They overwrite the routed views, so the top's final stage and
# sign-off must run after slice-views again.
slice-early-views: $(SLICE)/6_groute.odb flow/lsu_slice/views.tcl $(SLICE_SESSION)
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_early_slow VIEW=slow VIEW_SOURCE=groute
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_early_fast VIEW=fast VIEW_SOURCE=groute
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lsu_slice/views.tcl RUN_LOG_NAME_STEM=views_early_typical VIEW=typical VIEW_SOURCE=groute
