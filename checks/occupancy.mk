# QUEUE AND RING LEVELS
# Every run of the bench list, the latency run at seeds 1 to LATENCY_SEEDS with the drain joins, and the whole
# sweep, with the simulation-only level probes and port digest of checks/occupancy bound into the design. The
# report sums the levels of every run; digests.txt holds each run's port digest, so that two versions of the RTL
# can be compared run by run (make occupancy-compare OCCUPANCY_BASE=FILE).
OCCUPANCY_DIR := build/sim/occupancy
OCCUPANCY_JOBS ?= 8
OCCUPANCY_PROBE := checks/occupancy/occupancy_probe.sv

.PHONY: occupancy occupancy-compare

$(OCCUPANCY_DIR)/inputs.sha: FORCE
	@test -n "$(BENCH_TOP)" || { echo "design.json gives no bench"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS) $(SIM_DATA) $(OCCUPANCY_PROBE) \
		checks/occupancy/histogram.py design.json,$(LATENCY_SEEDS) $(SWEEP_PARTS) $(TOOL_VERSIONS))

$(OCCUPANCY_DIR)/report.txt: $(OCCUPANCY_DIR)/inputs.sha
	@rm -rf $@ $(OCCUPANCY_DIR)/logs && mkdir -p $(OCCUPANCY_DIR)/logs
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(OCCUPANCY_PROBE) > $(OCCUPANCY_DIR)/files.f
	@{ $(PYTHON) -c 'import json; [print(f"bench{n}\t{p} +period_ns=$(SIM_PERIOD_NS)") for n, p in enumerate(json.load(open("design.json"))["bench"]["plusargs"], 1)]'; \
		for seed in $$(seq 1 $(LATENCY_SEEDS)); do printf 'seed%s\t+test=latency +seed=%s +period_ns=$(SIM_PERIOD_NS)\n' $$seed $$seed; done; \
		printf 'drains\t+test=drains +seed=1 +period_ns=$(SIM_PERIOD_NS)\n'; \
		for part in $$(seq 0 $$(($(SWEEP_PARTS) - 1))); do \
			printf 'sweep%s\t+test=sweep +sweep_part=%s +sweep_parts=$(SWEEP_PARTS) +period_ns=$(SIM_PERIOD_NS)\n' $$part $$part; done; \
	} > $(OCCUPANCY_DIR)/runs.txt
	@awk -F'\t' '{ printf "%s%c%s%c", $$1, 0, $$2, 0 }' $(OCCUPANCY_DIR)/runs.txt \
		| xargs -0 -n 2 -P $(OCCUPANCY_JOBS) sh -c '$(call sim_run,$(OCCUPANCY_DIR)/files.f,$(BENCH_TOP),$$1) \
			< /dev/null > $(OCCUPANCY_DIR)/logs/$$0.log 2>&1; true'
	$(PYTHON) checks/occupancy/histogram.py --logs $(OCCUPANCY_DIR)/logs --runs $(OCCUPANCY_DIR)/runs.txt \
		--digests $(OCCUPANCY_DIR)/digests.txt > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

occupancy: $(OCCUPANCY_DIR)/report.txt

# The new run's digests against a reference set, such as runs/port_digests.txt of an earlier RTL
OCCUPANCY_BASE ?= runs/port_digests.txt

occupancy-compare: $(OCCUPANCY_DIR)/report.txt
	$(PYTHON) checks/occupancy/compare_digests.py $(OCCUPANCY_BASE) $(OCCUPANCY_DIR)/digests.txt
