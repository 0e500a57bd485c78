# b0 trial on the placed top, whose database is only read

B0_TRIAL_DIR = $(BUILD_DIR)/gpc_top/b0_trial

# Repeater spacing limit in um for the moved nets, none when empty
B0_MAX_WIRE_LENGTH ?=

.PHONY: b0-trial
b0-trial:
	@test -f $(BUILD_DIR)/gpc_top/3_place.odb || { echo "no placed top, run make place-gpc_top"; exit 1; }
	@mkdir -p $(B0_TRIAL_DIR)
	LEVEL=gpc_top LEVEL_DIR=$(BUILD_DIR)/gpc_top TRIAL_DIR=$(B0_TRIAL_DIR) \
	  SDC_FUNC=$(SDC_DIR)/gpc_top_func.sdc SDC_B0=$(SDC_DIR)/gpc_top_func_b0.sdc \
	  MAX_WIRE_LENGTH=$(B0_MAX_WIRE_LENGTH) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/b0_trial.tcl > $(B0_TRIAL_DIR)/b0_trial.log 2>&1 \
	  || { tail -20 $(B0_TRIAL_DIR)/b0_trial.log; exit 1; }
	@cat $(B0_TRIAL_DIR)/b0_trial_summary.rpt
