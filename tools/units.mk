# AREA BY UNIT
# The synthesis of synth.tcl with every module kept in place, so that each unit's cells and area can be read.
# Its netlist goes no further.
SYNTH_UNITS_DIR := build/synth_units

.PHONY: synth-units
synth-units: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(SYNTH_UNITS_DIR)
	$(SYNTH_ENV) SYNTH_OUT='$(SYNTH_UNITS_DIR)' SYNTH_NETLIST='$(SYNTH_UNITS_DIR)/$(TOP).v' \
		$(SYNTH) tools/synth_units.tcl > $(SYNTH_UNITS_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_UNITS_DIR)/synth.log; exit 1; }
	$(PYTHON) tools/unit_area.py $(SYNTH_UNITS_DIR)/reports/cell_usage_by_module.txt \
		--netlist $(SYNTH_UNITS_DIR)/$(TOP).v --top $(TOP) \
		> $(SYNTH_UNITS_DIR)/unit_area.txt || { cat $(SYNTH_UNITS_DIR)/unit_area.txt; exit 1; }
	@cat $(SYNTH_UNITS_DIR)/unit_area.txt
