# Sign-off of every level from a clean checkout to GDS, then the sign-off
# command at every level and the project's own checks. It takes hours.

# The full runs keep the command's own folder, where the top's levels check
# finds the partitions' verdicts
SIGNOFF_OUT := build/signoff
REVISION ?= a0
HANDOFF_DIR := build/handoff/a0

# Cores of the sign-off runs. make -jN runs at most N recipes at once, its
# sub-makes included, so a recipe gets an Nth of SIGNOFF_THREADS and a
# recipe that starts two runs side by side gives each half of that. A
# layout step takes NUM_THREADS in its place, and detailed routing and the
# ECO stage ROUTE_THREADS. Worst case of make -j3 signoff-all on 15 cores,
# where a recipe gets 5 and each run of a pair 2:
#
#   phase                               side by side                               threads
#   synthesis                           three yosys at NUM_THREADS                 12
#   partition layout                    slice and walker routes at ROUTE_THREADS   14
#   partition runs, top layout          full pair, release pair, top route         15
#   top ECO and GDS                     top ECO, a partition pair, top GDS         12
#   partitions' b0 runs beside the top  b0 pair, release pair, signoff-top         13
#   both tops                           signoff-top, signoff-b0, release b0 pair   14
#   release runs of the tops            release top a0 and b0, an own check        14
SIGNOFF_THREADS ?= $(shell nproc)

# SIGNOFF_RECORD=--record makes the full runs write their figures to
# runs/signoff.csv, whose record check the release runs that follow them
# compare against; commit the file after such a run. Empty by default,
# so that the full runs compare against the committed figures.
SIGNOFF_RECORD ?=
SIGNOFF_JOBS = $(if $(filter -j,$(MAKEFLAGS)),$(error make -j needs a job count for the sign-off thread budget), \
  $(or $(patsubst -j%,%,$(filter -j%,$(MAKEFLAGS))),1))
SIGNOFF_CORES = $(call at_least_one,$(SIGNOFF_THREADS) / $(SIGNOFF_JOBS))
SIGNOFF_PAIR_CORES = $(call at_least_one,$(SIGNOFF_THREADS) / (2 * $(SIGNOFF_JOBS)))

ifneq ($(filter signoff%,$(MAKECMDGOALS)),)
ifeq ($(MAKELEVEL),0)
ifneq ($(shell [ $$(( $(NUM_THREADS) * $(SIGNOFF_JOBS) )) -gt $(SIGNOFF_THREADS) ] && echo over),)
$(warning make -j$(strip $(SIGNOFF_JOBS)) at NUM_THREADS=$(NUM_THREADS) can run more threads than SIGNOFF_THREADS=$(SIGNOFF_THREADS))
endif
endif
endif

.PHONY: signoff signoff-partitions signoff-top signoff-b0 signoff-b0-partitions views

# Partitions first, side by side, because the top's levels check needs their runs
signoff-partitions: gds-gpc_slice gds-gpc_walker
	@mkdir -p $(SIGNOFF_OUT)
	@signoff run signoff/gpc_slice.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_PAIR_CORES) --out $(SIGNOFF_OUT)/gpc_slice > $(SIGNOFF_OUT)/gpc_slice.txt 2>&1 & \
	signoff run signoff/gpc_walker.toml $(SIGNOFF_RECORD) -j $(SIGNOFF_PAIR_CORES) --out $(SIGNOFF_OUT)/gpc_walker > $(SIGNOFF_OUT)/gpc_walker.txt 2>&1 & \
	wait; \
	tail -1 $(SIGNOFF_OUT)/gpc_slice.txt; tail -1 $(SIGNOFF_OUT)/gpc_walker.txt

signoff-top: signoff-partitions gds-gpc_top
	@signoff run signoff/gpc_top.toml $(SIGNOFF_RECORD) -D revision=$(REVISION) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/gpc_top > $(SIGNOFF_OUT)/gpc_top.txt 2>&1; \
	tail -1 $(SIGNOFF_OUT)/gpc_top.txt

