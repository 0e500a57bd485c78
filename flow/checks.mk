# The project's own checks of what sign-off does not measure: scan shift,
# flat timing across the hierarchy and the remaining targets

CHECKS_DIR := build/own_checks
CHECK_STAGE ?= 6_final
FLAT_MODES ?= func shift
FLAT_CORNERS := SS FF
SLEW_CORNERS := SS TT FF
STA ?= sta
export CHECK_STAGE

.PHONY: own-checks scan-sim flat-timing targets final-views
.PHONY: $(addprefix scan-sim-,$(LEVELS)) scan-sim-damaged flat-timing-damaged targets-damaged

own-checks: scan-sim flat-timing targets xcheck cell-growth

# Where the cells come from between placement and the final database
.PHONY: cell-growth
cell-growth:
	@mkdir -p $(CHECKS_DIR)
	@for level in $(LEVELS); do \
	  LEVEL=$$level FINAL=build/$$level/$(CHECK_STAGE).odb $(OPENROAD) -no_init -no_splash -exit scripts/cell_growth.tcl \
	    > $(CHECKS_DIR)/cell-growth-$$level.log 2>&1 || { tail -5 $(CHECKS_DIR)/cell-growth-$$level.log; exit 1; }; \
	  grep -A9 '^cell growth' $(CHECKS_DIR)/cell-growth-$$level.log; \
	done

# Scan shift through every chain
scan-sim: $(addprefix scan-sim-,$(LEVELS))

$(addprefix scan-sim-,$(LEVELS)): scan-sim-%:
	scripts/scan_sim.sh $* $(CHECK_STAGE)

# The top's chains run through the partitions' traced chains
scan-sim-gpc_top: scan-sim-gpc_slice scan-sim-gpc_walker

# A slice with one chain cut halfway, which the simulation must fail
scan-sim-damaged:
	@mkdir -p $(CHECKS_DIR)/damaged
	IN=build/gpc_slice/$(CHECK_STAGE).odb OUT=$(CHECKS_DIR)/damaged/gpc_slice.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_damage.tcl > $(CHECKS_DIR)/damaged/scan_damage.log 2>&1
	@if DB_gpc_slice=$(CHECKS_DIR)/damaged/gpc_slice.odb SCAN_SIM_DIR=$(CHECKS_DIR)/damaged/scan \
	  scripts/scan_sim.sh gpc_slice damaged; then \
	  echo "the scan simulation passed a cut chain"; exit 1; \
	else \
	  echo "the scan simulation fails the cut chain, as it must"; \
	fi

# Netlists and parasitics of the final databases, for levels that sign-off
# has not exported
final-views:
	@mkdir -p $(CHECKS_DIR)/views/$(CHECK_STAGE)
	@for level in $(LEVELS); do \
	  database=build/$$level/$(CHECK_STAGE).odb; out=$(CHECKS_DIR)/views/$(CHECK_STAGE)/$$level; \
	  if [ ! -f $$database ]; then echo "FAIL  final-views: no database $$database"; exit 1; fi; \
	  if [ ! $$out.v -nt $$database ] || [ ! $$out.spef -nt $$database ]; then \
	    ODB=$$database OUT=$$out.v SPEF=$$out.spef $(OPENROAD) -no_init -no_splash -exit scripts/export_level.tcl > $$out.log 2>&1 \
	      || { tail -5 $$out.log; echo "FAIL  final-views: no netlist or parasitics from $$database"; exit 1; }; \
	  fi; \
	done

# Flat timing, one session for each mode and corner
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_RUNS)

flat-timing: $(FLAT_RUNS)
	@grep -h '^PASS\|^FAIL' $(foreach run,$(FLAT_RUNS),$(CHECKS_DIR)/$(run).log)

