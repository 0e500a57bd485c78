# Sign-off of every level from a clean checkout to GDS, then the sign-off
# command at every level and the project's own checks. It takes hours.

# The full runs keep the command's own folder, where the top's levels check
# finds the partitions' verdicts
SIGNOFF_OUT := build/signoff
REVISION ?= a0
HANDOFF_DIR := build/handoff/$(REVISION)

.PHONY: signoff signoff-partitions signoff-top views

# Partitions first, side by side, because the top's levels check needs their runs
signoff-partitions: gds-gpc_slice gds-gpc_walker
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/gpc_slice.toml -j 4 --out $(SIGNOFF_OUT)/gpc_slice > $(SIGNOFF_OUT)/gpc_slice.txt 2>&1 & \
	signoff run signoff/gpc_walker.toml -j 4 --out $(SIGNOFF_OUT)/gpc_walker > $(SIGNOFF_OUT)/gpc_walker.txt 2>&1 & \
	wait; \
	tail -1 $(SIGNOFF_OUT)/gpc_slice.txt; tail -1 $(SIGNOFF_OUT)/gpc_walker.txt

signoff-top: signoff-partitions gds-gpc_top
	@signoff run signoff/gpc_top.toml -D revision=$(REVISION) -j 8 --out $(SIGNOFF_OUT)/gpc_top > $(SIGNOFF_OUT)/gpc_top.txt 2>&1; \
	tail -1 $(SIGNOFF_OUT)/gpc_top.txt

# Every level and every own check runs, whatever failed before it
signoff:
	@failed=0; \
	for step in signoff-top own-checks; do \
	  $(MAKE) --no-print-directory $$step || failed=1; \
	done; \
	for level in $(LEVELS); do grep -h '^SIGNOFF' $(SIGNOFF_OUT)/$$level.txt || { echo "$$level: no verdict"; failed=1; }; done; \
	for level in $(LEVELS); do grep -q '^SIGNOFF PASS' $(SIGNOFF_OUT)/$$level.txt || failed=1; done; \
	exit $$failed

# Hand-off views of one revision: GDS, LEF, Liberty, netlist, SPEF and SDC
views: $(addprefix gds-,$(LEVELS)) $(addprefix final-views-,$(PARTITIONS)) final-views
	@mkdir -p $(HANDOFF_DIR)
	@for level in $(LEVELS); do \
	  cp build/$$level/6_final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp flow/sdc/$${level}_*.sdc $(HANDOFF_DIR)/; \
	done
	@for level in $(PARTITIONS); do \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/; \
	done
	@cp $(CHECKS_DIR)/views/6_final/*.v $(CHECKS_DIR)/views/6_final/*.spef $(HANDOFF_DIR)/
	@ls $(HANDOFF_DIR)
