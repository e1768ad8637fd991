SIGNOFF_CORES ?= 8
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := build/signoff/$(DESIGN)

.PHONY: signoff signoff-own

# The whole sign-off after a build from the RTL, then the project's own
# checks. Every step runs after a failure too, so that one run shows them all.
signoff: synth $(FINAL_DB) $(GDS) $(VIEWS)
	@mkdir -p build/own; \
	passed=0; failed=0; \
	step() { \
	  start=$$(date +%s); echo "== $$*"; \
	  if "$$@"; then passed=$$((passed + 1)); verdict=PASS; else failed=$$((failed + 1)); verdict=FAIL; fi; \
	  echo "$$verdict $$* ($$(( $$(date +%s) - start )) s)" | tee -a build/own/steps; \
	}; \
	: > build/own/steps; \
	step signoff run signoff/$(DESIGN).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS); \
	step bash tests/scan_flush/run.sh $(FINAL_DB:.odb=.v) build/place/scan_chains.txt; \
	step bash tests/xprop/run.sh; \
	step $(PYTHON_EXE) tests/idle_ratio/run.py --virus $(SIGNOFF_OUT)/report.json; \
	cat build/own/steps; \
	echo "$$passed passed, $$failed failed" | tee build/own/summary; \
	test $$failed -eq 0

# Hot spots of the static drop: the virus run is the sign-off's own, the
# idle run takes the power and drop checks again with the idle workload.
HOTSPOTS := build/hotspots
.PHONY: hotspots
hotspots:
	signoff run signoff/$(DESIGN).toml --only power,ir -D workload=idle -j $(SIGNOFF_CORES) --out $(HOTSPOTS)/idle
	$(PYTHON_EXE) flow/hotspots.py $(SIGNOFF_OUT)/ir $(SIGNOFF_OUT)/power/instances.tsv $(HOTSPOTS) virus "virus run of the sign-off"
	$(PYTHON_EXE) flow/hotspots.py $(HOTSPOTS)/idle/ir $(HOTSPOTS)/idle/power/instances.tsv $(HOTSPOTS) idle "idle run"

# Idle power by register group and clock cell class, from the idle run of
# the idle-ratio check
.PHONY: idle-power
idle-power:
	$(PYTHON_EXE) flow/idle_power.py build/idle_ratio/idle/power/instances.tsv --run "$(RUN)" --out build/idle_power/idle_power.csv
