# Hand-off scripts on good and bad inputs

import subprocess
import sys
from pathlib import Path

import klayout.db as kdb

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/handoff"
KIT = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
TINY_LIBS = [KIT / "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib", KIT / "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"]


def run(script, *arguments, timeout=600):
    """Run one project script from the project root and return its exit code and output."""
    command = [sys.executable, str(ROOT / "scripts" / script), *[str(item) for item in arguments]]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
    print(result.stdout)
    print(result.stderr)
    return result.returncode, result.stdout


def check_sdc(sdc):
    libs = [item for lib in TINY_LIBS for item in ("--lib", lib)]
    return run("check_sdc.py", sdc, "--top", "mla_head", "--netlist", CASES / "tiny_head.v", *libs)


# Corner check of the timing views
def test_views_differ_by_corner():
    code, output = run("check_views.py", CASES / "view_WC.lib", CASES / "view_TC.lib", CASES / "view_BC.lib")
    assert code == 0
    assert "scan_out[0] from clk: WC 412.5 ps, TC 318.0 ps, BC 251.2 ps" in output


def test_views_fast_with_slow_delays():
    code, output = run("check_views.py", CASES / "view_WC.lib", CASES / "view_TC.lib",
                       CASES / "view_BC_slow_delays.lib")
    assert code != 0
    assert "views: FAIL: scan_out[0] from clk: WC 412.5 ps, TC 318.0 ps, BC 412.5 ps" in output


# Stand-alone constraints
def test_flatten_then_load(tmp_path):
    flat = tmp_path / "mode.sdc"
    code, output = run("flatten_sdc.py", CASES / "mode.sdc", "--references", CASES / "references.txt",
                       "--out", flat)
    assert code == 0
    text = flat.read_text()
    assert not [line for line in text.splitlines() if line.lstrip().startswith("source")]
    assert "-reference_pin [get_pins {u_r0_0/CLK}]" in text
    code, output = check_sdc(flat)
    assert code == 0
    assert "check sdc: PASS" in output


def test_flatten_unknown_clock(tmp_path):
    code, output = run("flatten_sdc.py", CASES / "mode.sdc", "--references", CASES / "wrong_clock_references.txt",
                       "--out", tmp_path / "mode.sdc")
    assert code != 0
    assert "no reference register for clock clk" in output


def test_constraints_still_source():
    code, output = check_sdc(CASES / "sources_file.sdc")
    assert code != 0
    assert "line 3 sources another file" in output


def test_constraints_missing_port():
    code, output = check_sdc(CASES / "missing_port.sdc")
    assert code != 0
    assert "check sdc: FAIL" in output and "data_in" in output


# Scan chain list
def test_scan_chains_broken(tmp_path):
    code, output = run("scan_chains.py", "head", "--netlist", CASES / "tiny_head.v", "--out-dir", tmp_path)
    assert code != 0
    assert "chains: FAIL: chain 1 breaks after 1 flops" in output


# Bump map
def test_bumps_match_sign_off_sources(tmp_path):
    code, output = run("bump_map.py", "--def", CASES / "engine_die.def",
                       "--sources", ROOT / "signoff/engine_sources.toml", "--out", tmp_path / "bumps.csv")
    assert code == 0
    assert "77 VDD and 76 VSS" in output


def test_bumps_missing_feed_points(tmp_path):
    code, output = run("bump_map.py", "--def", CASES / "engine_die.def",
                       "--sources", CASES / "two_bumps_sources.toml", "--out", tmp_path / "bumps.csv")
    assert code != 0
    assert "604 feed points of the map are not in" in output


# GDS merge
def engine_gds(path, head_shapes):
    layout = kdb.Layout()
    layout.dbu = 0.001
    head = layout.create_cell("mla_head")
    if head_shapes:
        head.shapes(layout.layer(19, 0)).insert(kdb.Box(0, 0, 197640, 197640))
    top = layout.create_cell("mla_engine")
    for index in range(8):
        top.insert(kdb.CellInstArray(head.cell_index(), kdb.Trans(index * 200000, 0)))
    layout.write(str(path))


def test_gds_with_heads(tmp_path):
    engine_gds(tmp_path / "engine.gds", True)
    code, output = run("check_gds.py", tmp_path / "engine.gds", "--top", "mla_engine", "--block", "mla_head=8")
    assert code == 0


def test_gds_without_heads(tmp_path):
    engine_gds(tmp_path / "engine.gds", False)
    code, output = run("check_gds.py", tmp_path / "engine.gds", "--top", "mla_engine", "--block", "mla_head=8")
    assert code != 0
    assert "gds: FAIL: mla_head: no layout" in output
