# Murphi models of the fill and invalidation protocol (outside CI)

MODEL_DIR := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
MODELS := gpc_messages gpc_slice_pipeline

# The message model ends every run, so a state with no enabled rule is a
# deadlock. The pipeline model's clock is always enabled, so a state that
# no input changes is.
DEADLOCK_gpc_messages := stuck
DEADLOCK_gpc_slice_pipeline := stuttering

.PHONY: model $(addprefix model-,$(MODELS))
model: $(addprefix model-,$(MODELS))

$(addprefix model-,$(MODELS)): model-%: model/murphi/%.m
	@command -v rumur >/dev/null || { echo "model: rumur not installed (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --deadlock-detection $(DEADLOCK_$*) $< --output $(MODEL_DIR)/$*.c
	cc -O2 -mcx16 -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -A2 "^State Space Explored" $(MODEL_DIR)/$*.log | tail -1; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, over $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$*.log; then \
	  echo "model $*: FAIL, see $(MODEL_DIR)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"