$(FLAT_RUNS): flat-timing-%: final-views
	@mkdir -p $(CHECKS_DIR)
	@run=$*; MODE=$${run%-*} CORNER=$${run##*-} timeout 3600 $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS_DIR)/flat-timing-$*.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^flat timing' $(CHECKS_DIR)/flat-timing-$*.log \
	  || echo "FAIL  flat-timing-$*: no result, see $(CHECKS_DIR)/flat-timing-$*.log"; \
	  exit $$status

# Uncertainty beyond the period, which the flat timing must fail
flat-timing-damaged: final-views
	@if MODE=func CORNER=SS EXTRA_SDC=tests/cases/flat_timing_tight.sdc WORK_DIR=$(CHECKS_DIR)/damaged \
	  $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat-timing-damaged.log 2>&1; then \
	  echo "flat timing passed a clock with 600 ps of uncertainty"; exit 1; \
	else \
	  grep '^FAIL' $(CHECKS_DIR)/flat-timing-damaged.log; echo "flat timing fails the tight clock, as it must"; \
	fi

# Vt mix, cell total, utilisation at the floorplan, outline and channels,
# then clock slew wherever an SDC limits it on clock paths
CLOCK_SLEW_LIMITED := $(shell grep -l -- 'set_max_transition.*-clock_path' flow/sdc/*.sdc flow/sdc/*.tcl 2>/dev/null)
slew_modes = $(if $(filter gpc_top,$(1)),$(FLAT_MODES),func shift)
SLEW_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(call slew_modes,$(level)),$(foreach corner,$(SLEW_CORNERS),clock-slew-$(level)-$(mode)-$(corner))))
.PHONY: targets-layout clock-slew $(SLEW_RUNS)

targets: targets-layout clock-slew

targets-layout:
	@mkdir -p $(CHECKS_DIR)
	@$(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(CHECKS_DIR)/targets.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^targets' $(CHECKS_DIR)/targets.log || echo "FAIL  targets: no result, see $(CHECKS_DIR)/targets.log"; \
	  exit $$status

ifeq ($(CLOCK_SLEW_LIMITED),)
clock-slew:
	@echo "N/A   clock-slew                 no SDC in flow/sdc sets set_max_transition -clock_path"
else
clock-slew: $(SLEW_RUNS)

$(SLEW_RUNS): clock-slew-%: final-views
	@run=$*; corner=$${run##*-}; rest=$${run%-*}; \
	  LEVEL=$${rest%-*} MODE=$${rest##*-} CORNER=$$corner timeout 3600 $(STA) -no_init -no_splash -exit scripts/clock_slew.tcl \
	  > $(CHECKS_DIR)/clock-slew-$*.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^N/A' $(CHECKS_DIR)/clock-slew-$*.log \
	  || echo "FAIL  clock-slew-$*: no result, see $(CHECKS_DIR)/clock-slew-$*.log"; \
	  exit $$status
endif

# Damaged copies that the targets must fail: a third of the slice's cells
# turned SLVT and slice 1 moved east, widening its channel
targets-damaged:
	@mkdir -p $(CHECKS_DIR)/damaged
	IN_SLICE=build/gpc_slice/$(CHECK_STAGE).odb IN_TOP=build/gpc_top/$(CHECK_STAGE).odb OUT_DIR=$(CHECKS_DIR)/damaged \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/targets_damage.tcl > $(CHECKS_DIR)/damaged/targets_damage.log 2>&1
	@if DB_gpc_slice_$(CHECK_STAGE)=$(CHECKS_DIR)/damaged/gpc_slice.odb DB_gpc_top_$(CHECK_STAGE)=$(CHECKS_DIR)/damaged/gpc_top.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_targets.tcl > $(CHECKS_DIR)/damaged/targets.log 2>&1; then \
	  echo "the targets passed a damaged slice and top"; exit 1; \
	else \
	  grep '^FAIL' $(CHECKS_DIR)/damaged/targets.log; echo "the targets fail the damaged slice and top, as they must"; \
	fi

# An empty hand-off folder, which the hand-off check must fail
.PHONY: handoff-damaged
handoff-damaged:
	@rm -rf $(CHECKS_DIR)/damaged/handoff; mkdir -p $(CHECKS_DIR)/damaged/handoff
	@if scripts/check_handoff.sh $(CHECKS_DIR)/damaged/handoff a0 > $(CHECKS_DIR)/damaged/handoff.log; then \
	  echo "the hand-off check passed an empty folder"; exit 1; \
	else \
	  head -3 $(CHECKS_DIR)/damaged/handoff.log; echo "the hand-off check fails the empty folder, as it must"; \
	fi

# Revision b0: the top's ECO database shifted through its chains and timed
# flat on sign-off's b0 export, in func_b0 and shift
B0_CHECKS_DIR := $(CHECKS_DIR)/b0
B0_SIGNOFF_DIR := build/signoff/b0/gpc_top
FLAT_B0_RUNS := $(foreach mode,func_b0 shift,$(foreach corner,$(FLAT_CORNERS),flat-timing-b0-$(mode)-$(corner)))
.PHONY: own-checks-b0 scan-sim-b0 flat-timing-b0 $(FLAT_B0_RUNS)

own-checks-b0: scan-sim-b0 flat-timing-b0

scan-sim-b0:
	DB_gpc_top=build/gpc_top/b0/6_final.odb DB_gpc_slice=build/gpc_slice/$(CHECK_STAGE).odb \
	  DB_gpc_walker=build/gpc_walker/$(CHECK_STAGE).odb SCAN_SIM_DIR=$(B0_CHECKS_DIR)/scan \
	  scripts/scan_sim.sh gpc_top b0

flat-timing-b0: $(FLAT_B0_RUNS)
	@grep -h '^PASS\|^FAIL' $(foreach run,$(FLAT_B0_RUNS),$(B0_CHECKS_DIR)/$(run).log)

$(FLAT_B0_RUNS): flat-timing-b0-%:
	@mkdir -p $(B0_CHECKS_DIR)
	@run=$*; corner=$${run##*-}; \
	  for file in $(B0_SIGNOFF_DIR)/layout/final.v $(B0_SIGNOFF_DIR)/parasitics/$$corner.spef; do \
	    [ -s $$file ] || { echo "FAIL  flat-timing-b0-$*: no $$file, run the b0 sign-off of gpc_top first"; exit 1; }; \
	  done; \
	  MODE=$${run%-*} CORNER=$$corner WORK_DIR=$(B0_CHECKS_DIR) NETLIST_gpc_top=$(B0_SIGNOFF_DIR)/layout/final.v \
	  SPEF_gpc_top=$(B0_SIGNOFF_DIR)/parasitics/$$corner.spef timeout 3600 $(STA) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(B0_CHECKS_DIR)/flat-timing-b0-$*.log 2>&1; status=$$?; \
	  grep '^PASS\|^FAIL\|^flat timing' $(B0_CHECKS_DIR)/flat-timing-b0-$*.log \
	  || echo "FAIL  flat-timing-b0-$*: no result, see $(B0_CHECKS_DIR)/flat-timing-b0-$*.log"; \
	  exit $$status
