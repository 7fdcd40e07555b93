# LAYOUT STAGES
# PNR_RUN comes from tools/tools.mk and runs one stage script. Each stage reads the database of the one
# before it and writes its own, so any stage can be run again alone.
LAYOUT_DIR ?= build/layout
SYNTH_NETLIST ?= build/synth/merge_join.v
LAYOUT_SDC ?= constraints/func.sdc
PLACED_DEF ?= $(LAYOUT_DIR)/placed.def
PLACED_NETLIST ?= $(LAYOUT_DIR)/placed.v
OPENROAD ?= openroad
PYTHON ?= python3

LAYOUT_SETUP := flow/lib/load.tcl flow/merge_join/setup.tcl
LAYOUT_CONSTRAINTS := $(LAYOUT_SDC) constraints/clocks_ports.sdc /opt/signoff/sdc.tcl
LAYOUT_ENV = BLOCK_DIR=flow/merge_join LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(SYNTH_NETLIST) SDC_FILE=$(LAYOUT_SDC)

# $(call layout_stage,SCRIPT,LOG[,ENV]): one stage with its log; the log's end is shown when the stage fails.
define layout_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@test -n "$(PNR_RUN)" || { echo "PNR_RUN is not set: include tools/tools.mk"; exit 1; }
	$(LAYOUT_ENV) $(3) $(PNR_RUN) $(1) > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
endef

# STAMPS
# Every layout step depends on a stamp of the files that it reads, listed as the stamp's prerequisites, and of
# the tool versions. content_stamp (Makefile) rewrites a stamp only when a hash changes, so a step is redone
# when the content of an input changes, and never for a file's date alone. The settings are in setup.tcl,
# which every stage reads.
STAMP_DIR = $(LAYOUT_DIR)/stamps
stamp_inputs = $(call content_stamp,$(filter-out FORCE,$^),$(TOOL_VERSIONS) $(1))

# FLOORPLAN TO PLACEMENT
$(STAMP_DIR)/1_floorplan.sha: $(SYNTH_NETLIST) $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/floorplan.tcl \
		flow/merge_join/floorplan.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha
	$(call layout_stage,flow/lib/floorplan.tcl,1_floorplan)

$(STAMP_DIR)/2_scan.sha: $(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/scan_swap.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/2_scan.odb: $(STAMP_DIR)/2_scan.sha
	$(call layout_stage,flow/lib/scan_swap.tcl,2_scan)

$(STAMP_DIR)/3_grid.sha: $(LAYOUT_DIR)/2_scan.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/power_grid.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/3_grid.odb: $(STAMP_DIR)/3_grid.sha
	$(call layout_stage,flow/lib/power_grid.tcl,3_grid)

$(STAMP_DIR)/4_place.sha: $(LAYOUT_DIR)/3_grid.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/place.tcl \
		flow/lib/scan_stitch.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/4_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMP_DIR)/4_place.sha
	$(call layout_stage,flow/lib/place.tcl,4_place)

$(STAMP_DIR)/placed_report.sha: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/report.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/reports/placed.rpt: $(STAMP_DIR)/placed_report.sha
	$(call layout_stage,flow/lib/report.tcl,5_report)

# CLOCK TREE TO FINAL VIEWS
# These stages run on 8 threads, set for their targets alone so that the synthesis stamp, which counts
# THREADS, is not touched. The layout stamps leave the thread count out.
LAYOUT_THREADS ?= 8
FINAL_VIEWS := $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef

$(STAMP_DIR)/5_cts.sha: $(LAYOUT_DIR)/4_place.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/cts.tcl \
		flow/merge_join/clock.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/5_cts.odb: private THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/5_cts.odb: $(STAMP_DIR)/5_cts.sha
	$(call layout_stage,flow/lib/cts.tcl,5_cts)

