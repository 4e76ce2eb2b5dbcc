# IORA-MLA build

include tools/flow.mk

BUILD ?= build
PYTHON ?= python3
STAMP = $(PYTHON) scripts/stamp.py
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7

# Netlists and constraints of each level
HEAD_NETLIST ?= $(BUILD)/head/synth/mla_head.v
HEAD_SDC ?= constraints/head_func.sdc
ENGINE_NETLIST ?= $(BUILD)/engine/synth/mla_engine.v
ENGINE_SDC ?= constraints/engine_func.sdc

# Corners of the timing views, one session each
VIEW_CORNERS = WC TC BC

# Stage and corners of a report
REPORT_STAGE ?= 6_final
REPORT_CORNERS ?= WC BC

# Pictures of the levels, small enough to keep in the repository
PICTURE_DIR ?= runs
PICTURE_STAGE ?= 3_place
PICTURE_NAME ?= placed
PICTURE_ROUTING ?= false
HEAD_PICTURE_WIDTH ?= 500
ENGINE_PICTURE_WIDTH ?= 1200
HEAD_PICTURE_HIDE = M1 M2 M3 M4 V1 V2 V3 V4 V5
HEAD_PICTURE_GRID = true
HEAD_PICTURE_DENSITY = false
ENGINE_PICTURE_HIDE = M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9
ENGINE_PICTURE_GRID = false
ENGINE_PICTURE_DENSITY = true

.PHONY: all signoff ci-layout check-floorplan check-floorplan-bad pictures
all: engine-final

# Stage rules of one level, given its name and its variables' prefix
define level_rules
$(1)_WORK = $$(abspath $$(BUILD)/$(1))
$(1)_STAMPS = $$(BUILD)/$(1)/stamps
$(1)_RESULTS = $$($(1)_WORK)/results/asap7/$(1)/base
$(1)_CONFIG = flow/$(1)/config.mk
$(1)_FLOW = $$(ORFS_MAKE) DESIGN_CONFIG=$$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_WORK) \
	SYNTH_NETLIST_FILES=$$(abspath $$($(2)_NETLIST)) SDC_FILE=$$(abspath $$($(2)_SDC)) \
	NUM_CORES=$$(NUM_CORES) $$($(2)_FLOW_ARGS)

# Inputs of each stage, chained to the stage before. The synthesis rules
# remake the netlist when it is older than its sources.
$$($(1)_STAMPS)/synth.in: $$($(2)_NETLIST) FORCE
	@$$(STAMP) $$@ --stage synth --config $$($(1)_CONFIG) --text "$$($(2)_NETLIST)" \
		tools/flow.mk $$($(2)_NETLIST) $$($(2)_SDC) $$(wildcard constraints/margins.sdc constraints/$(1)_*.sdc) \
		$$($(2)_SYNTH_INPUTS)
$$($(1)_STAMPS)/floorplan.in: $$($(1)_STAMPS)/synth.in FORCE
	@$$(STAMP) $$@ --stage floorplan --after $$< --config $$($(1)_CONFIG) \
		flow/common/floorplan.py flow/common/macro_place.tcl flow/common/post_floorplan.tcl \
		flow/common/scan_swap.tcl flow/$(1)/pdn.tcl $$(wildcard flow/$(1)/post_pdn.tcl) $$($(2)_FLOORPLAN_INPUTS)
$$($(1)_STAMPS)/place.in: $$($(1)_STAMPS)/floorplan.in FORCE
	@$$(STAMP) $$@ --stage place --after $$< --config $$($(1)_CONFIG) flow/common/scan_stitch.tcl flow/common/place_report.tcl \
		$$($(2)_PLACE_INPUTS)
$$($(1)_STAMPS)/cts.in: $$($(1)_STAMPS)/place.in FORCE
	@$$(STAMP) $$@ --stage cts --after $$< --config $$($(1)_CONFIG) \
		flow/common/pre_cts.tcl flow/common/post_cts.tcl $$($(2)_CTS_INPUTS)
