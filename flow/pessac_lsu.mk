include flow/common/dont_use.mk

NUM_CORES ?= 8
TOP := build/pessac_lsu
TOP_ORFS_RESULTS := $(TOP)/orfs/results/asap7/pessac_lsu/base
TOP_ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/pessac_lsu/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP)/orfs \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(ASAP7_DONT_USE)"
TOP_SESSION := flow/common/session.tcl flow/pessac_lsu/pessac_lsu.sdc flow/pessac_lsu/fastroute.tcl
TOP_SLICE_VIEWS := $(foreach view,lsu_slice.lef lsu_slice_slow.lib lsu_slice_fast.lib,build/lsu_slice/views/$(view))

.PHONY: top-synth top-floorplan top-pdn top-place top-htree top-cts top-groute top-route top-vt top-eco top-final top-congestion top-image top-check top-functional

top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn: $(TOP)/3_pdn.odb
top-place: $(TOP)/4_place.odb
top-htree: $(TOP)/5_1_htree.odb
top-cts: $(TOP)/5_cts.odb
top-groute: $(TOP)/6_groute.odb
top-route: $(TOP)/6_route.odb
top-vt: $(TOP)/6_vt.odb
top-final: $(TOP)/6_final.gds
top-congestion: $(TOP)/reports/4_place_congestion.rpt
top-image: runs/pessac_lsu_place.png