$(STAMP_DIR)/6_route.sha: $(LAYOUT_DIR)/5_cts.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/global_route.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/6_route.odb: private THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/6_route.odb: $(STAMP_DIR)/6_route.sha
	$(call layout_stage,flow/lib/global_route.tcl,6_route)

$(STAMP_DIR)/7_route.sha: $(LAYOUT_DIR)/6_route.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/detail_route.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/7_route.odb: private THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/7_route.odb: $(STAMP_DIR)/7_route.sha
	$(call layout_stage,flow/lib/detail_route.tcl,7_route)

# ECO
# The ECO round times the routed layout on extracted wires and repairs what misses; with nothing to fix it
# passes the database through unchanged. By default it extracts the layout itself. ECO_SPEF_DIR can name a
# folder with sign-off's SS.spef and FF.spef of this same routed layout, which the round then reads instead.
ECO_SPEF_DIR ?=
ECO_SPEF_FILES := $(if $(ECO_SPEF_DIR),$(ECO_SPEF_DIR)/SS.spef $(ECO_SPEF_DIR)/FF.spef)

$(STAMP_DIR)/8_eco.sha: $(LAYOUT_DIR)/7_route.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/eco.tcl \
		flow/merge_join/eco.tcl $(ECO_SPEF_FILES) FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/8_eco.odb: private THREADS = $(LAYOUT_THREADS)
$(LAYOUT_DIR)/8_eco.odb: $(STAMP_DIR)/8_eco.sha
	$(call layout_stage,flow/lib/eco.tcl,8_eco,ECO_SPEF_DIR=$(ECO_SPEF_DIR))
	@grep -h "^eco:" $(LAYOUT_DIR)/logs/8_eco.log

$(STAMP_DIR)/9_final.sha: $(LAYOUT_DIR)/8_eco.odb $(LAYOUT_CONSTRAINTS) $(LAYOUT_SETUP) flow/lib/final.tcl FORCE
	$(stamp_inputs)

$(FINAL_VIEWS) &: private THREADS = $(LAYOUT_THREADS)
$(FINAL_VIEWS) &: $(STAMP_DIR)/9_final.sha
	$(call layout_stage,flow/lib/final.tcl,9_final)

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cell layouts. The SRAMs have
# no layout in the platform and keep their LEF view, as black boxes.
LAYOUT_PYTHON ?= $(PYTHON)
GDS_LEFS = $(shell BLOCK_DIR=flow/merge_join tclsh flow/lib/views.tcl lefs)
GDS_CELLS = $(shell BLOCK_DIR=flow/merge_join tclsh flow/lib/views.tcl gds)
GDS_LAYER_MAP = $(shell BLOCK_DIR=flow/merge_join tclsh flow/lib/views.tcl layer_map)

$(STAMP_DIR)/gds.sha: $(LAYOUT_DIR)/final.def flow/lib/gds.py flow/lib/views.tcl flow/merge_join/setup.tcl FORCE
	$(call stamp_inputs,$(GDS_LEFS) $(GDS_CELLS) $(GDS_LAYER_MAP))

$(LAYOUT_DIR)/final.gds: $(STAMP_DIR)/gds.sha
	$(LAYOUT_PYTHON) flow/lib/gds.py --def $(LAYOUT_DIR)/final.def --layer-map $(GDS_LAYER_MAP) \
		$(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --no-layout 'fakeram*' --out $@ \
		> $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; rm -f $@; exit 1; }
	@cat $(LAYOUT_DIR)/logs/gds.log

# CLOCK SKEW
# The skew over every clk sink, SRAM clock pins included, at each corner on the extracted final layout
STA ?= sta
SKEW_REPORT := $(LAYOUT_DIR)/reports/clock_skew.rpt

$(STAMP_DIR)/skew.sha: $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.spef checks/clock_skew.tcl $(LAYOUT_CONSTRAINTS) \
		flow/merge_join/setup.tcl FORCE
	$(stamp_inputs)