$$($(1)_STAMPS)/route.in: $$($(1)_STAMPS)/cts.in FORCE
	@$$(STAMP) $$@ --stage route --after $$< --config $$($(1)_CONFIG)
$$($(1)_STAMPS)/final.in: $$($(1)_STAMPS)/route.in FORCE
	@$$(STAMP) $$@ --stage final --after $$< --config $$($(1)_CONFIG) $$(wildcard flow/$(1)/layer_rc.tcl)
$$($(1)_STAMPS)/gds.in: $$($(1)_STAMPS)/final.in FORCE
	@$$(STAMP) $$@ --stage gds --after $$< --config $$($(1)_CONFIG)
$$($(1)_STAMPS)/views.in: $$($(1)_STAMPS)/final.in FORCE
	@$$(STAMP) $$@ --stage views --after $$< --config $$($(1)_CONFIG) flow/common/views.tcl $$($(2)_SDC)

# Netlist into a database
$$($(1)_STAMPS)/synth.done: $$($(1)_STAMPS)/synth.in
	rm -f $$($(1)_RESULTS)/1_*
	$$($(1)_FLOW) do-yosys do-1_synth
	touch $$@

# Floorplan, macros, pins, taps and grid
$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.in $$($(1)_STAMPS)/synth.done
	$$(PYTHON) flow/common/floorplan.py $(1) --config $$($(1)_CONFIG) --netlist $$($(2)_NETLIST) \
		--lef-dir $$($(2)_LEF_DIR) --out $$($(1)_WORK)/floorplan
	$$($(1)_FLOW) do-floorplan
	$$(call write_def,$(1),2_floorplan)
	touch $$@

# Placement, with the scan chains stitched after global placement
$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.in $$($(1)_STAMPS)/floorplan.done
	$$($(1)_FLOW) do-place
	$$(call write_def,$(1),3_place)
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report
	touch $$@

$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.in $$($(1)_STAMPS)/place.done
	$$($(1)_FLOW) do-cts
	touch $$@

$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.in $$($(1)_STAMPS)/cts.done
	$$($(1)_FLOW) do-route
	touch $$@

$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.in $$($(1)_STAMPS)/route.done
	$$($(1)_FLOW) do-finish
	$$(call write_def,$(1),6_final)
	touch $$@

$$($(1)_STAMPS)/gds.done: $$($(1)_STAMPS)/gds.in $$($(1)_STAMPS)/final.done
	$$($(1)_FLOW) $$($(2)_GDS_ARGS) do-gds
	touch $$@

# Abstract and one timing view per corner, each in its own session
$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/views.in $$($(1)_STAMPS)/final.done
	$$(foreach corner,$$(VIEW_CORNERS),$$($(1)_FLOW) CORNER=$$(corner) CORNERS= run \
		RUN_SCRIPT=$$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=7_views_$$(corner) &&) true
	touch $$@

# Timing, clock insertion and skew of a stage, one session a corner
$(1)-report:
	$$(foreach corner,$$(REPORT_CORNERS),$$($(1)_FLOW) CORNER=$$(corner) CORNERS= REPORT_STAGE=$$(REPORT_STAGE) \
		run RUN_SCRIPT=$$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=8_report_$$(REPORT_STAGE)_$$(corner) &&) true

.PHONY: $(1)-report $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-picture
$(1)-synth: $$($(1)_STAMPS)/synth.done
$(1)-floorplan: $$($(1)_STAMPS)/floorplan.done
$(1)-place: $$($(1)_STAMPS)/place.done
$(1)-cts: $$($(1)_STAMPS)/cts.done
$(1)-route: $$($(1)_STAMPS)/route.done
$(1)-final: $$($(1)_STAMPS)/final.done
$(1)-gds: $$($(1)_STAMPS)/gds.done
$(1)-views: $$($(1)_STAMPS)/views.done

