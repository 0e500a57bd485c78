# Top-level testbench runs and the four-state simulation

BENCH_DIR := build/bench
BENCH_RUNS := workload miss backpressure inv axi ring reset_core reset_ring reset_both random
BENCH_PERIOD_NS ?= 0.943
BENCH_RTL = rtl/gpc_pkg.sv $(filter-out rtl/gpc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_MODELS = $(sort $(wildcard tb/models/*.sv)) $(BENCH_DIR)/cells_L.v
BENCH_FILES := tb/gpc_tb_pkg.sv tb/gpc_tb_axi_mem.sv tb/gpc_tb_check_port.sv \
               tb/gpc_tb_inv_port.sv tb/gpc_tb_ring.sv tb/gpc_tb.sv
BENCH_DATA := tests/cases/random.memh
BENCH_SIM := $(BENCH_DIR)/obj/Vgpc_tb

.PHONY: bench xcheck $(addprefix bench-,$(BENCH_RUNS))

# The kit's clock-gate model at run time, renamed to the LVT cells we use
$(BENCH_DIR)/cells_L.v: $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	mkdir -p $(BENCH_DIR)
	sed 's/_ASAP7_75t_R/_ASAP7_75t_L/g' $< > $@

$(BENCH_SIM): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module gpc_tb -Mdir $(BENCH_DIR)/obj \
	  $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(BENCH_DIR)/build.log; exit 1; }

# Verilator's own closing lines start with "- " and are skipped
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_SIM) $(BENCH_DATA)
	@$(BENCH_SIM) +test=$* +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$*.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -1); \
	  grep '^FIGURE' $(BENCH_DIR)/$*.log | sed 's/^/$*: /'; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$*.log; then \
	    echo "$*: BENCH PASS"; \
	  else \
	    grep 'BENCH FAIL' $(BENCH_DIR)/$*.log | head -5; \
	    echo "$*: failed, see $(BENCH_DIR)/$*.log"; exit 1; \
	  fi

bench: $(BENCH_SIM) $(BENCH_DATA)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run || failed=1; \
	done; \
	exit $$failed

xcheck: $(BENCH_DIR)/cells_L.v
	scripts/xcheck.sh

# Install queue of the walk cache: an unbounded proof that a full queue never
# meets a lookup in stage 0, its open variant without the walker's wiring
# assumption, which must fail, and covers that reach a full queue
# (tests/proofs/walker_install_queue.sby). sby
# exits non-zero when a task ends other than as the script expects.
PROOF_DIR := build/proofs

.PHONY: proof-install-queue
proof-install-queue:
	@command -v sby >/dev/null || { echo "proof-install-queue: sby not found"; exit 1; }
	@mkdir -p $(PROOF_DIR)
	@sby -f --prefix $(PROOF_DIR)/install_queue tests/proofs/walker_install_queue.sby > $(PROOF_DIR)/install_queue.log 2>&1; \
	  status=$$?; grep -h 'DONE' $(PROOF_DIR)/install_queue.log; \
	  grep -q 'DONE (PASS' $(PROOF_DIR)/install_queue_proof/logfile.txt 2>/dev/null || status=1; \
	  grep -q 'DONE (FAIL' $(PROOF_DIR)/install_queue_open/logfile.txt 2>/dev/null || status=1; \
	  grep -q 'DONE (PASS' $(PROOF_DIR)/install_queue_reach/logfile.txt 2>/dev/null || status=1; \
	  if [ $$status -eq 0 ]; then echo "proof-install-queue: PASS"; else echo "proof-install-queue: FAIL, see $(PROOF_DIR)/install_queue.log"; fi; \
	  exit $$status
