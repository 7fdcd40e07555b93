# MUTANT PROOFS
# A mutant that no output can show is proved equal to the RTL. Its patch under checks/mutants/ is applied to a
# copy of the RTL, the copy is synthesized as the block is, and that netlist is proved equal to the mutated RTL
# and to the unchanged RTL with the job of the netlist proof. Only two equivalent verdicts pass. The mutated
# RTL is not compared with the unchanged RTL directly, because the equivalence check reads word-level cells on
# the reference side only.
MUTANT_DIR := build/mutant_proofs
# The induction proofs below take their own mutants: record_left_run, because register pairing cannot relate its
# two designs, and mask_block_lane0, which is proved on merge_core alone without a synthesis run.
INDUCTION_MUTANTS := record_left_run mask_block_lane0
MUTANT_NAMES := $(filter-out $(INDUCTION_MUTANTS),$(basename $(notdir $(wildcard checks/mutants/*.patch))))

.PHONY: mutant-proofs

mutant-proofs: $(foreach name,$(MUTANT_NAMES),$(MUTANT_DIR)/$(name)/pass)

# $(call mutant_rules,NAME)
define mutant_rules
$(MUTANT_DIR)/$(1)/inputs.sha: FORCE
	$$(call content_stamp,$(RTL_FILES) $(RTL_INCLUDE_FILES) checks/mutants/$(1).patch $(SYNTH_SDC) \
		constraints/clocks_ports.sdc tools/synth.tcl tools/eq_prepare.py tools/tools.mk /opt/signoff/sdc.tcl,\
		$(TOP) $(RTL_INCLUDES) $(SS_LIBS) $(MACRO_LIBS) $(LEF_FILES) $(DONT_USE_CELLS) $(THREADS) $(SYNTH_EFFORT) \
		$(EQ_REMOVED_PORTS) $(EQ_CONSTANTS) $(EQ_CLOCKS) $(EQ_BUDGET_S) $(TOOL_VERSIONS))

# mutated RTL and its netlist
$(MUTANT_DIR)/$(1)/synth/$(TOP).v: private SYNTH_SOURCES = $(addprefix $(MUTANT_DIR)/$(1)/source/,$(RTL_FILES))
$(MUTANT_DIR)/$(1)/synth/$(TOP).v: private SYNTH_DIR = $(MUTANT_DIR)/$(1)/synth
$(MUTANT_DIR)/$(1)/synth/$(TOP).v: private SYNTH_NETLIST = $(MUTANT_DIR)/$(1)/synth/$(TOP).v
$(MUTANT_DIR)/$(1)/synth/$(TOP).v: $(MUTANT_DIR)/$(1)/inputs.sha
	rm -rf $(MUTANT_DIR)/$(1)/source $(MUTANT_DIR)/$(1)/synth
	mkdir -p $(MUTANT_DIR)/$(1)/source $(MUTANT_DIR)/$(1)/synth
	cp --parents $(RTL_FILES) $(RTL_INCLUDE_FILES) $(MUTANT_DIR)/$(1)/source/
	patch -d $(MUTANT_DIR)/$(1)/source -p1 --forward --no-backup-if-mismatch < checks/mutants/$(1).patch
	$$(SYNTH_RUN) > $(MUTANT_DIR)/$(1)/synth/synth.log 2>&1 || { tail -20 $(MUTANT_DIR)/$(1)/synth/synth.log; exit 1; }

# references: the mutated RTL and the unchanged RTL
$(MUTANT_DIR)/$(1)/mutated/ref.v: private SYNTH_SOURCES = $(addprefix $(MUTANT_DIR)/$(1)/source/,$(RTL_FILES))
$(MUTANT_DIR)/$(1)/mutated/ref.v: $(MUTANT_DIR)/$(1)/synth/$(TOP).v
	rm -rf $$(@D) && mkdir -p $$(@D)
	$$(call eq_reference,$$@) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

$(MUTANT_DIR)/$(1)/unchanged/ref.v: private SYNTH_SOURCES = $(addprefix $(MUTANT_DIR)/$(1)/unchanged/source/,$(RTL_FILES))
$(MUTANT_DIR)/$(1)/unchanged/ref.v: $(MUTANT_DIR)/$(1)/inputs.sha
	rm -rf $$(@D) && mkdir -p $$(@D)/source
	cp --parents $(RTL_FILES) $(RTL_INCLUDE_FILES) $$(@D)/source/
	$$(call eq_reference,$$@) > $$(@D)/ref.log 2>&1 || { tail -20 $$(@D)/ref.log; exit 1; }

# proofs
$(MUTANT_DIR)/$(1)/pass: $(MUTANT_DIR)/$(1)/mutated/ref.v $(MUTANT_DIR)/$(1)/unchanged/ref.v
	@rm -f $$@
	$$(call eq_job,$(MUTANT_DIR)/$(1)/mutated,$(MUTANT_DIR)/$(1)/synth/$(TOP).v,$(MUTANT_DIR)/$(1)/synth/stages)
	$$(call eq_run,$(MUTANT_DIR)/$(1)/mutated) || { tail -5 $(MUTANT_DIR)/$(1)/mutated/run.log; exit 1; }
	$$(call eq_job,$(MUTANT_DIR)/$(1)/unchanged,$(MUTANT_DIR)/$(1)/synth/$(TOP).v,$(MUTANT_DIR)/$(1)/synth/stages)
	$$(call eq_run,$(MUTANT_DIR)/$(1)/unchanged) || { tail -5 $(MUTANT_DIR)/$(1)/unchanged/run.log; exit 1; }
	grep -H "Verdict: EQUIVALENT" $(MUTANT_DIR)/$(1)/mutated/run.log $(MUTANT_DIR)/$(1)/unchanged/run.log > $$@.new
	test $$$$(wc -l < $$@.new) -eq 2 && mv $$@.new $$@
	@cat $$@
endef

$(foreach name,$(MUTANT_NAMES),$(eval $(call mutant_rules,$(name))))

# INDUCTION PROOFS
# A mutant that changes registers only in states that no output shows is proved by k-induction with SymbiYosys.
# checks/mutants/NAME_miter.sv holds merge_core and a copy with the patch applied and the module renamed, each
# with its own exception queue, under shared free inputs, together with the invariants that close the induction.
# Only sby's PASS line passes. Each proof has a negative case that must end in FAIL with a counterexample:
# tests/cases/record_left_run_merge.patch changes the left code of records that are sent, and
# tests/cases/mask_block_lane1.patch stops the carry of right lane 1, which the lane 0 proof must see.
INDUCTION_RTL := rtl/merge_join_pkg.sv rtl/clock_gate.sv rtl/merge_core.sv rtl/exception_queue.sv
# sby stops a proof itself after the timeout of its .sby file and reports TIMEOUT. This limit ends a run that hangs.
INDUCTION_LIMIT_S := 1500
INDUCTION_VERSIONS = $(shell yosys -V 2>&1; sby --version 2>&1; yices-smt2 --version 2>&1 | head -1)
INDUCTION_RUN_DEPTH = $(shell sed -n 's/^ *parameter int RUN_DEPTH = \([0-9][0-9]*\).*/\1/p' rtl/merge_join.sv)

.PHONY: mutant-induction mutant-induction-negative

mutant-induction: $(foreach name,$(INDUCTION_MUTANTS),$(MUTANT_DIR)/$(name)_induction/pass)
mutant-induction-negative: $(MUTANT_DIR)/record_left_run_merge_induction/fail \
	$(MUTANT_DIR)/mask_block_lane1_induction/fail

# $(call induction_rules,FOLDER,PATCH,PROOF,STATUS,RESULT): the proof PROOF (checks/mutants/PROOF.sby and
# PROOF_miter.sv) on the mutant of PATCH, which writes FOLDER/RESULT when sby ends in STATUS (PASS or FAIL)
define induction_rules
$(MUTANT_DIR)/$(1)/inputs.sha: FORCE
	@test -f $(2) || { echo "no patch $(2)"; exit 1; }
	$$(call content_stamp,$(INDUCTION_RTL) rtl/merge_join.sv $(2) checks/mutants/$(3).sby \
		checks/mutants/$(3)_miter.sv checks/mutants/clock_gate_cell.sv,\
		$(4) $$(INDUCTION_RUN_DEPTH) $(INDUCTION_LIMIT_S) $(THREADS) $$(INDUCTION_VERSIONS))

$(MUTANT_DIR)/$(1)/$(5): $(MUTANT_DIR)/$(1)/inputs.sha
	@rm -f $$@
	@test -n "$$(INDUCTION_RUN_DEPTH)" || { echo "rtl/merge_join.sv gives no RUN_DEPTH"; exit 1; }
	rm -rf $(MUTANT_DIR)/$(1)/source $(MUTANT_DIR)/$(1)/mutated $(MUTANT_DIR)/$(1)/proof
	mkdir -p $(MUTANT_DIR)/$(1)/source $(MUTANT_DIR)/$(1)/mutated
	cp $(INDUCTION_RTL) checks/mutants/$(3).sby checks/mutants/$(3)_miter.sv checks/mutants/clock_gate_cell.sv \
		$(MUTANT_DIR)/$(1)/source/
	cp --parents rtl/merge_core.sv $(MUTANT_DIR)/$(1)/mutated/
	patch -d $(MUTANT_DIR)/$(1)/mutated -p1 --forward --no-backup-if-mismatch < $(2)
	sed 's/^module merge_core\b/module merge_core_mutated/' $(MUTANT_DIR)/$(1)/mutated/rtl/merge_core.sv \
		> $(MUTANT_DIR)/$(1)/source/merge_core_mutated.sv
	@test "$$$$(grep -c '^module merge_core_mutated$$$$' $(MUTANT_DIR)/$(1)/source/merge_core_mutated.sv)" = 1 \
		|| { echo "the mutated copy of merge_core was not renamed"; exit 1; }
	printf '%s\n' -G RUN_DEPTH=$$(INDUCTION_RUN_DEPTH) merge_join_pkg.sv clock_gate.sv clock_gate_cell.sv \
		merge_core.sv merge_core_mutated.sv exception_queue.sv $(3)_miter.sv > $(MUTANT_DIR)/$(1)/source/files.f
	@cd $(MUTANT_DIR)/$(1)/source && \
		timeout $(INDUCTION_LIMIT_S) sby -f -j $(THREADS) -d ../proof $(3).sby > ../sby.log 2>&1; \
		grep -h "Assert failed\|induction: .*failed\|summary: .*returned\|DONE (" ../sby.log | cut -c1-200; \
		grep -q "DONE ($(4), rc=" ../sby.log || { echo "sby did not end in $(4) ($(MUTANT_DIR)/$(1)/sby.log)"; exit 1; }
	@test $(4) = PASS || ls $(MUTANT_DIR)/$(1)/proof/engine_*/trace.vcd > /dev/null \
		|| { echo "sby gave no counterexample"; exit 1; }
	@echo "$$$$(grep -h -o 'DONE ($(4), rc=[0-9]*)' $(MUTANT_DIR)/$(1)/sby.log): $(1), $$$$(grep -h -o 'Elapsed clock time.*' \
		$(MUTANT_DIR)/$(1)/sby.log)" | tee $$@
endef

$(foreach name,$(INDUCTION_MUTANTS),$(eval $(call induction_rules,$(name)_induction,checks/mutants/$(name).patch,$(name),PASS,pass)))
$(eval $(call induction_rules,record_left_run_merge_induction,tests/cases/record_left_run_merge.patch,record_left_run,FAIL,fail))
$(eval $(call induction_rules,mask_block_lane1_induction,tests/cases/mask_block_lane1.patch,mask_block_lane0,FAIL,fail))

SIGNOFF_CHECKS += mutant-proofs mutant-induction mutant-induction-negative
