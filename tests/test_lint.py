# ============================================================================
# test_lint.py : Verilator lint of the whole design
# ============================================================================

import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parent.parent
WAIVERS = ROOT / "rtl" / "top" / "tw_lint.vlt"

# Same command as the lint target of the Makefile
COMMAND = ["verilator", "--lint-only", "-Wall", "-Wno-MULTITOP", "--top-module", "tw_top",
           "-f", "rtl/files.f", "-f", "tb/primitives/files.f"]


def lint(root):
    result = subprocess.run(COMMAND, cwd=root, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def listed_files(root):
    files = []
    for name in ("rtl/files.f", "tb/primitives/files.f"):
        for line in (root / name).read_text().splitlines():
            line = line.strip()
            if line.startswith("-v "):
                files.append(line[3:].strip())
            elif line and not line.startswith(("//", "-")):
                files.append(line)
    return files


# ---------------------------------------------------------------- design
def test_listed_files_exist():
    missing = [name for name in listed_files(ROOT) if not (ROOT / name).is_file()]
    assert not missing, f"files.f names missing files: {missing}"


def test_design_is_lint_clean():
    code, output = lint(ROOT)
    messages = [line for line in output.splitlines() if line.startswith("%")]
    assert code == 0 and not messages, "\n".join(messages) or output[-2000:]


def test_every_waiver_has_a_reason():
    lines = WAIVERS.read_text().splitlines()
    for number, line in enumerate(lines):
        if not line.startswith("lint_off"):
            continue
        above = number - 1
        while above >= 0 and lines[above].startswith("lint_off"):
            above -= 1
        assert above >= 0 and lines[above].startswith("//") and len(lines[above]) > 8, \
            f"tw_lint.vlt line {number + 1} has no reason above it"


def test_inline_waivers_have_a_reason():
    for path in sorted((ROOT / "rtl" / "top").glob("*.sv")):
        lines = path.read_text().splitlines()
        for number, line in enumerate(lines):
            if "verilator lint_off" not in line:
                continue
            context = " ".join(lines[max(0, number - 3):number])
            assert "//" in context, f"{path.name}:{number + 1} waiver without a reason"


# ---------------------------------------------------------------- planted faults
def copy_design(target):
    for name in listed_files(ROOT):
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, destination)
    for name in ("rtl/files.f", "tb/primitives/files.f"):
        shutil.copy(ROOT / name, target / name)
    shutil.copytree(ROOT / "rtl" / "tables", target / "rtl" / "tables", dirs_exist_ok=True)


def plant(target, path, old, new):
    file = target / path
    text = file.read_text()
    assert old in text, f"planting site gone from {path}"
    file.write_text(text.replace(old, new, 1))


def test_lint_fails_on_unread_signal(tmp_path):
    copy_design(tmp_path)
    plant(tmp_path, "rtl/top/tw_top.sv", "  logic [5:0] software_reset;\n",
          "  logic [5:0] software_reset;\n  logic       planted_unread;\n"
          "  assign planted_unread = reset_n;\n")
    code, output = lint(tmp_path)
    assert code != 0 and re.search(r"UNUSEDSIGNAL.*planted_unread", output), output[-2000:]


def test_lint_fails_on_width_mismatch(tmp_path):
    copy_design(tmp_path)
    plant(tmp_path, "rtl/top/tw_chain.sv", "ring_rows     <= 10'(RING_ROWS) - free_rows;",
          "ring_rows     <= 11'(RING_ROWS) - free_rows;")
    code, output = lint(tmp_path)
    assert code != 0 and "WIDTH" in output, output[-2000:]


def test_lint_fails_on_missing_file(tmp_path):
    copy_design(tmp_path)
    (tmp_path / "rtl" / "top" / "tw_echo_complete.sv").unlink()
    code, output = lint(tmp_path)
    assert code != 0, output[-2000:]
