# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy sim
EQCHECK := eqcheck
TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) poppy $(EQCHECK); do $$tool --version 2>&1 | head -1; done)

# SYNTHESIS
# synth.tcl takes its inputs from the environment, so that the same script serves every caller.
SYNTH_ENV = SYNTH_TOP='$(TOP)' SYNTH_FILES='$(SYNTH_SOURCES)' SYNTH_INCLUDES='$(RTL_INCLUDES)' \
	SYNTH_SDC='$(SYNTH_SDC)' SYNTH_LIBS='$(SS_LIBS) $(MACRO_LIBS)' SYNTH_LEFS='$(LEF_FILES)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' \
	SYNTH_OUT='$(SYNTH_DIR)' SYNTH_NETLIST='$(SYNTH_NETLIST)' SYNTH_EFFORT='$(SYNTH_EFFORT)'
SYNTH_EFFORT := high
SYNTH_RUN = $(SYNTH_ENV) $(SYNTH) tools/synth.tcl

# PLACE AND ROUTE
# A layout stage runs one script: $(PNR_RUN) flow/lib/STAGE.tcl
PNR_RUN = PNR_HOOKS=tools/pnr_hooks.tcl $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# SIMULATION
# $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM) -f $(1) --top $(2) --seed 1 --threads 1 $(3)
# $(call sim_param,NAME,VALUE): a parameter of the bench's top, as an option of sim_run's PLUSARGS
sim_param = -G$(1)=$(2)
# $(call sim_last_line,LOG): the last line that the bench printed, without the simulator's own notes
sim_last_line = grep -v -e '^\s*$$' -e '^poppy: ' $(1) | tail -1
# $(call sim_netlist_run,FILE_LIST,TOP,PLUSARGS): a gate-level netlist in four states from an unknown start, with
# the cells' specify blocks off, so that every cell switches without delay
sim_netlist_run = $(SIM) -f $(1) --top $(2) --seed 1 --threads 1 -nospecify $(3)

# EQUIVALENCE
# The reference is the RTL as word-level cells; scan outputs leave it, since scan is stitched after synthesis.
EQ_REMOVED_PORTS := scan_out
EQ_CONSTANTS := scan_en=0
EQ_CLOCKS := clk tck
EQ_BUDGET_S := 3600
eq_reference = $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) \
	$(addprefix -I ,$(RTL_INCLUDES)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) --ignore-assertions \
	--threads $(THREADS) --findings $(1).findings -o $(1) $(SYNTH_SOURCES)
# $(call eq_job,FOLDER,NETLIST,STAGES)
eq_job = $(PYTHON) tools/eq_prepare.py --folder $(1) --top $(TOP) --reference $(1)/ref.v --netlist $(2) \
	$(if $(3),--stages $(3)) $(addprefix --lib ,$(SS_LIBS) $(MACRO_LIBS)) $(addprefix --clock ,$(EQ_CLOCKS)) \
	$(addprefix --constant ,$(EQ_CONSTANTS)) $(addprefix --remove-port ,$(EQ_REMOVED_PORTS)) \
	--budget-s $(EQ_BUDGET_S) --threads $(THREADS)
# The checker refuses paths through links, so it runs in the real folder, with its inputs one folder below.
eq_run = (cd "$$(realpath $(1))" && $(EQCHECK) --config job.yaml > run.log 2>&1)
