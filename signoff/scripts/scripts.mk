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

.PHONY: flat-timing vt-mix scan-shift four-state bist-netlist grid-drop drc-macro-pins signoff-scripts test-scripts

# Flat timing of both levels, every mode at SS and FF
flat-timing:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/flat_timing.py $(FLAT_TIMING_ARGS)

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

# IR maps of both levels into runs/: the head's from its sign-off run, the
# engine's from the grid check's node drops, red at each level's share
HEAD_IR_DIR ?= $(BUILD)/signoff/head/ir
.PHONY: ir-maps
ir-maps:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/grid_drop.py --engine-mw \
		$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['figures']['power_mw'])" $(ENGINE_POWER_REPORT)) \
		$(GRID_DROP_ARGS) --nodes-out $(BUILD)/scripts/grid_drop
	for net in VDD VSS; do \
		supply=$$( [ $$net = VDD ] && echo 0.63 || echo 0 ); \
		$(PYTHON) scripts/ir_map.py $(HEAD_IR_DIR)/$$net.voltage.csv --supply $$supply --width 197.64 --height 197.64 \
			--scale-mv 6.3 --pixels 300 --out runs/ir_head_$$net.png || exit 1; \
		$(PYTHON) scripts/ir_map.py $(BUILD)/scripts/grid_drop/$$net.drop.csv --supply 0 --width 861.84 --height 437.4 \
			--scale-mv 8.82 --pixels 290 --out runs/ir_engine_$$net.png || exit 1; \
	done

# Every script, each run to its end
# The engine's DRC markers of M4.W.3 and V4.M4.EN.1, each on a memory's
# supply pin inside a head, from the engine's sign-off run
DRC_MACRO_PINS_ARGS ?=
drc-macro-pins:
	$(SCRIPTS_ENV) $(PYTHON) $(SCRIPTS)/drc_macro_pins.py $(DRC_MACRO_PINS_ARGS)

signoff-scripts:
	status=0; \
	for target in flat-timing vt-mix scan-shift four-state bist-netlist grid-drop drc-macro-pins; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# The scripts on their bad cases, each of which must fail
test-scripts:
	$(PYTHON) -m pytest -v tests/test_scripts.py
