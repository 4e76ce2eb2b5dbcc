# Project sign-off scripts

BUILD ?= build
PYTHON ?= python3
SCRIPTS = signoff/scripts
SCRIPTS_ENV = BUILD=$(BUILD)

# Extra options of each script, such as other inputs
FLAT_TIMING_ARGS ?= --jobs 3
VT_MIX_ARGS ?=
SCAN_SHIFT_ARGS ?=
FOUR_STATE_ARGS ?=
BIST_NETLIST_ARGS ?=

.PHONY: flat-timing flat-timing-signoff-rc vt-mix scan-shift four-state bist-netlist grid-drop drc-macro-pins signoff-scripts test-scripts

# Flat timing of both levels, every mode at SS and FF
flat-timing:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/flat_timing.py $(FLAT_TIMING_ARGS)

# The same on sign-off's own extraction, each corner with its own file, for
# the flow's extraction, which the default run and the timing views read,
# differs from it
FLAT_SIGNOFF_RC_ARGS ?= --jobs 3
flat-timing-signoff-rc:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/flat_timing.py \
		--engine-spef $(BUILD)/signoff/engine/parasitics/{corner}.spef \
		--head-spef $(BUILD)/signoff/head/parasitics/{corner}.spef \
		--out $(BUILD)/scripts/flat_timing_signoff_rc $(FLAT_SIGNOFF_RC_ARGS)

# SLVT share of each level and the head's utilization
vt-mix:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/vt_mix.py $(VT_MIX_ARGS)

# Scan shift through the head's chains, then the engine's
scan-shift:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/scan_shift.py head $(SCAN_SHIFT_ARGS)
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/scan_shift.py engine $(SCAN_SHIFT_ARGS)

# Control outputs after reset from an unknown start
four-state:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/four_state.py $(FOUR_STATE_ARGS)

# BIST runs of the testbench on the final netlists
bist-netlist:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/bist_netlist.py $(BIST_NETLIST_ARGS)

# Drop of the engine's grid, with each head's current on its feed vias
# and the engine's power from its own sign-off run
GRID_DROP_ARGS ?=
ENGINE_POWER_REPORT ?= $(BUILD)/signoff/engine/report.json
grid-drop:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/grid_drop.py --engine-mw \
		$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(ENGINE_POWER_REPORT)) \
		$(GRID_DROP_ARGS)

# IR maps of both levels into runs/, red at each level's share: the head's
# from its sign-off run (every cell pin, fed at the M7 crossings), the
# engine's from the grid check's nodes on M7 to M9 and the heads' feed vias,
# with the spine's cells from the engine's sign-off run. IR_RUN names the
# commit and command of those sign-off runs.
HEAD_IR_RUN ?= $(BUILD)/signoff/head
ENGINE_IR_RUN ?= $(BUILD)/signoff/engine
IR_GRID_NODES ?= $(BUILD)/scripts/grid_drop
IR_RUN ?= commit $$(git rev-parse --short HEAD)
IR_MAP_ARGS ?=
.PHONY: ir-maps ir-table
ir-maps:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/grid_drop.py --engine-mw \
		$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(ENGINE_POWER_REPORT)) \
		--head-report $(HEAD_IR_RUN)/report.json $(GRID_DROP_ARGS) --nodes-out $(IR_GRID_NODES)
	for net in VDD VSS; do \
		supply=$$( [ $$net = VDD ] && echo 0.63 || echo 0 ); \
		$(PYTHON) scripts/ir_map.py $(HEAD_IR_RUN)/ir/$$net.voltage.csv@$$supply \
			--width 197.64 --height 197.64 --scale-mv 6.3 --pixels 198 --zoom 2 \
			--title "head $$net static IR drop, every cell pin, fed at the engine's M7 crossings" \
			--report $(HEAD_IR_RUN)/report.json $(IR_MAP_ARGS) \
			--line "run: $(IR_RUN), signoff run signoff/head.toml" \
			--line "map: make ir-maps (scripts/ir_map.py), grey where no pin lies (memories)" \
			--out runs/ir_head_$$net.png || exit 1; \
		$(PYTHON) scripts/ir_map.py $(IR_GRID_NODES)/$$net.drop.csv@0 $(ENGINE_IR_RUN)/ir/$$net.voltage.csv@$$supply \
			--skip u_head_ --width 861.84 --height 437.4 --scale-mv 8.82 --pixels 431 --zoom 2 \
			--title "engine $$net static IR drop, bumps to the heads' feed vias and the spine's cells" \
			--report $(ENGINE_IR_RUN)/report.json $(IR_MAP_ARGS) \
			--line "runs: $(IR_RUN), signoff run signoff/engine.toml (spine cells)," \
			--line "and make grid-drop (M7 to M9 and the feed vias, each head at its own run's power)" \
			--line "map: make ir-maps (scripts/ir_map.py), grey where no node lies" \
			--out runs/ir_engine_$$net.png || exit 1; \
	done

# Drops of both levels added up for the virus and the QK^T windows, each
# window with its own sign-off runs and grid check nodes
IR_TABLE_ARGS ?= --window virus $(HEAD_IR_RUN) $(ENGINE_IR_RUN) $(IR_GRID_NODES)
ir-table:
	$(PYTHON) scripts/ir_table.py --figures $(HEAD_IR_RUN)/report.json $(IR_TABLE_ARGS)

# Power-virus census of the virus run (or of VIRUS_CENSUS_RUN): each head's
# phase, expansion, zero probabilities and broadcast changes in the virus
# window, from a build of the bench that may probe inside the heads
VIRUS_CENSUS_RUN ?= +test=virus +case=tests/cases/virus
VIRUS_CENSUS_ARGS ?=
.PHONY: virus-census
virus-census:
	$(PYTHON) scripts/bench_sim.py --run "$(VIRUS_CENSUS_RUN)" --define VIRUS_CENSUS --out $(BUILD)/virus_census $(VIRUS_CENSUS_ARGS)

# Every script, each run to its end
# The engine's DRC markers of M4.W.3 and V4.M4.EN.1, each on a memory's
# supply pin inside a head, from the engine's sign-off run
DRC_MACRO_PINS_ARGS ?=
drc-macro-pins:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/drc_macro_pins.py $(DRC_MACRO_PINS_ARGS)

signoff-scripts:
	status=0; \
	for target in flat-timing vt-mix scan-shift four-state bist-netlist grid-drop drc-macro-pins \
			flat-timing-signoff-rc equivalence-head-final; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The scripts on their bad cases, each of which must fail
test-scripts:
	$(PYTHON) -m pytest -v tests/test_scripts.py
