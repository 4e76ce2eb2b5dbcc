# Sign-off scripts on bad inputs

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPTS = ROOT / "signoff/scripts"
CASES = ROOT / "tests/cases/scripts"


def run(script, *arguments, timeout=900):
    """Run one script from the project root and return its exit code and output."""
    command = [sys.executable, str(SCRIPTS / script), *[str(item) for item in arguments]]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    print(result.stdout)
    print(result.stderr)
    return result.returncode, result.stdout


# Flat timing
def test_flat_timing_late_head(tmp_path):
    case = CASES / "flat_timing/late_head"
    code, output = run("flat_timing.py", "--engine-netlist", case / "engine.v", "--head-netlist", case / "head.v",
                       "--engine-spef", case / "engine.spef", "--head-spef", case / "head.spef",
                       "--modes", "func", "--corners", "SS", "--out", tmp_path)
    assert code != 0
    assert "flat: FAIL: head clock pin spread ps" in output
    assert "flat: FAIL: clock skew ps (every flop)" in output
    assert "flat: pass: u_head_0 skew ps" in output


def test_flat_timing_missing_spef(tmp_path):
    case = CASES / "flat_timing/late_head"
    code, output = run("flat_timing.py", "--engine-netlist", case / "engine.v", "--head-netlist", case / "head.v",
                       "--engine-spef", case / "engine.spef", "--head-spef", tmp_path / "none.spef",
                       "--out", tmp_path)
    assert code != 0
    assert "missing input" in output


def test_flat_timing_missing_corner_spef(tmp_path):
    # Parasitics a corner: the FF file is missing, so the run fails before timing
    case = CASES / "flat_timing/late_head"
    (tmp_path / "SS.spef").write_text((case / "head.spef").read_text())
    code, output = run("flat_timing.py", "--engine-netlist", case / "engine.v", "--head-netlist", case / "head.v",
                       "--engine-spef", case / "engine.spef", "--head-spef", tmp_path / "{corner}.spef",
                       "--out", tmp_path / "out")
    assert code != 0
    assert f"missing input {tmp_path / 'FF.spef'}" in output
    assert f"missing input {tmp_path / 'SS.spef'}" not in output


# Vt mix
def test_vt_mix_slvt_heavy():
    case = CASES / "vt_mix/slvt_heavy"
    code, output = run("vt_mix.py", "--head", case / "head.v", "--engine", case / "engine.v", "--no-utilization")
    assert code != 0
    assert "vt: FAIL: head SLVT share" in output
    assert "vt: pass: engine SLVT share" in output


def test_vt_mix_netlist_for_utilization():
    case = CASES / "vt_mix/slvt_heavy"
    code, output = run("vt_mix.py", "--head", case / "head.v", "--engine", case / "engine.v")
    assert code != 0
    assert "needs a DEF" in output


# Scan shift
def test_scan_shift_gated_chain(tmp_path):
    code, output = run("scan_shift.py", "head", "--netlist", CASES / "scan_shift/gated_chain/head.v",
                       "--out", tmp_path)
    assert code != 0
    assert "scan: FAIL: chain 3: the pattern never emerges" in output
    assert "scan: pass: chain 2: pattern emerges after 4 cycles" in output


def test_scan_shift_unbalanced(tmp_path):
    code, output = run("scan_shift.py", "head", "--netlist", CASES / "scan_shift/unbalanced/head.v",
                       "--out", tmp_path)
    assert code != 0
    assert "scan: FAIL: head chains from 4 to 6 flops" in output


# Four-state reset
def test_four_state_unreset_output(tmp_path):
    code, output = run("four_state.py", "--source", "rtl", "--rtl", CASES / "four_state/mla_engine.sv",
                       "--out", tmp_path)
    assert code != 0
    assert "four-state: out_valid is x" in output
    assert "in_ready is" not in output


# BIST on netlists
def test_bist_netlist_never_done(tmp_path):
    case = CASES / "bist_netlist"
    code, output = run("bist_netlist.py", "--netlist", case / "mla_engine.v", "--head-netlist", case / "mla_head.v",
                       "--out", tmp_path)
    assert code != 0
    assert "bist: FAIL: bist (" in output
    assert "bist: FAIL: bist_fault (" in output
    assert "watchdog: test bist still running" in output


def run_grid_drop(head_mw):
    case = ROOT / "tests/cases/scripts/grid_drop"
    return subprocess.run([sys.executable, str(ROOT / "signoff/scripts/grid_drop.py"), "--def", str(case / "tiny.def"),
                           "--config", str(case / "sources.toml"), "--head-mw", str(head_mw), "--engine-mw", str(head_mw),
                           "--heads", "u_head_0", "--head-size", "20", "--nets", "VDD"],
                          capture_output=True, text=True)


def test_grid_drop_within_limit():
    result = run_grid_drop(1.0)
    assert result.returncode == 0, result.stdout
    assert "5.38 mV" in result.stdout


def test_grid_drop_weak_grid():
    result = run_grid_drop(20.0)
    assert result.returncode == 1
    assert "FAIL: worst drop" in result.stdout


