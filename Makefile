TOP := merge_join
THREADS ?= 4
PYTHON ?= python3

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth eq eq-placed sim sweep latency-seeds signoff ci-flow FORCE

all: synth eq sim layout

# DESIGN
design_field = $(shell $(PYTHON) -c 'import functools, json, sys; v = functools.reduce(lambda d, k: d[int(k)] if isinstance(d, list) else d[k], sys.argv[1:], json.load(open("design.json"))); print(" ".join(v) if isinstance(v, list) else ("" if v is None else v))' $(1) 2>/dev/null)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
BENCH_TOP := $(call design_field,bench top)
BENCH_FILES := $(call design_field,bench files)

# KIT
export FLOW_HOME ?= /opt/orfs/flow
# Synthesis and layout both work at the slow corner (SS, 0.63 V, 100 C) with three thresholds.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
SS_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
	INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeram_256x128.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_256x34.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
# DFFHQx4 and DFFLQx4 have no scan twin; scan flops come in only when the chains are stitched.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*

# Content stamps: a stamp holds the hashes of a step's inputs and settings and is rewritten only when
# they change, so that steps follow content, not file dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS TO LAYOUT
SYNTH_DIR := build/synth
SYNTH_SDC := constraints/func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/merge_join.v
LAYOUT_SDC := constraints/func.sdc
SIGNOFF_SDC := constraints/func.sdc constraints/shift.sdc constraints/mbist.sdc
LAYOUT_DIR ?= build/layout
PLACED_NETLIST := $(LAYOUT_DIR)/placed.v
PLACED_DEF := $(LAYOUT_DIR)/placed.def

include flow/layout.mk
include checks/power.mk
include checks/dft.mk
include checks/mbist.mk
include flow/views.mk
include checks/mutants.mk
include tools/units.mk
include checks/occupancy.mk

# SYNTHESIS
# Synthesis and the equivalence reference both read a copy of the RTL taken when the stamp is made, so that
# an edit during a run can't put a netlist beside a reference of other text.
SYNTH_SOURCES := $(addprefix $(SYNTH_DIR)/source/,$(RTL_FILES))
RTL_INCLUDE_FILES := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*))

$(SYNTH_DIR)/inputs.sha: FORCE
	@test -n "$(RTL_FILES)" || { echo "design.json gives no RTL files"; exit 1; }
	@rm -rf $(SYNTH_DIR)/source && mkdir -p $(SYNTH_DIR)/source && cp --parents $(RTL_FILES) $(SYNTH_DIR)/source/
	$(call content_stamp,$(SYNTH_SOURCES) $(RTL_INCLUDE_FILES) $(SYNTH_SDC) constraints/clocks_ports.sdc tools/synth.tcl \
		tools/tools.mk /opt/signoff/sdc.tcl,\
		$(TOP) $(RTL_INCLUDES) $(SS_LIBS) $(MACRO_LIBS) $(LEF_FILES) $(DONT_USE_CELLS) $(THREADS) $(SYNTH_EFFORT) $(TOOL_VERSIONS))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

$(SYNTH_DIR)/reports/cell_count.sha: $(SYNTH_NETLIST) checks/cell_count.py FORCE
	$(call content_stamp,$(filter-out FORCE,$^),$(TOP))

$(SYNTH_DIR)/reports/cell_count.txt: $(SYNTH_DIR)/reports/cell_count.sha
	$(PYTHON) checks/cell_count.py $(SYNTH_NETLIST) --top $(TOP) --json $(SYNTH_DIR)/reports/cell_count.json > $@ \
		|| { cat $@; rm -f $@; exit 1; }
	@cat $@

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/reports/cell_count.txt

# EQUIVALENCE
# $(call eq_rules,FOLDER,NETLIST,STAGES): a netlist proved equal to the RTL, with scan_en held at 0.
define eq_rules
$(1)/inputs.sha: $(2) FORCE
	$$(call content_stamp,$(SYNTH_SOURCES) $(2) tools/eq_prepare.py tools/tools.mk,$(TOP) $(SS_LIBS) $(MACRO_LIBS) \
		$(EQ_REMOVED_PORTS) $(EQ_CONSTANTS) $(EQ_CLOCKS) $(EQ_BUDGET_S) $(THREADS) $(TOOL_VERSIONS))