# Revision b0 after a0. The partitions' b0 layouts are their a0 layouts,
# judged again under their b0 configurations; the top is judged on its ECO.
# The partitions' b0 runs follow their a0 runs, so that no more than two
# sign-off runs share the machine with the top's layout.
SIGNOFF_B0_OUT := $(SIGNOFF_OUT)/b0

signoff-b0-partitions: gds-gpc_slice gds-gpc_walker | signoff-partitions
	@mkdir -p $(SIGNOFF_B0_OUT)
	@signoff run signoff/gpc_slice.toml $(SIGNOFF_RECORD) -D revision=b0 -j $(SIGNOFF_PAIR_CORES) --out $(SIGNOFF_B0_OUT)/gpc_slice > $(SIGNOFF_B0_OUT)/gpc_slice.txt 2>&1 & \
	signoff run signoff/gpc_walker.toml $(SIGNOFF_RECORD) -D revision=b0 -j $(SIGNOFF_PAIR_CORES) --out $(SIGNOFF_B0_OUT)/gpc_walker > $(SIGNOFF_B0_OUT)/gpc_walker.txt 2>&1 & \
	wait; \
	tail -1 $(SIGNOFF_B0_OUT)/gpc_slice.txt; tail -1 $(SIGNOFF_B0_OUT)/gpc_walker.txt

signoff-b0: signoff-b0-partitions gds-b0-gpc_top
	@signoff run signoff/gpc_top.toml $(SIGNOFF_RECORD) -D revision=b0 -j $(SIGNOFF_CORES) --out $(SIGNOFF_B0_OUT)/gpc_top > $(SIGNOFF_B0_OUT)/gpc_top.txt 2>&1; \
	tail -1 $(SIGNOFF_B0_OUT)/gpc_top.txt

# Every level of both revisions and every own check runs, whatever failed
# before it (make -k). With make -j3 or more, the b0 ECO and the partitions'
# b0 runs go beside the a0 sign-off of the top: the b0 ECO starts from the
# a0 final database and reads none of sign-off's output. Each revision's own
# checks follow that revision's sign-off, whose export they time.
.PHONY: signoff-checks-a0 signoff-checks-b0
signoff-checks-a0: signoff-top
	@$(MAKE) --no-print-directory own-checks

signoff-checks-b0: signoff-b0
	@$(MAKE) --no-print-directory own-checks-b0

SIGNOFF_FULL_TARGETS := signoff-checks-a0 signoff-checks-b0
SIGNOFF_RELEASE_TARGETS := signoff-release-top-a0 signoff-release-top-b0

# A verdict left from an earlier run must not count: each run's verdict files
# are removed before its make starts, so that a run that did not start has none
FULL_VERDICTS = $(foreach l,$(LEVELS),$(SIGNOFF_OUT)/$(l).txt $(SIGNOFF_B0_OUT)/$(l).txt)
RELEASE_VERDICTS = $(foreach r,a0 b0,$(foreach l,$(LEVELS),$(RELEASE_OUT)/$(r)/$(l).txt))

# Verdicts of every level of both revisions under one output folder
# $(call signoff_verdicts,FOLDER OF a0,FOLDER OF b0)
define signoff_verdicts
	for out in $(1) $(2); do \
	  for level in $(LEVELS); do \
	    grep -h '^SIGNOFF' $$out/$$level.txt || { echo "$$out/$$level: no verdict"; failed=1; }; \
	    grep -q '^SIGNOFF PASS' $$out/$$level.txt || failed=1; \
	  done; \
	done
endef

signoff:
	@rm -f $(FULL_VERDICTS); failed=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_FULL_TARGETS) || failed=1; \
	$(call signoff_verdicts,$(SIGNOFF_OUT),$(SIGNOFF_B0_OUT)); \
	exit $$failed

# Release runs of every level of both revisions. They plant every [[fault]]
# and fail on any open item. The top's levels check reads the partitions'
# verdicts from the full runs, so a revision's top follows its full runs;
# 'make -j3 signoff-all' runs everything once.
RELEASE_OUT := build/signoff_release

