# Synthesis and equivalence

BUILD ?= build
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SLVT_LIMIT ?= 32
SYNTH_HEAD_PARAMETERS ?=
SYNTH_HEAD_RESULTS = $(BUILD)/head/results/asap7/head/base
SYNTH_HEAD_LIB ?= $(wildcard $(SYNTH_HEAD_RESULTS)/mla_head_WC.lib)
SYNTH_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Sources of a level, from its design file
design_files = $(shell python3 -c 'import glob, json; print(" ".join(name for pattern in json.load(open("$(1)"))["files"] for name in sorted(glob.glob(pattern))))' 2>/dev/null)
HEAD_RTL := $(call design_files,designs/head.json)
ENGINE_RTL := $(call design_files,design.json)

SYNTH_KEEP_MODULES ?=
SYNTH_RUN = FLOW_HOME=$(FLOW_HOME) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" $(GATESYN) tools/synth.tcl

.PHONY: synth synth-head synth-engine eqcheck-head equivalence-head
synth: synth-head synth-engine
synth-head: $(BUILD)/head/synth/mla_head.v
synth-engine: $(BUILD)/engine/synth/mla_engine.v

# Head, with its memories from their Liberty
$(BUILD)/head/synth/mla_head.v: $(HEAD_RTL) designs/head.json tools/synth.tcl \
		constraints/head_func.sdc constraints/head_ports.sdc constraints/head_memories.sdc constraints/margins.sdc
	mkdir -p $(@D)
	printf '%s\n' $(HEAD_RTL) > $(@D)/files.txt
	SYNTH_TOP=mla_head SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.txt SYNTH_SDC=constraints/head_func.sdc \
		SYNTH_PARAMETERS="$(SYNTH_HEAD_PARAMETERS)" SYNTH_RESETS=rst_n $(SYNTH_RUN) > $(@D)/synth.log 2>&1 \
		|| { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|^synthesis:" $(@D)/synth.log

# Engine, with every head a black box until the head's slow view exists
$(BUILD)/engine/synth/mla_engine.v: $(ENGINE_RTL) design.json tools/synth.tcl \
		constraints/engine_func.sdc constraints/engine_ports.sdc constraints/margins.sdc $(SYNTH_HEAD_LIB)
	mkdir -p $(@D)
	printf '%s\n' $(ENGINE_RTL) > $(@D)/files.txt
	SYNTH_TOP=mla_engine SYNTH_OUT=$(@D) SYNTH_FILES=$(@D)/files.txt SYNTH_SDC=constraints/engine_func.sdc \
		SYNTH_BLACKBOXES=mla_head SYNTH_BLOCK_LIBS="$(SYNTH_HEAD_LIB)" SYNTH_RESETS="rst_n hresetn" \
		$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h "FLOW-040\|^synthesis:" $(@D)/synth.log

# The same check under the name that CI calls
equivalence-head: eqcheck-head

# The head's final netlist, clock tree and hold buffers included, against
# its RTL, by the same job in a folder of its own
.PHONY: equivalence-head-final
equivalence-head-final:
	$(MAKE) --no-print-directory eqcheck-head EQCHECK_NETLIST=$(SYNTH_HEAD_RESULTS)/6_final.v \
		EQCHECK_DIR=$(BUILD)/head/eqcheck_final

# Head netlist after global placement against its RTL
# The placed netlist carries scan and the RVT cells of repair, so scan_en
# is held low, scan_out is taken off both sides, and the RVT library is read
EQCHECK_NETLIST ?= $(SYNTH_HEAD_RESULTS)/3_place.v
EQCHECK_DIR ?= $(BUILD)/head/eqcheck
eqcheck-head: $(EQCHECK_NETLIST) $(BUILD)/head/synth/mla_head.v
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top mla_head --ignore-assertions --remove-port scan_out \
		$(foreach lib,$(EQCHECK_LIBS),--lib $(lib)) --findings $(EQCHECK_DIR)/in/findings.txt \
		-o $(EQCHECK_DIR)/in/reference.v $(HEAD_RTL)
	python3 tools/drop_port.py scan_out $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/placed.v
	cp -r $(BUILD)/head/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e 's#@LIBS@#$(subst $() ,$(comma) ,$(EQCHECK_LIBS))#' tools/eqcheck_head.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

comma = ,
EQCHECK_LIBS = $(foreach vt,LVT RVT SLVT,$(SYNTH_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(SYNTH_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(SYNTH_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(SYNTH_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz $(SYNTH_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(SYNTH_LIBS)/fakeram_256x128.lib $(SYNTH_LIBS)/fakeram_256x64.lib $(SYNTH_LIBS)/fakeram7_128x64.lib