# DRC markers on the memories' supply pins inside the heads
def run_macro_pins(violations):
    case = CASES / "drc_macro_pins"
    return run("drc_macro_pins.py", "--violations", case / violations, "--engine-def", case / "engine.def",
               "--head-def", case / "head.def", "--lef", case / "ram.lef")


def test_macro_pins_on_supply_pins():
    code, output = run_macro_pins("good.txt")
    assert code == 0
    assert "PASS: all 2 markers" in output


def test_macro_pins_marker_elsewhere():
    code, output = run_macro_pins("bad.txt")
    assert code == 1
    assert "FAIL: 1 of 3 markers lie outside" in output


def test_macro_pins_signal_pin_is_no_supply():
    code, output = run_macro_pins("signal_pin.txt")
    assert code == 1
    assert "FAIL: 1 of 1 markers lie outside" in output


def test_macro_pins_unreadable_line():
    code, output = run_macro_pins("unreadable.txt")
    assert code == 1
    assert "cannot read" in output


def test_macro_pins_missing_list(tmp_path):
    code, output = run_macro_pins(tmp_path / "none.txt")
    assert code == 1
    assert "no file" in output


# IR drop table of both levels
def run_ir_table(head):
    case = CASES / "ir_table"
    command = [sys.executable, str(ROOT / "scripts/ir_table.py"), "--figures", str(case / "head/report.json"),
               "--window", "virus", str(case / head), str(case / "engine"), str(case / "grid")]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    print(result.stdout)
    print(result.stderr)
    return result.returncode, result.stdout + result.stderr


def test_ir_table_within_limit():
    code, output = run_ir_table("head")
    assert code == 0
    assert "ir table: PASS: worst 12.87 mV at 1.25 x, virus window, VSS" in output


def test_ir_table_hot_head():
    code, output = run_ir_table("head_hot")
    assert code != 0
    assert "ir table: FAIL: worst 20.50 mV at 1.25 x, virus window, VSS" in output


def test_ir_table_missing_report():
    code, output = run_ir_table("none")
    assert code != 0
    assert "ir table: FAIL: no report" in output


# Bench runs: a bench file pattern that matches nothing stops the script
def test_bench_sim_missing_bench_file(tmp_path):
    import json
    design = json.loads((ROOT / "designs/head.json").read_text())
    design["bench"]["files"] = ["rtl/no_such_level/*.sv", *design["bench"]["files"][1:]]
    path = tmp_path / "design.json"
    path.write_text(json.dumps(design))
    command = [sys.executable, str(ROOT / "scripts/bench_sim.py"), "--design", str(path), "--out", str(tmp_path / "out")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    print(result.stdout, result.stderr)
    assert result.returncode == 1
    assert "bench_sim: no file matches rtl/no_such_level/*.sv" in result.stdout


def test_flat_timing_scan_input_is_scan_hop():
    sys.path.insert(0, str(SCRIPTS))
    try:
        import flat_timing
    finally:
        sys.path.remove(str(SCRIPTS))
    # A path into a flop's scan input is a scan hop, wherever it lies
    assert flat_timing.path_class("u_output.issued[1]$_SDFFE_PP0P_/QN", "u_output.g_entry[7].word[9]$_DFF_P_/SI",
                                  "clk", "clk") == "scan hop"
    assert flat_timing.path_class("u_column_2.fwd_beat[20]$_DFF_P_/QN", "u_column_2.fwd_beat[211]$_DFF_P_/SI",
                                  "clk", "clk") == "scan hop"
    # The same flops' functional data paths keep their classes
    assert flat_timing.path_class("u_output.issued[1]$_SDFFE_PP0P_/QN", "u_output.g_entry[7].word[9]$_DFF_P_/D",
                                  "clk", "clk") == "engine logic"
    assert flat_timing.path_class("u_column_0.res_data[12]$_DFF_P_/QN", "u_output.g_entry[0].word[12]$_DFF_P_/D",
                                  "clk", "clk") == "spine pipeline"


def test_flat_timing_scan_hop_inside_head_is_not_outside():
    sys.path.insert(0, str(SCRIPTS))
    try:
        import flat_timing
    finally:
        sys.path.remove(str(SCRIPTS))
    # A scan hop between two flops of one head stays inside the heads
    assert flat_timing.inside_one_head("u_head_6/u_requant.g_scale[97].scale_value[7]$_DFF_P_/QN",
                                       "u_head_6/u_requant.g_scale[98].scale_value[0]$_DFF_P_/SI")
    # A head's scan output into the engine's lockup latch leaves it
    assert not flat_timing.inside_one_head("u_head_6/scan_out[1]$_DFF_P_/QN", "scan_lockup_5_1/D")
    # Two heads are not one
    assert not flat_timing.inside_one_head("u_head_1/x$_DFF_P_/QN", "u_head_10/y$_DFF_P_/D")
    assert not flat_timing.inside_one_head("u_column_1.fwd_beat[22]$_DFF_P_/QN", "u_column_1.fwd_beat[228]$_DFF_P_/SI")
