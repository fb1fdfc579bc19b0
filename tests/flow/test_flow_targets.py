import json
import os
import shutil
import subprocess
import sys
import time
import zlib

import numpy as np

from conftest import ROOT


def write_list(tmp_path, text):
    path = tmp_path / "not_built.txt"
    path.write_text(text)
    return path


def test_stage_without_input_fails_unless_declared(tool, tmp_path):
    empty = write_list(tmp_path, "")
    result = tool("stage.py", "synth", "--what", "no Verilog in rtl/", "--list", empty)
    assert result.returncode == 1
    assert "synth: FAIL, nothing to run (no Verilog in rtl/)" in result.stdout

    declared = write_list(tmp_path, "synth: the RTL is not written yet\n")
    result = tool("stage.py", "synth", "--list", declared)
    assert result.returncode == 3
    assert "synth: NOT BUILT, nothing to run (the RTL is not written yet" in result.stdout

    result = tool("stage.py", "synth", os.path.join(ROOT, "Makefile"), "--list", declared)
    assert result.returncode == 1
    assert "declared not built" in result.stdout

    broken = write_list(tmp_path, "synth\n")
    result = tool("stage.py", "synth", "--list", broken)
    assert result.returncode != 0


def test_make_stage_guard(make, tmp_path):
    empty = write_list(tmp_path, "")
    result = make(["synth"], tmp_path, RTL="", NOT_BUILT=empty)
    assert result.returncode != 0
    assert "synth: FAIL, nothing to run" in result.stdout
    declared = tmp_path / "declared.txt"
    declared.write_text("synth: the RTL is not written yet\n")
    result = make(["synth"], tmp_path, RTL="", NOT_BUILT=declared)
    assert result.returncode == 0
    assert "synth: NOT BUILT" in result.stdout
    assert not (tmp_path / "synth").exists()


def test_not_built_list_is_valid(tool):
    path = os.path.join(ROOT, "flow", "not_built.txt")
    for line in open(path):
        if line.strip():
            stage, _, reason = line.partition(":")
            assert stage.strip() and reason.strip(), line


def test_ooc_unit_with_two_clocks(make, tmp_path):
    result = make(["ooc", "UNIT=tower_store"], tmp_path)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
    figures = json.load(open(tmp_path / "ooc" / "tower_store_8" / "summary.json"))
    clocks = {c["clock"]: c for c in figures["clocks"]}
    assert set(clocks) == {"proc_clock", "read_clock"}
    assert abs(clocks["read_clock"]["constraint_mhz"] - 240.0) < 0.1
    assert "create_clock -period 4.1667 -name read_clock" in open(tmp_path / "ooc" / "tower_store_8" / "clocks.sdc").read()


def test_ooc_release_two_frequencies(make, tmp_path):
    result = make(["ooc", "UNIT=tower_store", "SPEED=7"], tmp_path)
    assert result.returncode == 0, result.stdout[-3000:]
    figures = json.load(open(tmp_path / "ooc" / "tower_store_7" / "summary.json"))
    clocks = {c["clock"]: c for c in figures["clocks"]}
    assert abs(clocks["read_clock"]["constraint_mhz"] - 200.0) < 0.1
    assert "speed grade 7" in figures["header"]


def test_ooc_bad_table_or_unit_fails(make, tmp_path):
    table = tmp_path / "units.csv"
    table.write_text("unit,clock_port,release_1_mhz,release_2_mhz\ntower_store,write_clock,120,100\n")
    result = make(["ooc", "UNIT=tower_store"], tmp_path, OOC_UNITS=table)
    assert result.returncode != 0
    assert "names clock port write_clock, which tower_store does not have" in result.stdout + result.stderr
    result = make(["ooc", "UNIT=gray_sync"], tmp_path)
    assert result.returncode != 0
    assert "gray_sync is not in" in result.stdout + result.stderr
    result = make(["ooc"], tmp_path)
    assert result.returncode != 0
    assert "give UNIT=<module>" in result.stdout


def test_project_ooc_table_format():
    lines = open(os.path.join(ROOT, "flow", "ooc_units.csv")).read().splitlines()
    assert lines[0] == "unit,clock_port,release_1_mhz,release_2_mhz"
    for line in lines[1:]:
        unit, port, first, second = line.split(",")
        assert float(first) > 0 and float(second) > 0


def summary(directory, result, clocks):
    os.makedirs(directory)
    figures = {"result": result, "failures": [] if result == "PASS" else ["clock proc: 110 MHz achieved"],
               "clocks": [{"clock": name, "constraint_mhz": 120.0, "achieved_mhz": mhz, "setup_slack_ns": 0.1,
                           "hold_slack_ns": 0.2, "status": "ok"} for name, mhz in clocks.items()]}
    json.dump(figures, open(os.path.join(directory, "summary.json"), "w"))


