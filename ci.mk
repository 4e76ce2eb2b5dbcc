# Continuous integration

CI_JOBS ?= 12
SIGNOFF ?= signoff

.PHONY: ci test bench-sim ci-function ci-equivalence ci-early

# Everything that CI runs, in order of cost
ci: test bench-sim ci-function ci-layout ci-equivalence ci-early

# Model and script tests
test:
	$(PYTHON) -m pytest -q tests

# Every bench run in the four-state simulator, which also checks the RTL's
# concurrent assertions. The engine's eight-tile sparse run would add about
# 14 minutes here, so CI takes the head's two-tile sparse run in its place.
# Then the power-virus run outside the bench's list, and the same run with
# its tile released one pair early, which must fail. Last, the runs whose
# STATUS bits change together, with the synchronizer's jitter modelled.
VIRUS_RUN = +test=virus +case=tests/cases/virus
JITTER_SWAP = rtl/common/mla_sync.sv=tb/models/mla_sync_jitter.sv
JITTER_RUNS = --run "+test=bist_fault +mbist_fault +bist_runs=16" --run "+test=one_tile +case=tests/cases/one_tile +jobs=8"
bench-sim:
	$(PYTHON) scripts/bench_sim.py --skip long_sparse --out $(BUILD)/bench_sim
	$(PYTHON) scripts/bench_sim.py --design designs/head.json --only test=sparse --out $(BUILD)/bench_sim_head
	$(PYTHON) scripts/bench_sim.py --run "$(VIRUS_RUN)" --out $(BUILD)/bench_sim_virus
	! $(PYTHON) scripts/bench_sim.py --run "$(VIRUS_RUN)" --plusargs +virus_pairs=4 --out $(BUILD)/bench_sim_virus_early
	grep "the heads attend pair 3, which is no off-diagonal pair" $(BUILD)/bench_sim_virus_early/run0.log
	$(PYTHON) scripts/bench_sim.py --swap $(JITTER_SWAP) $(JITTER_RUNS) --out $(BUILD)/bench_sim_jitter

# Lock, design, bench, coverage and mutants at both levels
ci-function:
	$(SIGNOFF) run signoff/engine.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci-engine
	$(SIGNOFF) run signoff/head.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(BUILD)/signoff/ci-head

# The head placed through global placement, proved equal to its RTL
ci-equivalence: ci-layout
	ODB_FILE=$(head_RESULTS)/3_place.odb VERILOG_FILE=$(head_RESULTS)/3_place.v \
		$(OPENROAD_EXE) -exit scripts/write_netlist.tcl
	$(MAKE) equivalence-head

# Constraints and taps of the placed head and of the synthesized engine
ci-early: ci-layout synth-engine
	$(SIGNOFF) run signoff/head.toml --early $(head_RESULTS)/3_place.def --out $(BUILD)/signoff/ci-head-early
	$(SIGNOFF) run signoff/engine.toml --early $(BUILD)/engine/synth/mla_engine.v --out $(BUILD)/signoff/ci-engine-early
