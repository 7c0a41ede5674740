# ============================================================================
# test_release.py : commands of make release
# ============================================================================

import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]


@pytest.fixture(scope="module")
def commands():
    assert shutil.which("make"), "make is not installed"
    # drop the flags of a calling make, whose job server is not ours
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
    result = subprocess.run(["make", "-n", "release"], cwd=ROOT, capture_output=True, text=True,
                            timeout=120, env=environment)
    assert result.returncode == 0, result.stderr[-2000:]
    return result.stdout.splitlines()


@pytest.mark.parametrize("command", [
    "verilator --lint-only",
    "-m pytest -q -p no:cacheprovider --durations=8 tests/test_top.py",
    "-m pytest -q -p no:cacheprovider -n 7 --dist loadfile --durations=15",
    "model.acceptance --all",
    "TW_TOP_FULL=1",
    "TW_NETSIM=1",
    "TW_FOURSTATE=1",
    "FANOUT_DUMP=",
    "scripts/boundaries.py",
    "scripts/coverage.py",
    "scripts/pnr.py --seeds 1 2 3 4",
    "ecppack --bootaddr 0x400000",
    "ecpmulti --flashsize 128",
    "scripts/flash_image.py",
])
def test_release_runs(commands, command):
    assert any(command in line for line in commands), f"make release does not run {command}"


def test_flash_image_follows_place_and_route(commands):
    place = [index for index, line in enumerate(commands) if "scripts/pnr.py" in line]
    pack = [index for index, line in enumerate(commands) if line.startswith("ecppack")]
    assert place and pack and max(place) < min(pack)