$(SKEW_REPORT): $(STAMP_DIR)/skew.sha
	@rm -f $@
	@for corner in SS FF; do \
		BLOCK_DIR=flow/merge_join NETLIST=$(LAYOUT_DIR)/final.v SPEF_FILE=$(LAYOUT_DIR)/final.spef SDC_FILE=$(LAYOUT_SDC) \
			CORNER=$$corner REPORT_FILE=$@.$$corner $(STA) -no_splash -exit checks/clock_skew.tcl \
			> $(LAYOUT_DIR)/logs/clock_skew_$$corner.log 2>&1; status=$$?; \
		cat $@.$$corner 2>/dev/null || tail -5 $(LAYOUT_DIR)/logs/clock_skew_$$corner.log; \
		[ $$status -eq 0 ] || failed=1; \
	done; [ -z "$$failed" ] && cat $@.SS $@.FF > $@

# FINAL CELL COUNT
# The same count as after synthesis, on the routed netlist, for the threshold-voltage share that repair leaves
FINAL_CELL_COUNT := $(LAYOUT_DIR)/reports/cell_count.txt

$(STAMP_DIR)/final_cell_count.sha: $(LAYOUT_DIR)/final.v checks/cell_count.py FORCE
	$(stamp_inputs)

$(FINAL_CELL_COUNT): $(STAMP_DIR)/final_cell_count.sha
	$(PYTHON) checks/cell_count.py $(LAYOUT_DIR)/final.v --top $(TOP) --json $(LAYOUT_DIR)/reports/cell_count.json \
		> $@ || { cat $@; rm -f $@; exit 1; }
	@cat $@

# PICTURES
# The place-and-route tool draws no picture, so OpenROAD draws one from the DEF.
$(STAMP_DIR)/placed_picture.sha: $(PLACED_DEF) flow/lib/picture.tcl flow/merge_join/setup.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/placed.png: $(STAMP_DIR)/placed_picture.sha
	BLOCK_DIR=flow/merge_join DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

$(STAMP_DIR)/final_picture.sha: $(LAYOUT_DIR)/final.def flow/lib/picture.tcl flow/merge_join/setup.tcl FORCE
	$(stamp_inputs)

$(LAYOUT_DIR)/final.png: $(STAMP_DIR)/final_picture.sha
	BLOCK_DIR=flow/merge_join DEF_FILE=$(LAYOUT_DIR)/final.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/lib/picture.tcl > $(LAYOUT_DIR)/logs/final_picture.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/logs/final_picture.log; exit 1; }

.PHONY: floorplan scan-swap grid place layout-report layout-picture check-floorplan layout
.PHONY: cts route detail-route eco final gds skew final-picture final-cell-count
floorplan: $(LAYOUT_DIR)/1_floorplan.odb
scan-swap: $(LAYOUT_DIR)/2_scan.odb
grid: $(LAYOUT_DIR)/3_grid.odb
place: $(PLACED_DEF)
layout-report: $(LAYOUT_DIR)/reports/placed.rpt
layout-picture: $(LAYOUT_DIR)/placed.png

check-floorplan: $(PLACED_DEF)
	$(PYTHON) checks/floorplan_check.py --def $< --setup flow/merge_join/setup.tcl

layout: layout-report layout-picture check-floorplan

# Sign-off reads the final DEF and the GDS; the skew over the SRAM clock pins is the project's own check.
SIGNOFF_CHECKS += $(LAYOUT_DIR)/final.gds $(SKEW_REPORT) $(FINAL_CELL_COUNT)

cts: $(LAYOUT_DIR)/5_cts.odb
route: $(LAYOUT_DIR)/6_route.odb
detail-route: $(LAYOUT_DIR)/7_route.odb
eco: $(LAYOUT_DIR)/8_eco.odb
final: $(FINAL_VIEWS)
gds: $(LAYOUT_DIR)/final.gds
skew: $(SKEW_REPORT)
final-picture: $(LAYOUT_DIR)/final.png
final-cell-count: $(FINAL_CELL_COUNT)
