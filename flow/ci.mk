# Continuous integration: every level's configuration, bench and constraints,
# and the check slice through placement with its floorplan and scan targets

CI_DIR := build/ci
SIGNOFF ?= signoff
comma := ,

.PHONY: ci ci-bench ci-flow ci-early ci-layout ci-floorplan

# Two lanes side by side: the bench lane (ci-bench, twelve threads) and the
# flow lane (the proof, synthesis and the slice's placement at NUM_THREADS,
# and the checks on them). Every step runs, whatever failed before it; the
# bench lane's output is printed when it ends.
CI_BENCH_STEPS := ci-bench
CI_FLOW_STEPS := proof-install-queue ci-early ci-layout ci-floorplan handoff-damaged
CI_STEPS := $(CI_BENCH_STEPS) $(CI_FLOW_STEPS)

ci:
	@mkdir -p $(CI_DIR); \
	$(MAKE) --no-print-directory $(CI_BENCH_STEPS) > $(CI_DIR)/lane_bench.log 2>&1 & bench_pid=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$$step failed"; fi; \
	done; \
	if wait $$bench_pid; then bench_status=0; else bench_status=1; fi; \
	echo "== bench lane: $(CI_BENCH_STEPS)"; cat $(CI_DIR)/lane_bench.log; \
	if [ $$bench_status -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "$(CI_BENCH_STEPS) failed"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# signoff runs of the three levels side by side, each in its own folder
# $(call signoff_levels,NAME,ARGUMENTS for LEVEL)
define signoff_levels
	@mkdir -p $(CI_DIR)
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml $(2) --out $(CI_DIR)/$${level}_$(1) > $(CI_DIR)/$${level}_$(1).txt 2>&1 & \
	done; \
	failed=0; \
	for level in $(LEVELS); do \
	  wait -n || failed=1; \
	done; \
	for level in $(LEVELS); do \
	  echo "== $$level $(1)"; grep -v '^PASS\|^ *note:' $(CI_DIR)/$${level}_$(1).txt | tail -25; \
	done; \
	exit $$failed
endef

# Mutants join from the first landing whose bench passes, and coverage from
# RTL freeze; four cores a level
ci-bench:
	$(call signoff_levels,bench,--only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage -j 4)

# The slice is judged on its placement, the other levels on their netlists
ci-flow: place-gpc_slice

ci-early: ci-flow
	$(call signoff_levels,early,--early $$(if [ $$level = gpc_slice ]; then echo build/gpc_slice/3_place.odb; else echo build/$$level/1_synth.v; fi))

# Legal macros and connected supplies in the placed slice
ci-layout: ci-flow
	$(SIGNOFF) run signoff/gpc_slice.toml --only macros,grid -D stage=3_place --out $(CI_DIR)/gpc_slice_layout

# Floorplan and scan targets, and a damaged copy that must fail them
ci-floorplan: ci-flow
	LEVEL=gpc_slice ODB=build/gpc_slice/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(CI_DIR)/gpc_slice_floorplan.txt 2>&1; status=$$?; grep '^PASS\|^FAIL\|^check' $(CI_DIR)/gpc_slice_floorplan.txt; exit $$status
	IN=build/gpc_slice/3_place.odb OUT=$(CI_DIR)/gpc_slice_damaged.odb \
	  openroad -no_init -exit tests/cases/floorplan_damage.tcl > $(CI_DIR)/gpc_slice_damage.txt 2>&1
	@if LEVEL=gpc_slice ODB=$(CI_DIR)/gpc_slice_damaged.odb openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(CI_DIR)/gpc_slice_damaged.txt 2>&1; then \
	  echo "check_floorplan passed a damaged slice"; exit 1; \
	else \
	  grep '^FAIL' $(CI_DIR)/gpc_slice_damaged.txt; echo "check_floorplan fails the damaged slice, as it must"; \
	fi
