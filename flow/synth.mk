# Synthesis of each level. A level is redone only when the content of its
# inputs changes, because build/ outlives the checkout and its file dates.

SYNTH_VT ?= LVT
export SYNTH_VT

synth_sources = $(shell python3 -c 'import glob, json, sys; print(" ".join(sorted({name for pattern in json.load(open(sys.argv[1]))["files"] for name in glob.glob(pattern)})))' designs/$(1).json)

build/%/inputs.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum designs/$*.json flow/synth/synth.tcl $(call synth_sources,$*); echo "SYNTH_VT=$(SYNTH_VT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/%/1_synth.v: build/%/inputs.sha
	LEVEL=$* TMPDIR=/tmp yosys -c flow/synth/synth.tcl > build/$*/synth.log 2>&1 || { rm -f $@; tail -20 build/$*/synth.log; exit 1; }
	@tail -8 build/$*/1_synth.stat

.PRECIOUS: build/%/inputs.sha
.PHONY: FORCE synth-gpc_slice synth-gpc_walker synth-gpc_top
FORCE:

synth-gpc_slice: build/gpc_slice/1_synth.v
synth-gpc_walker: build/gpc_walker/1_synth.v
synth-gpc_top: build/gpc_top/1_synth.v
