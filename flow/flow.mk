# Floorplan, power grid and placement, one OpenROAD session a stage

BUILD_DIR ?= build
PNR_DIR := flow/pnr
PARTITIONS := gpc_slice gpc_walker
PNR_LEVELS := $(PARTITIONS) gpc_top
OPENROAD ?= openroad
export BUILD_DIR FLOW_HOME

# Floorplan
export UTILISATION ?= 0.54
export DIE_ASPECT ?= 2.5
export MACRO_HALO ?= 2
export MIN_COLUMN_WIDTH ?= 14
export CHANNEL_WIDTH ?= 10.8
export CORRIDOR_HEIGHT ?= 12
export STRIP_HEIGHT ?= 20
export EDGE_MARGIN ?= 5.184
SDC_DIR ?= flow/sdc
export SCAN_SWAP_TCL ?= flow/scan/scan_swap.tcl

# Placement
export PLACE_DENSITY ?= 0.62
export SCAN_STITCH_TCL ?= flow/scan/scan_stitch.tcl

# Settings that change a stage's result, hashed with its input files
PNR_SETTINGS = UTILISATION DIE_ASPECT EDGE_MARGIN MACRO_HALO MIN_COLUMN_WIDTH CHANNEL_WIDTH \
  CORRIDOR_HEIGHT STRIP_HEIGHT PLACE_DENSITY NUM_THREADS

# A stage runs only when the content of its inputs has changed, since
# build/ outlives the dates of a checkout. The stamp holds the hash of the
# input files, the stage's scripts and the settings.
# $(call pnr_stage,LEVEL,STAGE,INPUT FILES,OUTPUT FILE[,SCRIPT])
define pnr_stage
	@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
	@stamp=$(BUILD_DIR)/$(1)/$(2).sha256; \
	files=$$(sha256sum $(3) $(PNR_DIR)/setup.tcl $(PNR_DIR)/$(or $(5),$(2)).tcl) || exit 1; \
	hash=$$( { echo "$$files"; for name in $(PNR_SETTINGS); do echo "$$name=$${!name}"; done; } \
	  | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(4) ] && [ "$$(cat $$stamp 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $$stamp; \
	  echo "$(1) $(2)"; \
	  LEVEL=$(1) LEVEL_DIR=$(BUILD_DIR)/$(1) SDC_FUNC=$(SDC_DIR)/$(1)_func.sdc \
	    $(OPENROAD) -no_init -no_splash -exit $(PNR_DIR)/$(or $(5),$(2)).tcl \
	    > $(BUILD_DIR)/$(1)/logs/$(2).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1)/logs/$(2).log; exit 1; }; \
	  echo $$hash > $$stamp; \
	fi
endef

# Inputs of each stage besides its own script
# A partition's height depends on every level's netlist
floorplan_inputs = $(foreach l,$(PNR_LEVELS),$(BUILD_DIR)/$(l)/1_synth.v) \
  $(PNR_DIR)/floorplan_$(1).tcl $(SCAN_SWAP_TCL) \
  $(if $(filter gpc_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p).lef $(BUILD_DIR)/$(p)/views/$(p)_ss.lib))
pdn_inputs = $(BUILD_DIR)/$(1)/2_floorplan.odb
gpl_inputs = $(BUILD_DIR)/$(1)/2_pdn.odb $(SDC_DIR)/$(1)_func.sdc $(SCAN_STITCH_TCL) $(PNR_DIR)/ports.tcl \
  $(if $(filter gpc_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_ss.lib))
place_inputs = $(BUILD_DIR)/$(1)/3_gpl.odb $(SDC_DIR)/$(1)_func.sdc \
  $(if $(filter gpc_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD_DIR)/$(p)/views/$(p)_ss.lib))
views_inputs = $(BUILD_DIR)/$(1)/3_place.odb $(SDC_DIR)/$(1)_func.sdc

PNR_SYNTH_PREREQ ?= $(addprefix synth-,$(PNR_LEVELS))

.PHONY: $(foreach stage,floorplan pdn place-gpl place image runs,$(addprefix $(stage)-,$(PNR_LEVELS)))
.PHONY: $(addprefix views-,$(PARTITIONS))

# The top is floorplanned on the routed partitions' views. The placed
# partitions' views (views-LEVEL) write the same files and served only the
# trial placements before routing.
floorplan-gpc_top: final-views-gpc_slice final-views-gpc_walker

$(addprefix floorplan-,$(PNR_LEVELS)): floorplan-%: $(PNR_SYNTH_PREREQ)
	$(call pnr_stage,$*,2_floorplan,$(call floorplan_inputs,$*),$(BUILD_DIR)/$*/2_floorplan.odb)

# The top's grid has a script of its own, so that changing it leaves the
# partitions' stamps alone
$(addprefix pdn-,$(PNR_LEVELS)): pdn-%: floorplan-%
	$(call pnr_stage,$*,2_pdn,$(call pdn_inputs,$*),$(BUILD_DIR)/$*/2_pdn.odb,$(if $(filter gpc_top,$*),2_pdn_top))

$(addprefix place-gpl-,$(PNR_LEVELS)): place-gpl-%: pdn-%
	$(call pnr_stage,$*,3_gpl,$(call gpl_inputs,$*),$(BUILD_DIR)/$*/3_gpl.odb)

$(addprefix place-,$(PNR_LEVELS)): place-%: place-gpl-%
	$(call pnr_stage,$*,3_place,$(call place_inputs,$*),$(BUILD_DIR)/$*/3_place.odb)

# Abstract and SS timing model of a placed partition, for the top
$(addprefix views-,$(PARTITIONS)): views-%: place-%
	$(call pnr_stage,$*,views,$(call views_inputs,$*),$(BUILD_DIR)/$*/views/$*_ss.lib)

# Layout picture of the placed level
$(addprefix image-,$(PNR_LEVELS)): image-%: place-%
	@LEVEL=$* LEVEL_DIR=$(BUILD_DIR)/$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -gui -exit $(PNR_DIR)/image.tcl > $(BUILD_DIR)/$*/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/$*/logs/image.log; exit 1; }

# Pictures and report excerpts kept with the run records
$(addprefix runs-,$(PNR_LEVELS)): runs-%: image-%
	@mkdir -p runs/$*
	cp $(BUILD_DIR)/$*/reports/3_place.png runs/$*/3_place.png
	cp $(BUILD_DIR)/$*/reports/2_floorplan_outline.rpt runs/$*/2_floorplan_outline.rpt
	cp $(BUILD_DIR)/$*/reports/3_place_summary.rpt runs/$*/3_place_summary.rpt
