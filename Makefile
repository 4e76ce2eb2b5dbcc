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
HEAD_PICTURE_WIDTH ?= 800
ENGINE_PICTURE_WIDTH ?= 1200

.PHONY: all signoff ci-layout check-floorplan check-floorplan-bad pictures
all: engine-final

# Commit of the checkout that made a stage, kept beside its stamp
record_commit = { git describe --always --dirty 2>/dev/null || echo unknown; } > $(1).commit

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
	$$(call record_commit,$$@)
	touch $$@

# Floorplan, macros, pins, taps and grid
$$($(1)_STAMPS)/floorplan.done: $$($(1)_STAMPS)/floorplan.in $$($(1)_STAMPS)/synth.done
	$$(PYTHON) flow/common/floorplan.py $(1) --config $$($(1)_CONFIG) --netlist $$($(2)_NETLIST) \
		--lef-dir $$($(2)_LEF_DIR) --out $$($(1)_WORK)/floorplan
	$$($(1)_FLOW) do-floorplan
	$$(call write_def,$(1),2_floorplan)
	$$(call record_commit,$$@)
	touch $$@

# Placement, with the scan chains stitched after global placement
$$($(1)_STAMPS)/place.done: $$($(1)_STAMPS)/place.in $$($(1)_STAMPS)/floorplan.done
	$$($(1)_FLOW) do-place
	$$(call write_def,$(1),3_place)
	$$($(1)_FLOW) run RUN_SCRIPT=$$(abspath flow/common/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report
	$$(call record_commit,$$@)
	touch $$@

$$($(1)_STAMPS)/cts.done: $$($(1)_STAMPS)/cts.in $$($(1)_STAMPS)/place.done
	$$($(1)_FLOW) do-cts
	$$(call record_commit,$$@)
	touch $$@

$$($(1)_STAMPS)/route.done: $$($(1)_STAMPS)/route.in $$($(1)_STAMPS)/cts.done
	$$($(1)_FLOW) do-route
	$$(call record_commit,$$@)
	touch $$@

$$($(1)_STAMPS)/final.done: $$($(1)_STAMPS)/final.in $$($(1)_STAMPS)/route.done
	$$($(1)_FLOW) do-finish
	$$(call write_def,$(1),6_final)
	$$(call record_commit,$$@)
	touch $$@

$$($(1)_STAMPS)/gds.done: $$($(1)_STAMPS)/gds.in $$($(1)_STAMPS)/final.done
	$$($(1)_FLOW) $$($(2)_GDS_ARGS) do-gds
	$$(call record_commit,$$@)
	touch $$@

# Abstract and one timing view per corner, each in its own session
$$($(1)_STAMPS)/views.done: $$($(1)_STAMPS)/views.in $$($(1)_STAMPS)/final.done
	$$(foreach corner,$$(VIEW_CORNERS),$$($(1)_FLOW) CORNER=$$(corner) CORNERS= run \
		RUN_SCRIPT=$$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=7_views_$$(corner) &&) true
	$$(call record_commit,$$@)
	touch $$@

# Timing, clock insertion and skew of a stage, one session a corner
$(1)-report:
	$$(foreach corner,$$(REPORT_CORNERS),$$($(1)_FLOW) CORNER=$$(corner) CORNERS= REPORT_STAGE=$$(REPORT_STAGE) \
		run RUN_SCRIPT=$$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=8_report_$$(REPORT_STAGE)_$$(corner) &&) true

.PHONY: $(1)-report $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views
$(1)-synth: $$($(1)_STAMPS)/synth.done
$(1)-floorplan: $$($(1)_STAMPS)/floorplan.done
$(1)-place: $$($(1)_STAMPS)/place.done
$(1)-cts: $$($(1)_STAMPS)/cts.done
$(1)-route: $$($(1)_STAMPS)/route.done
$(1)-final: $$($(1)_STAMPS)/final.done
$(1)-gds: $$($(1)_STAMPS)/gds.done
$(1)-views: $$($(1)_STAMPS)/views.done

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
ENGINE_CTS_INPUTS = flow/engine/post_cts.tcl flow/engine/clock_trunk.tcl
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
	@$(STAMP) $@ --stage final --after $< --config $(engine_CONFIG) flow/engine/eco.tcl flow/engine/clock_balance.tcl
$(engine_STAMPS)/eco.done: $(engine_STAMPS)/eco.in $(engine_STAMPS)/final.done
	rm -f $(ENGINE_ECO_RESULTS)/6_*
	$(ENGINE_ECO_FLOW) ECO_SOURCE_DIR=$(engine_RESULTS) run \
		RUN_SCRIPT=$(abspath flow/engine/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	$(ENGINE_ECO_FLOW) do-6_report
	$(foreach corner,$(REPORT_CORNERS),$(ENGINE_ECO_FLOW) CORNER=$(corner) CORNERS= REPORT_STAGE=6_final \
		run RUN_SCRIPT=$(abspath flow/common/stage_report.tcl) RUN_LOG_NAME_STEM=8_report_6_final_$(corner) &&) true
	$(call record_commit,$@)
	touch $@
$(engine_STAMPS)/gds.done: $(engine_STAMPS)/eco.done

# The engine's abstract and timing views, from the ECO database, one
# session a corner
$(engine_STAMPS)/eco_views.done: $(engine_STAMPS)/eco.done flow/common/views.tcl $(ENGINE_SDC)
	$(foreach corner,$(VIEW_CORNERS),$(ENGINE_ECO_FLOW) CORNER=$(corner) CORNERS= run \
		RUN_SCRIPT=$(abspath flow/common/views.tcl) RUN_LOG_NAME_STEM=7_views_$(corner) &&) true
	$(call record_commit,$@)
	touch $@

# The head's timing views again, each corner from the parasitics that the
# head's sign-off run extracted, into a folder of their own; the engine's
# sign-off reads them with -D head_views=build/head/views_signoff_rc
HEAD_VIEWS_SIGNOFF_RC = $(head_WORK)/views_signoff_rc
SIGNOFF_RC_CORNER_WC = SS
SIGNOFF_RC_CORNER_TC = TT
SIGNOFF_RC_CORNER_BC = FF
.PHONY: head-views-signoff-rc
head-views-signoff-rc:
	$(foreach corner,$(VIEW_CORNERS),VIEWS_SPEF=$(abspath $(BUILD))/signoff/head/parasitics/$(SIGNOFF_RC_CORNER_$(corner)).spef \
		VIEWS_OUT=$(abspath $(HEAD_VIEWS_SIGNOFF_RC)) $(head_FLOW) CORNER=$(corner) CORNERS= run \
		RUN_SCRIPT=$(abspath flow/common/views_signoff_rc.tcl) RUN_LOG_NAME_STEM=9_views_signoff_rc_$(corner) &&) true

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

# Cells by unit, clock trunk and congestion of both levels, drawn from the DEFs
PICTURE_RUN ?= commit $(shell git rev-parse --short HEAD), make handoff
pictures: head-pictures engine-pictures
.PHONY: head-pictures engine-pictures
head-pictures: $(head_STAMPS)/final.done
	$(PYTHON) scripts/layout_picture.py head --def $(head_RESULTS)/3_place.def $(addprefix --lef ,$(HEAD_PICTURE_LEFS)) \
		--stage placed --width $(HEAD_PICTURE_WIDTH) --run "$(PICTURE_RUN)" --out $(PICTURE_DIR)/head_placed.png
	$(PYTHON) scripts/layout_picture.py head --def $(head_RESULTS)/6_final.def $(addprefix --lef ,$(HEAD_PICTURE_LEFS)) \
		--stage routed --width $(HEAD_PICTURE_WIDTH) --run "$(PICTURE_RUN)" --out $(PICTURE_DIR)/head_routed.png
	$(PYTHON) scripts/congestion_map.py head --guide $(head_RESULTS)/route.guide \
		--report $(head_WORK)/reports/asap7/head/base/congestion.rpt --def $(head_RESULTS)/3_place.def \
		$(addprefix --lef ,$(HEAD_PICTURE_LEFS)) --width $(HEAD_PICTURE_WIDTH) --run "$(PICTURE_RUN)" \
		--out $(PICTURE_DIR)/head_congestion.png
engine-pictures: $(engine_STAMPS)/eco.done
	$(PYTHON) scripts/layout_picture.py engine --def $(engine_RESULTS)/3_place.def $(addprefix --lef ,$(ENGINE_PICTURE_LEFS)) \
		--stage placed --width $(ENGINE_PICTURE_WIDTH) --run "$(PICTURE_RUN)" --out $(PICTURE_DIR)/engine_placed.png
	$(PYTHON) scripts/layout_picture.py engine --def $(ENGINE_ECO_RESULTS)/6_final.def \
		$(addprefix --lef ,$(ENGINE_PICTURE_LEFS)) --stage routed --width $(ENGINE_PICTURE_WIDTH) --run "$(PICTURE_RUN)" \
		--out $(PICTURE_DIR)/engine_routed.png
	$(PYTHON) scripts/congestion_map.py engine --guide $(engine_RESULTS)/route.guide \
		--report $(engine_WORK)/reports/asap7/engine/base/congestion.rpt --def $(engine_RESULTS)/3_place.def \
		$(addprefix --lef ,$(ENGINE_PICTURE_LEFS)) --width $(ENGINE_PICTURE_WIDTH) --run "$(PICTURE_RUN)" \
		--out $(PICTURE_DIR)/engine_congestion.png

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

# Hand-off views of both levels, in one folder. The layout and its timing
# views come first. A second make then writes the constraints, scan chains
# and bumps, checks the views and copies them with their manifest.
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_MODES = func shift bist
.PHONY: handoff handoff-files
handoff: head-gds head-views engine-gds engine-eco-views
	$(MAKE) --no-print-directory handoff-files

# Kit and memory views at SS, for the constraint check
SS_LIBS = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
HEAD_CHECK_LIBS = $(SS_LIBS) $(MEMORY_LIBS)
ENGINE_CHECK_LIBS = $(SS_LIBS) $(head_RESULTS)/mla_head_WC.lib

# Stand-alone constraints of one mode, given the level, the mode, the
# level's results and its flow. A session on the routed level names the
# register that each clock's port budgets are measured from, the script
# writes the file, and a fresh session loads it on the netlist.
define mode_rules
$$(HANDOFF_WORK)/$(1)/mla_$(1)_$(2).references: $$($(3))/6_final.odb $$($(3))/6_final.spef \
		constraints/$(1)_$(2).sdc flow/common/mode_sdc.tcl
	mkdir -p $$(@D)
	rm -f $$@
	MODE_SDC=$$(abspath constraints/$(1)_$(2).sdc) MODE_REFERENCES=$$(abspath $$@) $$($(4)) run \
		RUN_SCRIPT=$$(abspath flow/common/mode_sdc.tcl) RUN_LOG_NAME_STEM=7_mode_sdc_$(2)
	test -s $$@
	$$(call record_commit,$$@)
$$(HANDOFF_WORK)/$(1)/mla_$(1)_$(2).sdc: $$(HANDOFF_WORK)/$(1)/mla_$(1)_$(2).references scripts/flatten_sdc.py \
		$$(wildcard constraints/*.sdc)
	$$(PYTHON) scripts/flatten_sdc.py constraints/$(1)_$(2).sdc --references $$< --out $$@
	$$(call record_commit,$$@)
$$(HANDOFF_WORK)/$(1)/mla_$(1)_$(2).sdc.check: $$(HANDOFF_WORK)/$(1)/mla_$(1)_$(2).sdc scripts/check_sdc.py \
		$$($(3))/6_final.v
	$$(PYTHON) scripts/check_sdc.py $$< --top mla_$(1) --netlist $$($(3))/6_final.v \
		$$(addprefix --lib ,$$($(5))) --spef $$($(3))/6_final.spef --corner SS --summary $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_rules,head,$(mode),head_RESULTS,head_FLOW,HEAD_CHECK_LIBS)))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_rules,engine,$(mode),ENGINE_ECO_RESULTS,ENGINE_ECO_FLOW,ENGINE_CHECK_LIBS)))

# Scan chains of each level from its final netlist
$(HANDOFF_WORK)/head/mla_head_scan_chains.csv $(HANDOFF_WORK)/head/mla_head_scan_order.csv &: \
		$(head_RESULTS)/6_final.v scripts/scan_chains.py signoff/scripts/scan_shift.py signoff/scripts/netlist.py
	$(PYTHON) scripts/scan_chains.py head --netlist $< --out-dir $(@D)
	$(call record_commit,$(@D)/mla_head_scan_chains.csv)
	$(call record_commit,$(@D)/mla_head_scan_order.csv)
$(HANDOFF_WORK)/engine/mla_engine_scan_chains.csv $(HANDOFF_WORK)/engine/mla_engine_scan_order.csv &: \
		$(ENGINE_ECO_RESULTS)/6_final.v $(head_RESULTS)/6_final.v scripts/scan_chains.py \
		signoff/scripts/scan_shift.py signoff/scripts/netlist.py
	$(PYTHON) scripts/scan_chains.py engine --netlist $< --head-netlist $(head_RESULTS)/6_final.v --out-dir $(@D)
	$(call record_commit,$(@D)/mla_engine_scan_chains.csv)
	$(call record_commit,$(@D)/mla_engine_scan_order.csv)

# Bump map of the engine, checked against the floorplan's feed points
$(HANDOFF_WORK)/engine/mla_engine_bumps.csv: $(ENGINE_ECO_RESULTS)/6_final.def $(engine_WORK)/floorplan/sources.toml \
		scripts/bump_map.py flow/common/floorplan.py $(engine_CONFIG)
	$(PYTHON) scripts/bump_map.py --def $< --sources $(engine_WORK)/floorplan/sources.toml --out $@
	$(call record_commit,$@)

# Timing views that differ by corner, and GDS with the heads merged
$(HANDOFF_WORK)/head/views.check: $(foreach corner,$(VIEW_CORNERS),$(head_RESULTS)/mla_head_$(corner).lib) \
		scripts/check_views.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_views.py $(filter %.lib,$^) --show "scan_out[0]" --summary $@
$(HANDOFF_WORK)/engine/views.check: $(foreach corner,$(VIEW_CORNERS),$(ENGINE_ECO_RESULTS)/mla_engine_$(corner).lib) \
		scripts/check_views.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_views.py $(filter %.lib,$^) --show "scan_out[0]" --show "scan_out[8]" --summary $@
$(HANDOFF_WORK)/head/gds.check: $(head_RESULTS)/6_final.gds scripts/check_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_gds.py $< --top mla_head --summary $@
$(HANDOFF_WORK)/engine/gds.check: $(ENGINE_ECO_RESULTS)/6_final.gds $(HEAD_ABSTRACT) scripts/check_gds.py
	mkdir -p $(@D)
	$(PYTHON) scripts/check_gds.py $< --top mla_engine --block mla_head=8 --lef $(HEAD_ABSTRACT) --summary $@

# Files of the hand-off, each as destination|source|record|command, where
# the record's .commit file holds the commit that made it
HANDOFF_SPEF_NOTE = the kit has one set of extraction rules, so this one file serves the slow and the fast corner
define handoff_level_list
$(1)/mla_$(1).gds|$(2)/6_final.gds|$($(1)_STAMPS)/gds.done|make $(1)-gds, the flow's GDS stage$(if $(filter engine,$(1)), with the heads' GDS merged)
$(1)/mla_$(1).lef|$(2)/mla_$(1).lef|$(3)|make $(4), flow/common/views.tcl
$(1)/mla_$(1)_WC.lib|$(2)/mla_$(1)_WC.lib|$(3)|make $(4), flow/common/views.tcl with CORNER=WC alone in its session
$(1)/mla_$(1)_TC.lib|$(2)/mla_$(1)_TC.lib|$(3)|make $(4), flow/common/views.tcl with CORNER=TC alone in its session
$(1)/mla_$(1)_BC.lib|$(2)/mla_$(1)_BC.lib|$(3)|make $(4), flow/common/views.tcl with CORNER=BC alone in its session
$(1)/mla_$(1).v|$(2)/6_final.v|$(5)|make $(6), final netlist with scan
$(1)/mla_$(1).spef|$(2)/6_final.spef|$(5)|make $(6), extraction of the final layout; $(HANDOFF_SPEF_NOTE)
$(1)/mla_$(1).def|$(2)/6_final.def|$(5)|make $(6), DEF of the final database
$(1)/mla_$(1)_func.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_func.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_func.sdc|make handoff, flow/common/mode_sdc.tcl then scripts/flatten_sdc.py constraints/$(1)_func.sdc
$(1)/mla_$(1)_shift.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_shift.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_shift.sdc|make handoff, flow/common/mode_sdc.tcl then scripts/flatten_sdc.py constraints/$(1)_shift.sdc
$(1)/mla_$(1)_bist.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_bist.sdc|$(HANDOFF_WORK)/$(1)/mla_$(1)_bist.sdc|make handoff, flow/common/mode_sdc.tcl then scripts/flatten_sdc.py constraints/$(1)_bist.sdc
$(1)/mla_$(1)_scan_chains.csv|$(HANDOFF_WORK)/$(1)/mla_$(1)_scan_chains.csv|$(HANDOFF_WORK)/$(1)/mla_$(1)_scan_chains.csv|make handoff, scripts/scan_chains.py $(1) on the final netlist
$(1)/mla_$(1)_scan_order.csv|$(HANDOFF_WORK)/$(1)/mla_$(1)_scan_order.csv|$(HANDOFF_WORK)/$(1)/mla_$(1)_scan_order.csv|make handoff, scripts/scan_chains.py $(1) on the final netlist
endef
define HANDOFF_LIST
$(call handoff_level_list,head,$(head_RESULTS),$(head_STAMPS)/views.done,head-views,$(head_STAMPS)/final.done,head-final)
$(call handoff_level_list,engine,$(ENGINE_ECO_RESULTS),$(engine_STAMPS)/eco_views.done,engine-eco-views,$(engine_STAMPS)/eco.done,engine-eco)
engine/mla_engine_bumps.csv|$(HANDOFF_WORK)/engine/mla_engine_bumps.csv|$(HANDOFF_WORK)/engine/mla_engine_bumps.csv|make handoff, scripts/bump_map.py on the final DEF and the floorplan's feed points
endef

HANDOFF_MADE = $(foreach level,head engine,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/mla_$(level)_$(mode).sdc)) \
	$(foreach level,head engine,$(HANDOFF_WORK)/$(level)/mla_$(level)_scan_chains.csv) \
	$(HANDOFF_WORK)/engine/mla_engine_bumps.csv
handoff-files: $(HANDOFF_MADE) $(HANDOFF_WORK)/head/views.check $(HANDOFF_WORK)/engine/views.check \
		$(HANDOFF_WORK)/head/gds.check $(HANDOFF_WORK)/engine/gds.check \
		$(foreach level,head engine,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/mla_$(level)_$(mode).sdc.check))
	$(foreach level,head engine,cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/mla_$(level)_$(mode).sdc.check) \
		> $(HANDOFF_WORK)/$(level)/sdc.check &&) true
	$(file >$(HANDOFF_WORK)/files.txt,$(HANDOFF_LIST))
	rm -rf $(HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_WORK)/files.txt --out $(HANDOFF) \
		--note "Timing views of the head=$(HANDOFF_WORK)/head/views.check" \
		--note "Timing views of the engine=$(HANDOFF_WORK)/engine/views.check" \
		--note "GDS of the head=$(HANDOFF_WORK)/head/gds.check" \
		--note "GDS of the engine=$(HANDOFF_WORK)/engine/gds.check" \
		--note "Constraints of the head=$(HANDOFF_WORK)/head/sdc.check" \
		--note "Constraints of the engine=$(HANDOFF_WORK)/engine/sdc.check"
	ls -l $(HANDOFF) $(HANDOFF)/head $(HANDOFF)/engine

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
