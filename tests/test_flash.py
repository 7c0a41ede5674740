# ============================================================================
# test_flash.py : flash controller, SPI NOR model and flash image target
# ============================================================================

import os
import pathlib
import re
import shutil
import subprocess

import pytest

import sim_coverage

ROOT = pathlib.Path(__file__).resolve().parent.parent
UNIT = ["rtl/flash/tw_flash_spi.sv", "rtl/flash/tw_flash.sv"]
BENCH = ["tb/flash/tw_spi_nor_model.sv", "tb/flash/tw_flash_tb.sv"]


def build(root, folder):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ps/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "--top-module", "tw_flash_tb", "-Mdir", str(folder),
               "-o", "tw_flash_tb"] + UNIT + BENCH
    result = subprocess.run(sim_coverage.verilator(command), cwd=root, capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stderr[-4000:]
    return folder / "tw_flash_tb"


def simulate(binary, root):
    result = subprocess.run([str(binary)], cwd=root, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def passed(code, text):
    return code == 0 and re.search(r"^PASS tw_flash_tb \d+ checks", text, re.M) is not None


# ---------------------------------------------------------------- lint
def test_lint():
    command = ["verilator", "--lint-only", "-Wall", "--top-module", "tw_flash"] + UNIT
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


# ---------------------------------------------------------------- unit testbench
@pytest.fixture(scope="module")
def bench(tmp_path_factory):
    binary = build(ROOT, tmp_path_factory.mktemp("flash"))
    return simulate(binary, ROOT)


def test_flash_controller(bench):
    code, text = bench
    assert passed(code, text), "\n".join(line for line in text.splitlines() if "FAIL" in line)[:4000] \
        or text[-3000:]
    assert "flash timing: period 44.4 ns" in text


# ---------------------------------------------------------------- planted faults
def planted(tmp_path, path, *changes):
    for name in UNIT + BENCH:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    file = tmp_path / path
    text = file.read_text()
    for old, new in changes:
        assert old in text, "planting site gone from %s" % path
        text = text.replace(old, new)
    file.write_text(text)
    return simulate(build(tmp_path, tmp_path / "obj"), tmp_path)


# MISO taken one dp clock after the falling edge, before the flash output
# is valid at the input register
def test_bench_catches_early_sample(tmp_path):
    code, text = planted(tmp_path, "rtl/flash/tw_flash_spi.sv",
                         ("  logic [6:0]            receive_shift;\n",
                          "  logic [6:0]            receive_shift;\n  logic miso_early;\n"),
                         ("          phase <= phase + 1'b1;\n          if (phase == PHASE_BITS'(HALF_PERIOD - 1))",
                          "          phase <= phase + 1'b1;\n          if (phase == '0) miso_early <= flash_miso;\n"
                          "          if (phase == PHASE_BITS'(HALF_PERIOD - 1))"),
                         ("flash_miso}", "miso_early}"))
    assert not passed(code, text)
    assert re.search(r"FAIL  FLASH_ID reads 00", text), text[-3000:]


# The golden slot opened to erase and program
def test_bench_catches_open_golden_slot(tmp_path):
    code, text = planted(tmp_path, "rtl/flash/tw_flash.sv", ("PRIMARY_FIRST = 8'h40", "PRIMARY_FIRST = 8'h00"))
    assert not passed(code, text)
    assert re.search(r"FAIL  refusal: write of 000000d8 to 041\s+accepted", text), text[-3000:]
    assert "outside the writable slot" in text


# A select gap of one clock, 33 ns with the start hand-over, against 50 ns
def test_bench_catches_short_select_gap(tmp_path):
    code, text = planted(tmp_path, "rtl/flash/tw_flash_spi.sv", ("SELECT_GAP  = 8", "SELECT_GAP  = 1"))
    assert not passed(code, text)
    assert "FAIL  flash timing: select high for 33.3 ns" in text


# ---------------------------------------------------------------- golden-slot proof
def prove(root, folder):
    result = subprocess.run(["sby", "-f", "-d", str(folder), "tw_flash_guard.sby"],
                            cwd=root / "tb" / "flash", capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def test_golden_slot_proof(tmp_path):
    code, text = prove(ROOT, tmp_path / "proof")
    assert code == 0 and "successful proof by k-induction" in text and "DONE (PASS" in text, text[-3000:]


# The same proof on a copy whose primary slot starts at sector 0
def test_golden_slot_proof_fails_on_open_slot(tmp_path):
    for name in UNIT + ["tb/flash/tw_flash_guard.sby"]:
        (tmp_path / name).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, tmp_path / name)
    source = tmp_path / "rtl" / "flash" / "tw_flash.sv"
    text = source.read_text()
    assert "PRIMARY_FIRST = 8'h40" in text
    source.write_text(text.replace("PRIMARY_FIRST = 8'h40", "PRIMARY_FIRST = 8'h00"))
    code, text = prove(tmp_path, tmp_path / "proof")
    assert code != 0 and "DONE (FAIL" in text, text[-3000:]


# ---------------------------------------------------------------- flash image target
# The routed configuration of the whole design comes from make pnr, which
# runs outside CI, so the target is checked on a small design's configuration.
@pytest.fixture(scope="module")
def small_config(tmp_path_factory):
    folder = tmp_path_factory.mktemp("flash_image")
    cases = ROOT / "tests" / "cases" / "flash"
    netlist, config = folder / "counter.json", folder / "counter.config"
    subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top counter -json %s"
                    % (cases / "counter.v", netlist)], check=True, capture_output=True, timeout=600)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--json",
                    str(netlist), "--lpf", str(cases / "counter.lpf"), "--textcfg", str(config), "-q"],
                   check=True, capture_output=True, timeout=600)
    return folder, config