# Picture of the level at a stage, placed unless PICTURE_STAGE names another
$(1)-picture: $$($(1)_STAMPS)/place.done
	mkdir -p $$(PICTURE_DIR)
	QT_QPA_PLATFORM=offscreen LEVEL=$(1) DEF=$$($(1)_RESULTS)/$$(PICTURE_STAGE).def \
		LEFS="$$($(2)_PICTURE_LEFS)" IMAGE=$$(PICTURE_DIR)/$(1)_$$(PICTURE_NAME).png WIDTH=$$($(2)_PICTURE_WIDTH) \
		HIDE_LAYERS="$$($(2)_PICTURE_HIDE)" SHOW_GRID=$$($(2)_PICTURE_GRID) SHOW_ROUTING=$$(PICTURE_ROUTING) \
		DENSITY_MAP=$$($(2)_PICTURE_DENSITY) \
		$$(PICTURE_EXE) -gui -exit scripts/picture.tcl
endef

# Database to DEF, for the pictures and the checks
write_def = ODB_FILE=$($(1)_RESULTS)/$(2).odb DEF_FILE=$($(1)_RESULTS)/$(2).def \
	$(OPENROAD_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

# Head
HEAD_LEF_DIR = $(PLATFORM_DIR)/lef
HEAD_FLOORPLAN_INPUTS =
HEAD_PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
$(eval $(call level_rules,head,HEAD))

# Engine, with the head as a hardened block
HEAD_ABSTRACT ?= $(head_RESULTS)/mla_head.lef
ENGINE_LEF_DIR = $(head_RESULTS)
ENGINE_FLOORPLAN_INPUTS = $(HEAD_ABSTRACT) flow/engine/macro_place.tcl
ENGINE_SYNTH_INPUTS = $(HEAD_ABSTRACT)
ENGINE_PLACE_INPUTS = flow/engine/scan_stitch.tcl
ENGINE_PICTURE_LEFS = $(HEAD_PICTURE_LEFS) $(HEAD_ABSTRACT)
$(eval $(call level_rules,engine,ENGINE))

# Synthesis rules, which name the levels' folders
-include tools/synth.mk

# The engine waits for the head's views
ENGINE_NEEDS ?= $(head_STAMPS)/views.done
$(engine_STAMPS)/synth.in $(engine_STAMPS)/synth.done: $(ENGINE_NEEDS)
$(engine_STAMPS)/gds.done: $(head_STAMPS)/gds.done

# Hold and slew ECO on the routed engine, a flow variant of its own that starts from
# the final database. The final report then extracts and writes the
# variant's database, DEF, netlist and SPEF, and the GDS is streamed from it.
ENGINE_ECO_FLOW = $(engine_FLOW) FLOW_VARIANT=eco
ENGINE_ECO_RESULTS = $(engine_WORK)/results/asap7/engine/eco
ENGINE_GDS_ARGS = FLOW_VARIANT=eco
$(engine_STAMPS)/eco.in: $(engine_STAMPS)/final.in FORCE
	@$(STAMP) $@ --stage final --after $< --config $(engine_CONFIG) flow/engine/eco.tcl
$(engine_STAMPS)/eco.done: $(engine_STAMPS)/eco.in $(engine_STAMPS)/final.done
	rm -f $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ECO_FLOW) ECO_SOURCE_DIR=$(engine_RESULTS) run \
		RUN_SCRIPT=$(abspath flow/engine/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(ENGINE_ECO_FLOW) do-6_report
	$(foreach corner,$(REPORT_CORNERS),$(ENGINE_ECO_FLOW) CORNER=$(corner) CORNERS= REPORT_STAGE=6_final \
		run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=8_report_6_final_$(corner) &&) true
	touch $@
$(engine_STAMPS)/gds.done: $(engine_STAMPS)/eco.done

# The engine's abstract and timing views, from the ECO database, one
# session a corner
$(engine_STAMPS)/eco_views.done: $(engine_STAMPS)/eco.done flow/common/views.tcl $(ENGINE_SDC)
	$(foreach corner,$(VIEW_CORNERS),$(ENGINE_ECO_FLOW) CORNER=$(corner) CORNERS= run \
		RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	touch $@

.PHONY: engine-eco engine-eco-views
engine-eco: $(engine_STAMPS)/eco.done
engine-eco-views: $(engine_STAMPS)/eco_views.done

# Floorplan and scan targets of the placed levels
CHECK_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
check-floorplan: head-place engine-place
	$(PYTHON) scripts/check_floorplan.py head --def $(head_RESULTS)/3_place.def \
		--config $(head_CONFIG) $(addprefix --lef ,$(CHECK_LEFS))
	$(PYTHON) scripts/check_floorplan.py engine --def $(engine_RESULTS)/3_place.def \
		--config $(engine_CONFIG) $(addprefix --lef ,$(CHECK_LEFS) $(HEAD_ABSTRACT))

# The check must fail on the bad case
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py head --def tests/cases/check_floorplan/bad_head.def \
		--config $(head_CONFIG) $(addprefix --lef ,$(CHECK_LEFS))

pictures: head-picture engine-picture

# Bump feed points of the engine's IR run, from its floorplan
.PHONY: engine-sources
engine-sources: engine-floorplan
	( printf '%s\n' "# Engine IR feed points, generated by flow/common/floorplan.py beside the" \
		"# floorplan and copied here by make engine-sources; do not edit." \
		"# Bumps on a 50 um pitch, VDD and VSS as a checkerboard, each 20 um pad fed" \
		"# as two points on every M9 strap of its net under it" "[power]"; \
		grep '^sources\.' $(engine_WORK)/floorplan/sources.toml ) > signoff/engine_sources.toml

# Feed points of the head's IR run, where the engine's M7 straps cross the
# head's M6 pins, written into the head's sign-off configuration
.PHONY: head-sources
head-sources: head-views engine-floorplan
	$(PYTHON) scripts/head_sources.py --lef $(HEAD_ABSTRACT) \
		--engine-def $(engine_RESULTS)/2_floorplan.def --out signoff/head_sources.toml

# Layout's share of continuous integration, the head through placement,
# its floorplan and scan check, and the check's bad case
ci-layout: head-place check-floorplan-bad
	$(PYTHON) scripts/check_floorplan.py head --def $(head_RESULTS)/3_place.def \
		--config $(head_CONFIG) $(addprefix --lef ,$(CHECK_LEFS))

# Hand-off views of both levels, in one folder
HANDOFF = $(BUILD)/handoff
.PHONY: handoff
handoff: head-gds head-views engine-gds engine-eco-views
	mkdir -p $(HANDOFF)/head $(HANDOFF)/engine
	cp $(head_RESULTS)/6_final.gds $(head_RESULTS)/6_final.v $(head_RESULTS)/6_final.spef \
		$(head_RESULTS)/6_final.sdc $(head_RESULTS)/mla_head.lef $(head_RESULTS)/mla_head_*.lib $(HANDOFF)/head/
	cp $(ENGINE_ECO_RESULTS)/6_final.gds $(ENGINE_ECO_RESULTS)/6_final.v $(ENGINE_ECO_RESULTS)/6_final.spef \
		$(ENGINE_ECO_RESULTS)/6_final.def $(ENGINE_ECO_RESULTS)/mla_engine.lef \
		$(ENGINE_ECO_RESULTS)/mla_engine_*.lib $(HANDOFF)/engine/
	cp constraints/*.sdc $(HANDOFF)/
	ls -l $(HANDOFF)/head $(HANDOFF)/engine

# Every level from a clean checkout to GDS, then the sign-off and the
# project's own checks, each run to its end. The head's run goes first,
# since the engine's power and levels checks read the head's own run.
SIGNOFF_ARGS ?= -j 12 --record
.PHONY: signoff-head signoff-engine
signoff-head: handoff
	signoff run signoff/head.toml $(SIGNOFF_ARGS)
signoff-engine: handoff
	signoff run signoff/engine.toml $(SIGNOFF_ARGS)

signoff: handoff
	status=0; \
	$(MAKE) --no-print-directory signoff-head || status=1; \
	$(MAKE) --no-print-directory signoff-engine || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	exit $$status

.PHONY: FORCE
FORCE:

# Project sign-off scripts and continuous integration
include signoff/scripts/scripts.mk
include ci.mk
