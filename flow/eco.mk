# Revision b0 by ECO on the a0 final databases. The partitions need no ECO
# of their own, so their b0 layouts are their a0 layouts.

B0_DIR = $(BUILD_DIR)/$(1)/b0

# Start database of the top's ECO
B0_START_gpc_top ?= $(BUILD_DIR)/gpc_top/6_final.odb

# Limit on cells added, resized or moved, as a share of the start's cells.
# Rounds after the first repair timing on the extracted parasitics.
export B0_CELL_SHARE ?= 0.05
export B0_ROUNDS ?= 3

# Repeater spacing limit in um for the moved nets, none when empty
export B0_MAX_WIRE_LENGTH ?=

B0_SETTINGS = NUM_THREADS LAYER_ADJUSTMENT ROUTE_ITERATIONS ECO_SETUP_MARGIN HOLD_MARGIN \
  B0_CELL_SHARE B0_ROUNDS B0_MAX_WIRE_LENGTH

# As the layout stages: a step runs only when the content of its inputs,
# its scripts or the settings has changed
# $(call b0_step,LEVEL,NAME,INPUT FILES,OUTPUT FILE,COMMAND)
define b0_step
	@mkdir -p $(call B0_DIR,$(1))/logs $(call B0_DIR,$(1))/reports
	@stamp=$(call B0_DIR,$(1))/$(2).sha256; \
	files=$$(sha256sum $(3) $(ROUTE_COMMON)) || exit 1; \
	hash=$$( { echo "$$files"; for name in $(B0_SETTINGS); do echo "$$name=$${!name}"; done; } \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) b0 $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) b0 $(2)"; \
	  LEVEL=$(1) LEVEL_DIR=$(call B0_DIR,$(1)) $(5) \
	    > $(call B0_DIR,$(1))/logs/$(2).log 2>&1 || { tail -20 $(call B0_DIR,$(1))/logs/$(2).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

b0_eco_inputs = $(B0_START_gpc_top) $(SDC_DIR)/gpc_top_func_b0.sdc eco/b0_top.tcl eco/b0_top.sh \
  $(PNR_DIR)/extract.tcl $(partition_views)
b0_gds_inputs = $(call B0_DIR,gpc_top)/6_final.odb $(PNR_DIR)/6_gds.py \
  $(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/6_final.gds)

.PHONY: eco-b0 eco-b0-gpc_top gds-b0-gpc_top views-b0

eco-b0: gds-b0-gpc_top

# The a0 flow builds the start and the partitions' GDS only when the start
# is the default one
B0_FROM_A0 = $(filter $(BUILD_DIR)/gpc_top/6_final.odb,$(B0_START_gpc_top))

eco-b0-gpc_top: $(if $(B0_FROM_A0),final-gpc_top)
	@test -f $(B0_START_gpc_top) || { echo "no start database $(B0_START_gpc_top)"; exit 1; }
	$(call b0_step,gpc_top,6_final,$(b0_eco_inputs),$(call B0_DIR,gpc_top)/6_final.odb,START_DB=$(B0_START_gpc_top) \
	  SDC_B0=$(SDC_DIR)/gpc_top_func_b0.sdc OPENROAD=$(OPENROAD) eco/b0_top.sh)
	@cat $(call B0_DIR,gpc_top)/reports/b0_final_summary.rpt

gds-b0-gpc_top: eco-b0-gpc_top $(if $(B0_FROM_A0),$(addprefix gds-,$(PARTITIONS)))
	$(call b0_step,gpc_top,6_gds,$(b0_gds_inputs),$(call B0_DIR,gpc_top)/6_final.gds,$(KLAYOUT) -zz \
	  -rd level=gpc_top -rd level_dir=$(call B0_DIR,gpc_top) -rd lefs="$(call gds_lefs,gpc_top)" \
	  -rd gds_files="$(call gds_cells,gpc_top)" -rd out_file=$(call B0_DIR,gpc_top)/6_final.gds \
	  -r $(PNR_DIR)/6_gds.py)

# The b0 top's own views, on the partitions' models
B0_VIEW_STEP = $(call b0_step,gpc_top,views_$(1),$(call B0_DIR,gpc_top)/6_final.odb $(SDC_DIR)/gpc_top_func_b0.sdc \
  $(PNR_DIR)/views_final.tcl $(partition_views),$(call B0_DIR,gpc_top)/views/gpc_top_$(1).lib,VIEW_CORNER=$(2) \
  SDC_FUNC=$(SDC_DIR)/gpc_top_func_b0.sdc $(call openroad_step,views_final.tcl))

.PHONY: final-views-b0-gpc_top
final-views-b0-gpc_top: gds-b0-gpc_top $(addprefix final-views-,$(PARTITIONS))
	$(call B0_VIEW_STEP,ss,SS)
	$(call B0_VIEW_STEP,tt,TT)
	$(call B0_VIEW_STEP,ff,FF)

# Hand-off views of b0: the top's own, and the partitions' a0 views
B0_HANDOFF_DIR := build/handoff/b0

views-b0: final-views-b0-gpc_top final-views
	@rm -rf $(B0_HANDOFF_DIR); mkdir -p $(B0_HANDOFF_DIR)/eco
	ODB=$(call B0_DIR,gpc_top)/6_final.odb OUT=$(B0_HANDOFF_DIR)/gpc_top.v SPEF=$(B0_HANDOFF_DIR)/gpc_top.spef \
	  $(OPENROAD) -no_init -no_splash -exit scripts/export_level.tcl > $(call B0_DIR,gpc_top)/logs/export.log 2>&1 \
	  || { tail -5 $(call B0_DIR,gpc_top)/logs/export.log; exit 1; }
	cp $(call B0_DIR,gpc_top)/6_final.gds $(B0_HANDOFF_DIR)/gpc_top.gds
	cp $(call B0_DIR,gpc_top)/views/gpc_top.lef $(call B0_DIR,gpc_top)/views/gpc_top_*.lib $(B0_HANDOFF_DIR)/
	cp $(SDC_DIR)/common.tcl $(SDC_DIR)/gpc_top_crossings.tcl $(SDC_DIR)/gpc_top_func_b0.sdc $(SDC_DIR)/gpc_top_shift.sdc $(B0_HANDOFF_DIR)/
	cp eco/* $(B0_HANDOFF_DIR)/eco/
	@for level in $(PARTITIONS); do \
	  cp $(BUILD_DIR)/$$level/6_final.gds $(B0_HANDOFF_DIR)/$$level.gds; \
	  cp $(BUILD_DIR)/$$level/views/$$level.lef $(BUILD_DIR)/$$level/views/$${level}_*.lib $(B0_HANDOFF_DIR)/; \
	  cp $(SDC_DIR)/$${level}_*.sdc $(B0_HANDOFF_DIR)/; \
	done
	@cp $(CHECKS_DIR)/views/$(CHECK_STAGE)/gpc_slice.v $(CHECKS_DIR)/views/$(CHECK_STAGE)/gpc_slice.spef \
	  $(CHECKS_DIR)/views/$(CHECK_STAGE)/gpc_walker.v $(CHECKS_DIR)/views/$(CHECK_STAGE)/gpc_walker.spef $(B0_HANDOFF_DIR)/
	@scripts/check_handoff.sh $(B0_HANDOFF_DIR) b0