def test_seed_table(tool, tmp_path):
    for seed, result in (("1", "PASS"), ("2", "FAIL"), ("3", "FAIL"), ("4", "PASS")):
        summary(tmp_path / f"8_{seed}", result, {"proc": 130.0 if result == "PASS" else 110.0})
    runs = [tmp_path / f"8_{seed}" for seed in "1234"]
    result = tool("seed_table.py", "--committed", "1", *runs)
    assert result.returncode == 0, result.stdout
    assert "Result: PASS, committed seed 1 and 1 of 3 other seeds" in result.stdout
    assert "1 (committed)" in result.stdout

    result = tool("seed_table.py", "--committed", "2", *runs)
    assert result.returncode == 1
    assert "committed seed 2 fails" in result.stdout

    shutil.rmtree(tmp_path / "8_4")
    result = tool("seed_table.py", "--committed", "1", *runs)
    assert result.returncode == 1
    assert "no summary, nextpnr did not finish" in result.stdout


def read_png(path):
    data = open(path, "rb").read()
    assert data[:8] == b"\x89PNG\r\n\x1a\n"
    width, height = int.from_bytes(data[16:20], "big"), int.from_bytes(data[20:24], "big")
    position, chunks = 8, b""
    while position < len(data):
        length = int.from_bytes(data[position:position + 4], "big")
        kind = data[position + 4:position + 8]
        if kind == b"IDAT":
            chunks += data[position + 8:position + 8 + length]
        position += length + 12
    raw = np.frombuffer(zlib.decompress(chunks), dtype=np.uint8).reshape(height, width * 3 + 1)
    assert not raw[:, 0].any()
    return raw[:, 1:].reshape(height, width, 3)


def test_placement_png(good_run, tool, tmp_path):
    result = tool("placement_png.py", f"{good_run.pnr}/routed.json", "--output", tmp_path / "die.png")
    assert result.returncode == 0, result.stderr
    image = read_png(tmp_path / "die.png")
    assert 560 <= image.shape[1] <= 680
    colours = {tuple(p) for p in image.reshape(-1, 3)}
    assert len(colours) >= 6


def test_placement_png_is_quick_on_a_large_design(tool, tmp_path):
    rng = np.random.default_rng(7)
    cells = {}
    for index in range(50000):
        x, y = int(rng.integers(2, 125)), int(rng.integers(2, 94))
        bel = f"X{x}/Y{y}/SLICE{'ABCD'[index % 4]}.FF{index % 2}"
        cells[f"unit{index % 12}.register_{index}"] = {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": bel}}
    routed = {"modules": {"top": {"settings": {"arch.type": "lfe5u_85f"}, "cells": cells, "netnames": {}}}}
    path = tmp_path / "routed.json"
    path.write_text(json.dumps(routed))
    start = time.monotonic()
    result = tool("placement_png.py", path, "--output", tmp_path / "die.png")
    elapsed = time.monotonic() - start
    assert result.returncode == 0, result.stderr
    assert elapsed < 5.0, elapsed
    assert "50000 cells, 12 units" in result.stdout


def test_placement_png_rejects_unplaced_design(tool, tmp_path):
    path = tmp_path / "routed.json"
    path.write_text(json.dumps({"modules": {"top": {"cells": {"a": {"type": "LUT4", "attributes": {}}}}}}))
    result = tool("placement_png.py", path, "--output", tmp_path / "die.png")
    assert result.returncode != 0
    assert "no placed cells" in result.stderr


def test_run_record(good_run, tool, tmp_path):
    pnr = tmp_path / "pnr"
    shutil.copytree(good_run.pnr, pnr)
    crossings = subprocess.run(
        [sys.executable, os.path.join(ROOT, "scripts", "check_crossings.py"), "--routed", pnr / "routed.json",
         "--sdf", pnr / "routed.sdf", "--log", pnr / "nextpnr.log", "--crossings",
         os.path.join(ROOT, "tests", "flow", "designs", "flow_demo_crossings.csv"), "--output", pnr / "crossings.txt"],
        capture_output=True, text=True)
    assert crossings.returncode == 0, crossings.stdout
    result = tool("run_record.py", "--name", "demo", "--synth", good_run.synth, "--pnr", pnr,
                  "--runs", tmp_path / "runs", "--date", "2000-01-01")
    assert result.returncode == 0, result.stderr
    folder = tmp_path / "runs" / "2000-01-01-demo"
    text = (folder / "README.rst").read_text()
    assert text.startswith("2000-01-01 demo\n===============\n")
    assert "- Committed seed: PASS." in text and "- Crossings: PASS." in text
    assert "   * - read_clock" in text
    assert ".. image:: placement.png" in text
    assert "tower_store" in text
    assert (folder / "placement.png").exists()
    result = tool("run_record.py", "--name", "demo", "--synth", good_run.synth, "--pnr", pnr,
                  "--runs", tmp_path / "runs", "--date", "2000-01-01")
    assert result.returncode != 0
    assert "exists already" in result.stderr


def test_ci_script_stops_on_a_missing_tool(tmp_path):
    tools = tmp_path / "bin"
    tools.mkdir()
    for name in ("nextpnr-ecp5", "ecppack", "verilator", "iverilog", "make", "git"):
        found = shutil.which(name)
        if found:
            os.symlink(found, tools / name)
    environment = {"PATH": f"{tools}:{os.path.dirname(sys.executable)}:/usr/bin:/bin", "HOME": str(tmp_path),
                   "CI": "true"}
    if shutil.which("yosys", path=environment["PATH"]):
        environment["PATH"] = f"{tools}:{os.path.dirname(sys.executable)}"
    result = subprocess.run(["bash", os.path.join(ROOT, ".ci", "run")], capture_output=True, text=True,
                            env=environment, timeout=120, cwd=ROOT)
    assert result.returncode != 0
    assert "yosys" in result.stdout + result.stderr
    assert "not installed" in result.stdout + result.stderr


def test_pnr_seeds_table(good_run, make, tmp_path):
    shutil.copytree(good_run.synth, tmp_path / "synth")
    result = make(["pnr-seeds"], tmp_path, OTHER_SEEDS="2", PLACER="heap")
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-2000:]
    table = (tmp_path / "pnr" / "seeds_8.txt").read_text()
    assert "1 (committed)" in table
    assert "Result: PASS, committed seed 1 and 1 of 1 other seeds meet every clock" in table
    assert "yosys" not in result.stdout