.PHONY: signoff-release $(foreach r,a0 b0,signoff-release-partitions-$(r) signoff-release-top-$(r))

$(foreach r,a0 b0,signoff-release-partitions-$(r)): signoff-release-partitions-%: gds-gpc_slice gds-gpc_walker
	@mkdir -p $(RELEASE_OUT)/$*
	@for level in $(PARTITIONS); do \
	  signoff run signoff/$$level.toml --release -D revision=$* -j $(SIGNOFF_PAIR_CORES) --out $(RELEASE_OUT)/$*/$$level \
	    > $(RELEASE_OUT)/$*/$$level.txt 2>&1 & \
	done; \
	wait; \
	grep -h '^SIGNOFF' $(RELEASE_OUT)/$*/gpc_slice.txt $(RELEASE_OUT)/$*/gpc_walker.txt

# Each release run follows its level's full run, which writes the figures
# that its record check compares against when SIGNOFF_RECORD is set
signoff-release-partitions-a0: | signoff-partitions
signoff-release-partitions-b0: | signoff-release-partitions-a0 signoff-b0-partitions

signoff-release-top-a0: signoff-top signoff-release-partitions-a0
signoff-release-top-b0: signoff-b0 signoff-release-partitions-b0
signoff-release-top-a0 signoff-release-top-b0: signoff-release-top-%:
	@mkdir -p $(RELEASE_OUT)/$*
	@signoff run signoff/gpc_top.toml --release -D revision=$* -j $(SIGNOFF_CORES) --out $(RELEASE_OUT)/$*/gpc_top \
	  > $(RELEASE_OUT)/$*/gpc_top.txt 2>&1; \
	grep -h '^SIGNOFF' $(RELEASE_OUT)/$*/gpc_top.txt

signoff-release:
	@rm -f $(RELEASE_VERDICTS); failed=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_RELEASE_TARGETS) || failed=1; \
	$(call signoff_verdicts,$(RELEASE_OUT)/a0,$(RELEASE_OUT)/b0); \
	exit $$failed

# Full and release runs in one make, so that one sub-make builds the shared
# stages: 'make -j3 signoff signoff-release' would start two, which race on
# the same synthesis inputs (seen: a stamp file moved twice and a
# synthesis run again, with the same netlist)
.PHONY: signoff-all
signoff-all:
	@rm -f $(FULL_VERDICTS) $(RELEASE_VERDICTS); failed=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_FULL_TARGETS) $(SIGNOFF_RELEASE_TARGETS) || failed=1; \
	$(call signoff_verdicts,$(SIGNOFF_OUT),$(SIGNOFF_B0_OUT)); \
	$(call signoff_verdicts,$(RELEASE_OUT)/a0,$(RELEASE_OUT)/b0); \
	exit $$failed

# Hand-off views of a0: GDS, LEF, Liberty at three corners, netlist, SPEF
# and SDC of every level, beside the b0 ECO scripts. The SDCs source the
# sign-off command's port budget procedures.
views: final-views-gpc_top final-views
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)/eco
	@for level in $(LEVELS); do \
	  cp build/$$level/6_final.gds $(HANDOFF_DIR)/$$level.gds; \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF_DIR)/; \
	  cp $(CHECKS_DIR)/views/$(CHECK_STAGE)/$$level.v $(CHECKS_DIR)/views/$(CHECK_STAGE)/$$level.spef $(HANDOFF_DIR)/; \
	done
	@cp flow/sdc/common.tcl flow/sdc/gpc_top_crossings.tcl flow/sdc/gpc_top_func.sdc flow/sdc/gpc_top_shift.sdc \
	  flow/sdc/gpc_slice_*.sdc flow/sdc/gpc_walker_*.sdc $(HANDOFF_DIR)/
	@cp eco/* $(HANDOFF_DIR)/eco/
	@scripts/check_handoff.sh $(HANDOFF_DIR) a0