# SYNTHESIS
# Only the netlist is made here, because ORFS's own database of it would already need the
# slice's abstract. Yosys lists the slice's localparams on each black-box instance, and the
# OpenROAD netlist reader takes no parameters, so the lists are dropped. The slice has no
# parameter ports, so nothing is overridden.
$(TOP)/1_synth.v: $(wildcard rtl/*.sv) flow/pessac_lsu/config.mk flow/pessac_lsu/canonicalize.tcl flow/pessac_lsu/pessac_lsu.sdc flow/common/platform.mk flow/common/dont_use.mk
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) $(CURDIR)/$(TOP_ORFS_RESULTS)/1_2_yosys.v
	perl -0pe 's/lsu_slice #\((?:[^()]|\([^()]*\))*\)\s*/lsu_slice /g' $(TOP_ORFS_RESULTS)/1_2_yosys.v > $@

# OPENROAD STAGES
$(TOP)/2_floorplan.odb: $(TOP)/1_synth.v $(TOP_SLICE_VIEWS) flow/pessac_lsu/floorplan.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(TOP)/3_pdn.odb: $(TOP)/2_floorplan.odb flow/pessac_lsu/pdn.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

# Placement is two stages, so that a change to the repair after global placement reruns only
# the second.
$(TOP)/4_1_global_place.odb: $(TOP)/3_pdn.odb flow/pessac_lsu/place.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/place.tcl RUN_LOG_NAME_STEM=4_1_place

$(TOP)/4_place.odb: $(TOP)/4_1_global_place.odb flow/pessac_lsu/place_repair.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/place_repair.tcl RUN_LOG_NAME_STEM=4_place

# CLOCK TREE
# The H-tree stage also writes runs/pessac_lsu_taps.rpt and the list of its drawn wires, which
# the global-route stage draws again after its repair. The leaf trees are balanced to the clock
# tree path of the slice's timing views.
$(TOP)/5_1_htree.odb: $(TOP)/4_place.odb flow/pessac_lsu/htree.tcl flow/pessac_lsu/tree_wires.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/htree.tcl RUN_LOG_NAME_STEM=5_1_htree

$(TOP)/5_cts.odb: $(TOP)/5_1_htree.odb $(TOP_SLICE_VIEWS) flow/pessac_lsu/cts.tcl flow/pessac_lsu/tree_parasitics.tcl scripts/tree_spef.py $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/cts.tcl RUN_LOG_NAME_STEM=5_2_cts

# ROUTING
$(TOP)/6_groute.odb: $(TOP)/5_cts.odb flow/pessac_lsu/groute.tcl flow/pessac_lsu/tree_wires.tcl flow/pessac_lsu/tree_parasitics.tcl scripts/tree_spef.py $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/groute.tcl RUN_LOG_NAME_STEM=6_groute

$(TOP)/6_route.odb: $(TOP)/6_groute.odb flow/pessac_lsu/route.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/route.tcl RUN_LOG_NAME_STEM=6_route

# THRESHOLD-VOLTAGE SWAP
# The routed top is extracted in a session of its own, and cells take the flavour of their master
# that repairs slew, setup and hold, which has the same outline and pins, so no wire changes
# (flow/common/vt_swap.tcl). The slice's routed views stand in its timing.
$(TOP)/6_route.spef: $(TOP)/6_route.odb flow/pessac_lsu/vt_extract.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/vt_extract.tcl RUN_LOG_NAME_STEM=6_vt_extract

$(TOP)/6_vt.odb: $(TOP)/6_route.spef $(TOP_SLICE_VIEWS) flow/pessac_lsu/vt_eco.tcl flow/common/vt_swap.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/vt_eco.tcl RUN_LOG_NAME_STEM=6_vt_eco

# REPAIR AFTER THE SWAP
# Misses that no flavour mends get new cells on the extracted parasitics; the new and moved cells
# are legalized with every other cell locked, and the changed nets are routed again with the rest
# of the routing in place (flow/pessac_lsu/eco.tcl). The chain repairs hold alone, with a 5 ps
# margin. ECO_REPAIR="slew hold" also repairs slew: on the top of d1af3f5 (run top_eco_t19a, at
# commit f329ef4) that routed 568 nets again, some came out longer, and it left 11 slew pins and a
# setup miss where the swapped layout had 7 and none.
ECO_REPAIR ?= hold
top-eco: $(TOP)/6_eco.odb

$(TOP)/6_eco.odb: $(TOP)/6_vt.odb $(TOP)/6_route.spef $(TOP_SLICE_VIEWS) flow/pessac_lsu/eco.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_REPAIR="$(ECO_REPAIR)"

# FINAL DATABASE AND GDS
# The final stage starts from the routed database after the swap and the repair. The merge
# reads the slice's abstract and GDS beside the platform's. The tag SRAMs have no layout, so it
# must accept them as empty.
$(TOP)/6_final.gds: $(TOP)/6_eco.odb build/lsu_slice/6_final.gds flow/pessac_lsu/final.tcl $(TOP_SESSION)
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/final.tcl RUN_LOG_NAME_STEM=6_final
	$(TOP_ORFS) do-gds GDS_ALLOW_EMPTY='fake.*' GDS_MERGE=1
	cp $(TOP_ORFS_RESULTS)/6_final.gds $@

# SUPPLY FEED POINTS
# Sign-off feeds the top's rails where the chip's grid meets them, written from the power grid.
.PHONY: top-sources
top-sources: $(TOP)/3_pdn.odb scripts/power_sources.py
	openroad -python -no_splash -exit scripts/power_sources.py $(TOP)/3_pdn.odb signoff/pessac_lsu.sources.toml

# CONGESTION
$(TOP)/reports/4_place_congestion.rpt: $(TOP)/4_place.odb flow/pessac_lsu/congestion.tcl
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/congestion.tcl RUN_LOG_NAME_STEM=4_congestion

# FUNCTIONAL PATHS
# Placed setup at SS with the scan enable set aside, and the failing endpoints grouped by family.
# It reads the placed database as it stands and never rebuilds it.
top-functional: flow/pessac_lsu/functional_paths.tcl $(TOP_SESSION)
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pessac_lsu/functional_paths.tcl RUN_LOG_NAME_STEM=4_functional

# PICTURE
# The placed top as drawn by the OpenROAD window, without a display.
runs/pessac_lsu_place.png: $(TOP)/4_place.odb flow/pessac_lsu/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/pessac_lsu/image.tcl
	convert $@ -resize 600x -colors 64 $@

# FLOORPLAN CHECK
top-check: $(TOP)/4_place.odb scripts/check_floorplan.py
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan \
		CHECK_LEVEL=pessac_lsu CHECK_DB=$(CURDIR)/$(TOP)/4_place.odb
