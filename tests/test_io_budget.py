# ============================================================================
# test_io_budget.py : I/O budgets from a routed SDF
# ============================================================================

import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "io_budget.py")


# ---------------------------------------------------------------- SDF in the form nextpnr writes
def escape(name):
    return "".join("\\" + c if c in "[]$/" else c for c in name)


def interconnect(source, target, delay):
    return (f"        (INTERCONNECT {escape(source[0])}/{source[1]} {escape(target[0])}/{target[1]} "
            f"({delay}:{delay}:{delay}) ({delay}:{delay}:{delay}))")


def flop(name):
    return ["  (CELL", '    (CELLTYPE "TRELLIS_FF")', f"    (INSTANCE {escape(name)})",
            "    (DELAY", "      (ABSOLUTE", "        (IOPATH CLK Q (329:362:395) (329:362:395))",
            "      )", "    )", "    (TIMINGCHECK",
            "      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (196:213:231))", "    )", "  )"]


def iologic(name):
    return ["  (CELL", '    (CELLTYPE "IOLOGIC")', f"    (INSTANCE {escape(name)})", "    (DELAY",
            "      (ABSOLUTE", "        (IOPATH CLK INFF (500:500:500) (500:500:500))", "      )", "    )",
            "  )"]


class Design:
    """I/O cells of tw_top with one register behind each, routed at fixed delays."""

    def __init__(self, route=1500):
        self.nets = []
        self.cells = []
        self.route = route

    def clocked(self, cell, clock):
        self.nets.append(interconnect((f"$gbuf${clock}", "CLKO"), (cell, "CLK"), 0))

    def output(self, port, clock, pins=("TXDATA0",), cell=None, pad=None):
        cell = cell or f"{port}$tr_io$IOL"
        pad = pad or f"{port}$tr_io"
        self.cells.append(cell)
        self.clocked(cell, clock)
        for pin in pins:
            register = f"{cell}_{pin}_source"
            source_clock = "sram_clock" if clock == "sram_capture_clock" else clock
            self.clocked(register, source_clock)
            self.cells.append(("flop", register))
            self.nets.append(interconnect((register, "Q"), (cell, pin), self.route))
        self.nets.append(interconnect((cell, "IOLDO"), (pad, "IOLDO"), 100))
        if "TSDATA0" in pins:
            self.nets.append(interconnect((cell, "IOLTO"), (pad, "IOLTO"), 50))

    def input(self, port, clock, pins=("RXDATA0", "RXDATA1"), cell=None, pad=None, edge=False):
        cell = cell or f"{port}$tr_io$IOL"
        pad = pad or f"{port}$tr_io"
        if cell not in self.cells:
            self.cells.append(cell)
            self.clocked(cell, clock)
        source_clock = "sram_clock" if clock == "sram_capture_clock" else clock
        for pin in pins:
            register = f"{cell}_{pin}_target"
            self.clocked(register, source_clock)
            self.cells.append(("flop", register))
            self.nets.append(interconnect((cell, pin), (register, "M"), self.route // 3))
        self.nets.append(interconnect((pad, "O"), (cell, "PADDI"), 50))
        if edge:
            self.nets.append(interconnect(("edge_clock$eclk6_0$buffer", "ECLKO"), (cell, "ECLK"), 0))

    def text(self):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', '  (DESIGN "top")', '  (VENDOR "nextpnr")',
                 '  (PROGRAM "nextpnr")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL",
                 '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        lines += self.nets
        lines += ["      )", "    )", "  )"]
        for cell in self.cells:
            lines += flop(cell[1]) if isinstance(cell, tuple) else iologic(cell)
        lines.append(")")
        return "\n".join(lines) + "\n"


def tw_top(route=1500, leave_out=None, address_pins=("TXDATA0", "TXDATA1")):
    design = Design(route)
    for side in "ab":
        port = f"sram_{side}"
        design.output(f"{port}_clock", "sram_clock", ("TXDATA0", "TXDATA1"))
        for pin in [f"address[{i}]" for i in range(21)] + ["ce_n", "we_n", "adv_ld_n", "oe_n"]:
            if f"{port}_{pin}" != leave_out:
                design.output(f"{port}_{pin}", "sram_clock", address_pins)
        for i in range(36):
            cell = f"u_chain_{side}.sram.g_dq[{i}].dq_buffer$IOL"
            pad = f"u_chain_{side}.sram.g_dq[{i}].dq_buffer"
            design.output(None, "sram_capture_clock", ("TXDATA0", "TSDATA0"), cell, pad)
            design.input(None, "sram_capture_clock", ("INFF",), cell, pad)
        for lane in range(4):
            design.input(f"link_{side}_lane[{lane}]", f"link_clock[{'ab'.index(side)}]",
                         ("RXDATA0", "RXDATA1", "RXDATA2", "RXDATA3"), edge=True)
    for port in [f"rgmii_rxd[{i}]" for i in range(4)] + ["rgmii_rx_ctl"]:
        design.input(port, "rgmii_rxc$TRELLIS_IO_IN")
    for port in [f"rgmii_txd[{i}]" for i in range(4)] + ["rgmii_tx_ctl"]:
        design.output(port, "eth_tx_clock", ("TXDATA0", "TXDATA1"))
    design.output("rgmii_txc", "eth_txc_clock", ("TXDATA0", "TXDATA1"))
    return design.text()


def run(tmp_path, *texts, arguments=("--rgmii-taps", "39", "--address-delay-taps", "60")):
    paths = []
    for index, text in enumerate(texts):
        path = tmp_path / f"seed_{index + 1}.sdf"
        path.write_text(text)
        paths.append(str(path))
    return subprocess.run([sys.executable, SCRIPT, *paths, *arguments], capture_output=True, text=True,
                          timeout=300)


def margin(output, title, row="margin"):
    lines = output.splitlines()
    start = next(i for i, line in enumerate(lines) if line.startswith(title))
    for line in lines[start + 2:]:
        if not line.startswith("  "):
            break
        if line.strip().startswith(row):
            return [float(value) for value in line[60:].split("margin")[0].split()]
    raise AssertionError(f"no row {row} in {title}")


# ---------------------------------------------------------------- extraction
def test_full_design_gives_every_budget(tmp_path):
    result = run(tmp_path, tw_top())
    assert "io_budget: ERROR" not in result.stdout, result.stdout
    assert "143 I/O cells" in result.stdout, result.stdout
    for title in ("SRAM read capture", "SRAM write data", "RGMII transmit", "Link eye"):
        assert title in result.stdout


def test_routes_set_the_capture_window(tmp_path):
    slow = run(tmp_path, tw_top(route=3500)).stdout
    fast = run(tmp_path, tw_top(route=1500)).stdout
    assert margin(slow, "SRAM transfers", "margin")[0] < margin(fast, "SRAM transfers", "margin")[0]


def test_worst_seed_is_kept(tmp_path):
    both = run(tmp_path, tw_top(route=1500), tw_top(route=3000)).stdout
    alone = run(tmp_path, tw_top(route=3000)).stdout
    assert margin(both, "SRAM transfers") == margin(alone, "SRAM transfers")


def test_negative_margin_fails(tmp_path):
    # at 3.9 ns the write data leaves 3.9 ns after the sram edge and the
    # capture delay can no longer cover the route into the DQ cells
    result = run(tmp_path, tw_top(route=3900))
    assert result.returncode == 2, result.stdout
    assert "NEGATIVE margin in SRAM transfers" in result.stdout


# ---------------------------------------------------------------- bad input
def test_missing_io_cell_fails(tmp_path):
    result = run(tmp_path, tw_top(leave_out="sram_b_address[7]"))
    assert result.returncode == 1
    assert "sram_b address: 1 of 25 I/O cells missing, first sram_b_address[7]$tr_io$IOL" in result.stdout


def test_wrong_clock_fails(tmp_path):
    text = tw_top().replace("\\$gbuf\\$eth_txc_clock/CLKO", "\\$gbuf\\$eth_tx_clock/CLKO")
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "rgmii_txc$tr_io$IOL is clocked by eth_tx_clock, not eth_txc_clock" in result.stdout


def test_unregistered_pin_fails(tmp_path):
    text = "\n".join(line for line in tw_top().splitlines()
                     if "sram_a_we_n\\$tr_io\\$IOL/TXDATA" not in line) + "\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "sram_a_we_n$tr_io$IOL is unregistered, not ODDRX1F" in result.stdout


def test_address_in_oreg_fails(tmp_path):
    # the pin registers of the routed 16ab00f, before the ODDRX1F cells
    result = run(tmp_path, tw_top(address_pins=("TXDATA0",)))
    assert result.returncode == 1
    assert "sram_a_address[0]$tr_io$IOL is OREG, not ODDRX1F" in result.stdout


@pytest.mark.parametrize("damage, message", [
    (lambda text: text[: text.index("(IOPATH CLK Q") + 20], "unparsed line"),
    (lambda text: text[: text.index("(IOPATH CLK Q")], "open parentheses"),
    (lambda text: text.rsplit(")", 3)[0] + "\n", "open parentheses"),
    (lambda text: text.replace("(DELAYFILE", "(DELAYFILEX"), "unparsed line"),
    (lambda text: "", "not an SDF file"),
    (lambda text: text.replace("(TIMESCALE 1ps)", "(TIMESCALE 1 furlong)"), "unparsed line"),
    (lambda text: text.replace("(500:500:500)", "(500:x:500)", 1), "unparsed line"),
])
def test_unreadable_sdf_fails(tmp_path, damage, message):
    result = run(tmp_path, damage(tw_top()))
    assert result.returncode == 1, result.stdout
    assert "io_budget: ERROR" in result.stdout and message in result.stdout, result.stdout


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.sdf")], capture_output=True,
                            text=True, timeout=60)
    assert result.returncode == 1 and "cannot open" in result.stdout


def test_missing_database_fails(tmp_path):
    result = run(tmp_path, tw_top(), arguments=("--rgmii-taps", "39", "--trellis", str(tmp_path)))
    assert result.returncode == 1 and "Trellis database not found" in result.stdout


# ---------------------------------------------------------------- delay taps from the configuration
def configuration(tmp_path, inputs, outputs=()):
    """One tile per delay, output delays with OUTDEL enabled, as nextpnr writes them."""
    lines = []
    for index, value in enumerate(inputs):
        lines += [f".tile MIB_R{index}C0:PICL0", f"word: IOLOGICA.DELAY.DEL_VALUE {value:07b}",
                  "enum: IOLOGICA.MODE IDDRX1_ODDRX1", ""]
    # the side banks hold I/O cells C and D in tiles of their own
    for index, value in enumerate(outputs):
        cell = "IOLOGIC" + "ABCD"[index % 4]
        lines += [f".tile MIB_R0C{index}:PIOT0", f"word: {cell}.DELAY.DEL_VALUE {value:07b}",
                  f"enum: {cell}.DELAY.OUTDEL ENABLED", f"enum: {cell}.MODE IDDRX1_ODDRX1", ""]
    (tmp_path / "tw_top.config").write_text("\n".join(lines) + "\n")


def test_taps_read_beside_the_sdf(tmp_path):
    configuration(tmp_path, [0] * 86 + [39] * 5, [60] * 50)
    result = run(tmp_path, tw_top(), arguments=())
    assert result.returncode == 0, result.stdout
    assert "DELAYF delay of 39 taps" in result.stdout
    assert "address and control output delay, 60 taps" in result.stdout


def test_receive_without_delay_fails(tmp_path):
    # the DELAYFs of the routed 16ab00f carried DEL_VALUE 0
    configuration(tmp_path, [0] * 91, [60] * 50)
    result = run(tmp_path, tw_top(), arguments=())
    assert result.returncode == 2, result.stdout
    assert "NEGATIVE margin in RGMII receive at the FPGA, PHY receive delay on" in result.stdout


def test_address_hold_needs_the_output_delay(tmp_path):
    # without the delay the address leaves its ODDRX1F with the forwarded
    # clock and changes inside the SRAM's hold time
    configuration(tmp_path, [0] * 86 + [39] * 5)
    plain = run(tmp_path, tw_top(), arguments=())
    assert plain.returncode == 2, plain.stdout
    assert "NEGATIVE margin in SRAM address and control" in plain.stdout
    configuration(tmp_path, [0] * 86 + [39] * 5, [60] * 50)
    delayed = run(tmp_path, tw_top(), arguments=())
    assert delayed.returncode == 0, delayed.stdout


@pytest.mark.parametrize("inputs, outputs, message", [
    ([0] * 86 + [39] * 4 + [20], [60] * 50, "cannot tell the RGMII receive taps"),
    ([0] * 91, [60] * 49 + [30], "50 output delays of [30, 60] taps, not 50 of one value"),
    ([0] * 91, [60] * 48, "48 output delays of [60] taps, not 50 of one value"),
    ([], [], "has no DEL_VALUE word"),
    (None, None, "tw_top.config beside"),
])
def test_unclear_taps_fail(tmp_path, inputs, outputs, message):
    if inputs is not None:
        configuration(tmp_path, inputs, outputs)
    result = run(tmp_path, tw_top(), arguments=())
    assert result.returncode == 1 and message in result.stdout, result.stdout


def test_seeds_with_different_delays_fail(tmp_path):
    for seed, taps in ((1, 60), (2, 50)):
        folder = tmp_path / f"seed_{seed}"
        folder.mkdir()
        configuration(folder, [0] * 86 + [39] * 5, [taps] * 50)
        (folder / "tw_top.sdf").write_text(tw_top())
    result = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "seed_1" / "tw_top.sdf"),
                             str(tmp_path / "seed_2" / "tw_top.sdf")], capture_output=True, text=True,
                            timeout=300)
    assert result.returncode == 1 and "differ in their address output delays" in result.stdout, result.stdout


# ---------------------------------------------------------------- link training threshold
def test_training_threshold_read_from_the_rtl(tmp_path):
    result = run(tmp_path, tw_top())
    assert result.returncode == 0, result.stdout
    assert margin(result.stdout, "Link training", "margin, in taps") == [0.0]


def test_training_threshold_below_the_drift_fails(tmp_path):
    # a passing run of 8 taps cannot hold 0.10 ns of drift and one tap of centring
    result = run(tmp_path, tw_top(), arguments=("--rgmii-taps", "39", "--address-delay-taps", "60",
                                                "--minimum-eye", "8"))
    assert result.returncode == 2, result.stdout
    assert "NEGATIVE margin in Link training and clocking" in result.stdout