@pytest.fixture(scope="module")
def flash_image(small_config):
    folder, config = small_config
    result = subprocess.run(["make", "-s", "flashimage", "FLASH_CONFIG=%s" % config,
                             "FLASH_OUT=%s" % (folder / "out")], cwd=ROOT, capture_output=True,
                            text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    return folder / "out", result.stdout


def test_flash_image_layout(flash_image):
    out, text = flash_image
    data = (out / "flash.bin").read_bytes()
    slot = (out / "primary_slot.bin").read_bytes()
    assert data[:256] == b"\xff" * 256 and data[0x400000:0x400100] == b"\xff" * 256
    assert bytes([0xFF, 0xFF, 0xBD, 0xB3]) in data[0x100:0x200]
    assert bytes([0xFF, 0xFF, 0xBD, 0xB3]) in data[0x400100:0x400200]
    assert slot == data[0x400000:0x800000]
    golden = (out / "golden.bit").stat().st_size
    assert 0x100 + golden <= 0x400000 and len(data) <= 0x400000 + 0x100 + golden
    assert "primary slot written" in text
    assert "boot addresses  golden 400000, primary 000000" in text


def layout_check(folder, data):
    path = folder / "flash.bin"
    path.write_bytes(data)
    return subprocess.run(["/usr/bin/python3", str(ROOT / "scripts" / "flash_image.py"), str(path),
                           str(folder / "slot.bin")], capture_output=True, text=True)


# The layout check must fail on a primary image without its preamble, a
# golden image that runs into the primary slot, a primary image longer
# than its slot and a golden image without the boot address.
def test_flash_layout_check_fails_on_bad_files(flash_image, tmp_path):
    out, _ = flash_image
    data = bytearray((out / "flash.bin").read_bytes())
    assert layout_check(tmp_path, bytes(data)).returncode == 0

    broken = bytearray(data)
    at = broken.index(bytes([0xFF, 0xFF, 0xBD, 0xB3]), 0x400100)
    broken[at + 2] = 0x00
    result = layout_check(tmp_path, bytes(broken))
    assert result.returncode != 0 and "primary slot at 400000: no bitstream preamble" in result.stdout

    overrun = bytearray(data)
    overrun[0x400000:0x400010] = b"\x00" * 16
    result = layout_check(tmp_path, bytes(overrun))
    assert result.returncode != 0 and "first page is not erased padding" in result.stdout

    longer = bytes(data) + b"\x00" * 0x400000
    result = layout_check(tmp_path, longer)
    assert result.returncode != 0 and "exceeds its slot" in result.stdout

    # a golden image packed without the boot address of the primary slot
    plain = (out / "primary.bit").read_bytes()
    unjumped = b"\xff" * 256 + plain
    unjumped += b"\xff" * (0x400000 - len(unjumped)) + bytes(data[0x400000:])
    result = layout_check(tmp_path, unjumped)
    assert result.returncode != 0 and "golden image boots 000000, not the primary slot" in result.stdout