$(1)/pass: $(1)/inputs.sha
	@rm -f $$@
	$$(call eq_reference,$(1)/ref.v) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	$$(call eq_job,$(1),$(2),$(3))
	$$(call eq_run,$(1)) || { tail -5 $(1)/run.log; exit 1; }
	grep -h "Verdict: EQUIVALENT" $(1)/run.log > $$@
	@cat $$@
endef

$(eval $(call eq_rules,build/eq/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages))
$(eval $(call eq_rules,build/eq/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages))

eq: build/eq/synth/pass
eq-placed: build/eq/placed/pass

# SIMULATION
SIM_DIR := build/sim/bench
# The bench reads the memories' own models, as sign-off does, and the kit's models of the clock gate and of the reset bypass cells.
SIM_MODELS := tb/mem_fault_pkg.sv $(wildcard rtl/models/*.v) $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
	asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SIM_DATA := $(shell find $(call design_field,bench data) -type f 2>/dev/null)
SIM_PERIOD_NS := $(call design_field,clocks 0 period_ns)

$(SIM_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) $(SIM_DATA) design.json signoff/pending,$(TOOL_VERSIONS))

# Every run of design.json ends in its own log, and passes when the simulator exits 0, the bench prints no
# BENCH FAIL and its last line, the simulator's own notes aside, is BENCH PASS. A run that fails and stands in
# signoff/pending under its sign-off item (TOP:bench:run/ and its plusargs without the plus signs) is reported
# as a listed miss and does not stop the build; sign-off still runs it and shows it open.
$(SIM_DIR)/pass: $(SIM_DIR)/inputs.sha
	@rm -f $@
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SIM_DIR)/files.f
	$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(SIM_DIR)/runs.txt
	@failed=0; number=0; while read -r plusargs; do \
		number=$$((number + 1)); log=$(SIM_DIR)/run$$number.log; \
		$(call sim_run,$(SIM_DIR)/files.f,$(BENCH_TOP),$$plusargs +period_ns=$(SIM_PERIOD_NS)) < /dev/null > $$log 2>&1; \
		status=$$?; last=$$($(call sim_last_line,$$log)); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then echo "pass: $$plusargs"; \
		else item="$(TOP):bench:run/$$(echo $$plusargs | sed 's/^+//; s/ +/ /g')"; \
			if cut -d' ' -f1 signoff/pending 2>/dev/null | grep -q -F -x -e "$$item"; \
			then echo "LISTED MISS: $$plusargs ($$item in signoff/pending, $$log)"; \
			else echo "FAIL: $$plusargs (exit $$status, $$log)"; failed=1; fi; fi; \
	done < $(SIM_DIR)/runs.txt; [ $$failed -eq 0 ]
	@touch $@

sim: $(SIM_DIR)/pass

# SWEEP
# The bench list runs one part in 32 of the sweep of keys without left tuples beside wide keys. Here the whole
# sweep runs in parts side by side, and passes when every part does, by the same rule as a run of the list.
SWEEP_DIR := build/sim/sweep
SWEEP_PARTS := 8

$(SWEEP_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) design.json,$(SWEEP_PARTS) $(TOOL_VERSIONS))

$(SWEEP_DIR)/pass: $(SWEEP_DIR)/inputs.sha
	@rm -f $@ $(SWEEP_DIR)/part*.log $(SWEEP_DIR)/part*.status
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(SWEEP_DIR)/files.f
	@for part in $$(seq 0 $$(($(SWEEP_PARTS) - 1))); do \
		( $(call sim_run,$(SWEEP_DIR)/files.f,$(BENCH_TOP),+test=sweep +sweep_part=$$part +sweep_parts=$(SWEEP_PARTS) \
			+period_ns=$(SIM_PERIOD_NS)) < /dev/null > $(SWEEP_DIR)/part$$part.log 2>&1; \
		echo $$? > $(SWEEP_DIR)/part$$part.status ) & \
	done; wait
	@failed=0; for part in $$(seq 0 $$(($(SWEEP_PARTS) - 1))); do \
		log=$(SWEEP_DIR)/part$$part.log; status=$$(cat $(SWEEP_DIR)/part$$part.status 2>/dev/null || echo none); \
		last=$$($(call sim_last_line,$$log)); summary=$$(grep "^sweep part" $$log | tail -1); \
		if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" $$log; then echo "pass: $$summary"; \
		else echo "FAIL: sweep part $$part (exit $$status, $$log) $$summary"; failed=1; fi; \
	done; [ $$failed -eq 0 ]
	@touch $@

sweep: $(SWEEP_DIR)/pass

# LATENCY RUN OVER SEEDS
# The bench list runs the latency run at seed 1. Here it runs at seeds 1 to LATENCY_SEEDS, four at a time, then
# the drain joins (+test=drains) once, and checks/latency_seeds.py reads every log: a late pair fails unless a row
# of the listing below covers its seed and join at that figure or more, a listed row that the runs no longer reach
# fails, and a join below its rate or one that the bench cannot time always fails. Joins with bank conflicts are
# timed and judged like the others, and are listed with their figures.
LATENCY_SEEDS_DIR := build/sim/latency_seeds
LATENCY_SEEDS := 200
LATENCY_LISTING := tests/latency_misses.txt

$(LATENCY_SEEDS_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) checks/latency_seeds.py $(LATENCY_LISTING),\
		$(LATENCY_SEEDS) $(TOOL_VERSIONS))

$(LATENCY_SEEDS_DIR)/report.txt: $(LATENCY_SEEDS_DIR)/inputs.sha
	@rm -f $@ $(LATENCY_SEEDS_DIR)/seed*.log $(LATENCY_SEEDS_DIR)/drains.log
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(LATENCY_SEEDS_DIR)/files.f
	@seq 1 $(LATENCY_SEEDS) | xargs -P 4 -I SEED sh -c '$(call sim_run,$(LATENCY_SEEDS_DIR)/files.f,$(BENCH_TOP),\
		+test=latency +seed=SEED +period_ns=$(SIM_PERIOD_NS)) < /dev/null > $(LATENCY_SEEDS_DIR)/seedSEED.log 2>&1; true'
	@$(call sim_run,$(LATENCY_SEEDS_DIR)/files.f,$(BENCH_TOP),+test=drains +seed=1 +period_ns=$(SIM_PERIOD_NS)) \
		< /dev/null > $(LATENCY_SEEDS_DIR)/drains.log 2>&1; true
	$(PYTHON) checks/latency_seeds.py --logs $(LATENCY_SEEDS_DIR) --seeds $(LATENCY_SEEDS) --listing $(LATENCY_LISTING) \
		> $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

latency-seeds: $(LATENCY_SEEDS_DIR)/report.txt

# LATENCY BY RUN LENGTH
# The latency run at seed 1 with the bench's run depth set to each length from 8 to 24, so that its RUN_DEPTH
# probe joins (a run of that length and one right tuple, from each first lane, alone and behind a 1 x run key)
# give the latency of that run length. The unit keeps its own RUN_DEPTH of 24. Only the probe joins are read.
LATENCY_LENGTHS_DIR := build/sim/latency_lengths
LATENCY_LENGTHS := 8-24

$(LATENCY_LENGTHS_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) checks/latency_lengths.py,\
		$(LATENCY_LENGTHS) $(TOOL_VERSIONS))

$(LATENCY_LENGTHS_DIR)/report.txt: $(LATENCY_LENGTHS_DIR)/inputs.sha
	@rm -f $@ $(LATENCY_LENGTHS_DIR)/length*.log
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(LATENCY_LENGTHS_DIR)/files.f
	@seq $(subst -, ,$(LATENCY_LENGTHS)) | xargs -P 4 -I LENGTH sh -c '$(call sim_run,$(LATENCY_LENGTHS_DIR)/files.f,\
		$(BENCH_TOP),$(call sim_param,RUN_DEPTH,LENGTH) +test=latency +period_ns=$(SIM_PERIOD_NS)) < /dev/null \
		> $(LATENCY_LENGTHS_DIR)/lengthLENGTH.log 2>&1; true'
	$(PYTHON) checks/latency_lengths.py --logs $(LATENCY_LENGTHS_DIR) --lengths $(LATENCY_LENGTHS) > $@.new \
		|| { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: latency-lengths
latency-lengths: $(LATENCY_LENGTHS_DIR)/report.txt

# LATENCY SEARCH
# Joins of mapped keys at full rate, hill-climbed from the joins in the start list for the longest pair exit after
# the slot (checks/latency_search.py), in a copy of the bench with one more test. The search runs for a fixed
# number of generations and repeats exactly. Its listing of the longest joins is copied by hand to
# tests/latency_search.txt, and make latency-replay runs those joins again and fails on any figure that moved.
LATENCY_SEARCH_DIR := build/sim/latency_search
LATENCY_SEARCH_START := tests/latency_search_start.txt
LATENCY_SEARCH_LISTING := tests/latency_search.txt
LATENCY_SEARCH_GENERATIONS := 400
LATENCY_SEARCH_WORKERS := 4
LATENCY_SEARCH_KEYS := 200
LATENCY_SEARCH_SEED := 3
latency_search_command = $(PYTHON) checks/latency_search.py $(1) --bench tb/merge_join_tb.sv \
	--files $(2)/files.f --out $(2) --sim '$(call sim_run,{files},$(BENCH_TOP),{args} +period_ns=$(SIM_PERIOD_NS))'

$(LATENCY_SEARCH_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) checks/latency_search.py $(LATENCY_SEARCH_START),\
		$(LATENCY_SEARCH_GENERATIONS) $(LATENCY_SEARCH_WORKERS) $(LATENCY_SEARCH_KEYS) $(LATENCY_SEARCH_SEED) $(TOOL_VERSIONS))

$(LATENCY_SEARCH_DIR)/listing.txt: $(LATENCY_SEARCH_DIR)/inputs.sha
	@rm -f $@
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(LATENCY_SEARCH_DIR)/files.f
	$(call latency_search_command,search,$(LATENCY_SEARCH_DIR)) --start $(LATENCY_SEARCH_START) \
		--generations $(LATENCY_SEARCH_GENERATIONS) --workers $(LATENCY_SEARCH_WORKERS) --max-keys $(LATENCY_SEARCH_KEYS) \
		--seed $(LATENCY_SEARCH_SEED) > $(LATENCY_SEARCH_DIR)/search.log 2>&1 || { tail -5 $(LATENCY_SEARCH_DIR)/search.log; rm -f $@; exit 1; }
	@tail -1 $(LATENCY_SEARCH_DIR)/search.log

LATENCY_REPLAY_DIR := build/sim/latency_replay

$(LATENCY_REPLAY_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) checks/latency_search.py $(LATENCY_SEARCH_LISTING),\
		$(TOOL_VERSIONS))

$(LATENCY_REPLAY_DIR)/report.txt: $(LATENCY_REPLAY_DIR)/inputs.sha
	@rm -f $@
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(LATENCY_REPLAY_DIR)/files.f
	$(call latency_search_command,replay,$(LATENCY_REPLAY_DIR)) --listing $(LATENCY_SEARCH_LISTING) > $@.new \
		|| { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: latency-search latency-replay
latency-search: $(LATENCY_SEARCH_DIR)/listing.txt
latency-replay: $(LATENCY_REPLAY_DIR)/report.txt

# CELL ORIGIN
# Every cell of the final netlist sorted by the step that made it, against the synthesized netlist
CELL_ORIGIN := $(LAYOUT_DIR)/reports/cell_origin.txt

$(CELL_ORIGIN): $(SYNTH_NETLIST) $(FINAL_VIEWS) $(PLACED_NETLIST) checks/cell_origin.py
	$(PYTHON) checks/cell_origin.py $(SYNTH_NETLIST) $(LAYOUT_DIR)/final.v --def $(LAYOUT_DIR)/final.def \
		--floorplan-log $(LAYOUT_DIR)/logs/1_floorplan.log --placed $(PLACED_NETLIST) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: cell-origin
cell-origin: $(CELL_ORIGIN)

# SIGN-OFF
# CI takes the flow through global placement; layout.mk builds the placed design and names the project's
# own checks in SIGNOFF_CHECKS.
ci-flow: synth $(PLACED_DEF) $(PLACED_NETLIST)

SIGNOFF_ARGS ?=
signoff: synth eq sim sweep layout $(SIGNOFF_CHECKS)
	signoff run signoff/$(TOP).toml $(SIGNOFF_ARGS)
	$(PYTHON) checks/ir_report.py build/signoff/$(TOP)

FORCE:

# RUN PICTURE
# The small picture of the final layout that the README and the run records show, made on request
.PHONY: run-picture
run-picture: $(LAYOUT_DIR)/final.png
	convert $< -resize 600x -colors 64 runs/layout.png