def test_release_needs_a_clean_checkout(tmp_path):
    checkout = tmp_path / "checkout"
    checkout.mkdir()
    shutil.copy(os.path.join(ROOT, "Makefile"), checkout)
    shutil.copytree(os.path.join(ROOT, "scripts"), checkout / "scripts",
                    ignore=shutil.ignore_patterns("__pycache__"))
    subprocess.run(["git", "init", "-q"], cwd=checkout, check=True, capture_output=True)
    (checkout / "rtl").mkdir()
    (checkout / "rtl" / "extra.v").write_text("module extra; endmodule\n")
    result = subprocess.run(["make", "--no-print-directory", "release"], cwd=checkout, capture_output=True,
                            text=True, timeout=60)
    assert result.returncode != 0
    assert "release: FAIL, the checkout is not clean" in result.stdout
    assert "rtl/" in result.stdout


def test_ooc_table(tool, tmp_path):
    units = tmp_path / "units.csv"
    units.write_text("unit,clock_port,release_1_mhz,release_2_mhz\nalpha,clk,120,100\nbeta,clk,120,100\n")
    for unit, mhz in (("alpha", 170.0), ("beta", 150.0)):
        directory = tmp_path / "ooc" / f"{unit}_8"
        os.makedirs(directory)
        figures = {"clocks": [{"clock": "clk", "constraint_mhz": 160.0, "achieved_mhz": mhz}],
                   "utilisation": {"TRELLIS_COMB": {"used": 100}}}
        json.dump(figures, open(directory / "summary.json", "w"))
    output = tmp_path / "table.txt"
    result = tool("ooc_table.py", "--units", units, "--build", tmp_path / "ooc", "--speeds", "8",
                  "--output", output)
    assert result.returncode == 1
    assert "beta grade 8 clk: 150.0 MHz against 160.0" in result.stdout
    assert "alpha" in output.read_text() and "met" in output.read_text()

    result = tool("ooc_table.py", "--units", units, "--build", tmp_path / "ooc", "--speeds", "8 7",
                  "--output", output)
    assert result.returncode == 1
    assert "alpha grade 7" in result.stdout and "NO RESULT" in output.read_text()

    units.write_text("unit,clock_port,release_1_mhz,release_2_mhz\nalpha,clk,120,100\n")
    result = tool("ooc_table.py", "--units", units, "--build", tmp_path / "ooc", "--speeds", "8",
                  "--output", output)
    assert result.returncode == 0, result.stdout
