import json
import os
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import check_pins  # noqa: E402
import handoff  # noqa: E402

IODB = check_pins.DEFAULT_IODB
LPF = os.path.join(ROOT, "constraints", "track_merger.lpf")
SPEC = os.path.join(ROOT, "doc", "specification.rst")

SMALL_LPF = """# REFERENCE AND LOCAL OSCILLATOR
LOCATE COMP "ref_clk" SITE "C18";
IOBUF PORT "ref_clk" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "ref_clk" 40 MHZ;

# RGMII TRANSMIT AND MANAGEMENT, BANK 1
LOCATE COMP "mdc" SITE "A14";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[1]" SITE "C13";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii_txd[0]" SITE "B13";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25;

# INPUT LANES, LEFT BANKS 7 AND 6
LOCATE COMP "lane_in[2]" SITE "E4";
IOBUF PORT "lane_in[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
"""


def run_script(*arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "handoff.py"), *arguments],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    path.write_text(text)
    return str(path)


# FAKE RUN
class Netlist:
    def __init__(self):
        self.cells, self.nets = {}, {}

    def net(self, name):
        return self.nets.setdefault(name, len(self.nets) + 2)

    def cell(self, name, kind, bel, inputs=None, outputs=None):
        connections, directions = {}, {}
        for ports, direction in ((inputs or {}, "input"), (outputs or {}, "output")):
            for port, net in ports.items():
                connections[port] = ["0"] if net == "0" else [self.net(net)]
                directions[port] = direction
        self.cells[name] = {"type": kind, "attributes": {"NEXTPNR_BEL": bel} if bel else {},
                            "port_directions": directions, "connections": connections}

    def flip_flop(self, name, bel, clock, **pins):
        outputs = {"Q": pins.pop("Q")} if "Q" in pins else {}
        self.cell(name, "TRELLIS_FF", bel, dict(CLK=clock, **pins), outputs)

    def write(self, path):
        netnames = {name: {"hide_name": 0, "bits": [bit], "attributes": {}} for name, bit in self.nets.items()}
        design = {"modules": {"tm_top": {"attributes": {"top": "00000000000000000000000000000001"},
                                         "cells": self.cells, "netnames": netnames}}}
        path.write_text(json.dumps(design))


def pad_site(ball):
    info = check_pins.load_package(IODB, [])[ball]
    return f"X{info['col']}/Y{info['row']}/PIO{info['pio']}"


def small_netlist():
    netlist = Netlist()

    # PADS
    netlist.cell("ref_clk$tr_io", "TRELLIS_IO", "X126/Y11/PIOA", {"B": "ref_clk"}, {"O": "ref_clk$TRELLIS_IO_IN"})
    for port, ball in (("mdc", "A14"), ("rgmii_txd[1]", "C13"), ("rgmii_txd[0]", "B13")):
        netlist.cell(f"{port}$tr_io", "TRELLIS_IO", pad_site(ball), {"B": port, "I": f"{port}$out"})
    netlist.cell("lane_in[2]$tr_io", "TRELLIS_IO", pad_site("E4"), {"B": "lane_in[2]"}, {"O": "lane_in[2]$in"})

    # CLOCKS
    netlist.cell("clocks.reference_pll", "EHXPLLL", "X126/Y0/EHXPLL_UR", {"CLKI": "ref_clk$TRELLIS_IO_IN"},
                 {"CLKOP": "clocks.right_eclk_pll", "CLKOS": "clocks.core_clk_pll", "LOCK": "clocks.ref_lock"})
    netlist.cell("clocks.core_gate", "DCCA", "X0/Y0/DCC_T11",
                 {"CLKI": "clocks.core_clk_pll", "CE": "clocks.core_enable"}, {"CLKO": "core_clk"})
    netlist.cell("$gbuf$clocks.right_eclk_pll", "DCCA", "X0/Y0/DCC_T5",
                 {"CLKI": "clocks.right_eclk_pll", "CE": "clocks.enable"}, {"CLKO": "$glbnet$right_eclk"})
    netlist.flip_flop("clocks.johnson_TRELLIS_FF_Q", "X120/Y12/SLICEA", "clocks.core_clk_pll")
    netlist.cell("clocks.system_pll", "EHXPLLL", "X1/Y4/EHXPLL_UL", {"CLKI": "ref_clk$TRELLIS_IO_IN"},
                 {"CLKOP": "sys_clk"})
    netlist.cell("clocks.left_pll", "EHXPLLL", "X2/Y94/EHXPLL_LL", {"CLKI": "ref_clk$TRELLIS_IO_IN"},
                 {"CLKOS": "clocks.left_eclk_pll"})
    netlist.cell("clocks.left_eclk_sync", "ECLKSYNCB", "X0/Y46/ECLKSYNC0_BK7", {"ECLKI": "clocks.left_eclk_pll"},
                 {"ECLKO": "left_eclk"})
    netlist.cell("clocks.left_divider", "CLKDIVF", "X0/Y46/CLKDIV0", {"CLKI": "left_eclk"}, {"CDIVX": "left_clk"})

    # I/O REGISTERS
    netlist.cell("lane_in[2]$tr_io$IOL", "IOLOGIC", "X0/Y17/IOLOGICA",
                 {"ECLK": "left_eclk", "CLK": "left_clk", "DI": "lane_in[2]$in"})
    for port in ("rgmii_txd[1]", "rgmii_txd[0]"):
        netlist.cell(f"{port}$tr_io$IOL", "SIOLOGIC", None, {"CLK": "sys_clk"}, {"IOLDO": f"{port}$out"})
    netlist.flip_flop("clocks.monitor.sample_TRELLIS_FF_Q", "X120/Y12/SLICEB", "core_clk",
                      DI="ref_clk$TRELLIS_IO_IN", Q="clocks.monitor.sample")

    # RESET SYNCHRONIZER
    # The output stage is named after the reset net, as yosys names it.
    netlist.flip_flop("clocks.core_reset.reset_chain_TRELLIS_FF_Q", "X60/Y40/SLICEA", "core_clk",
                      LSR="clocks.core_reset_request", DI="0", Q="clocks.core_reset.reset_chain")
    netlist.flip_flop("clocks.core_reset.reset_chain_TRELLIS_FF_Q_1", "X60/Y40/SLICEB", "core_clk",
                      LSR="clocks.core_reset_request", DI="clocks.core_reset.reset_chain",
                      Q="clocks.core_reset.reset_chain[1]")
    netlist.flip_flop("core_rst_TRELLIS_FF_Q", "X60/Y40/SLICEC", "core_clk", LSR="clocks.core_reset_request",
                      DI="clocks.core_reset.reset_chain[1]", Q="core_rst")

    # CORE AND FLOORPLAN
    netlist.flip_flop("core.stack[2].finder.a_TRELLIS_FF_Q", "X40/Y20/SLICEA", "core_clk", LSR="core_rst")
    netlist.flip_flop("core.stack[2].finder.b_TRELLIS_FF_Q", "X44/Y30/SLICEB", "core_clk", LSR="core_rst")
    netlist.flip_flop("core.boundary[1].merger.c_TRELLIS_FF_Q", "X50/Y12/SLICEA", "core_clk", DI="core_rst")
    netlist.flip_flop("core.sort.d_TRELLIS_FF_Q", "X70/Y50/SLICEA", "core_clk")
    netlist.cell("core.stack[2].finder.e_LUT4_Z", "TRELLIS_COMB", "X41/Y21/SLICEA", {"A": "core_rst"}, {"F": "e"})
    netlist.cell("core.stack[2].table.memory", "DP16KD", "X42/Y22/EBR",
                 {"CLKA": "core_clk", "CLKB": "core_clk"}, {"DOA0": "table_q"})
    netlist.cell("core.boundary[1].merger.product", "MULT18X18D", "X31/Y10/MULT18_0", {"CLK0": "core_clk"},
                 {"P0": "product"})
    netlist.flip_flop("clocks.sequencer.state_TRELLIS_FF_Q", "X5/Y90/SLICEA", "$glbnet$right_eclk")
    return netlist


def small_run(tmp_path, netlist=None, routing="core_clk': 131.00 MHz (PASS at 120.00 MHz)"):
    run = tmp_path / "pnr-s3-0123456789abcdef"
    run.mkdir()
    (netlist or small_netlist()).write(run / "routed.json")
    write(run / "nextpnr.log", f"Info: Max frequency for clock 'core_clk': 99.00 MHz (FAIL at 120.00 MHz)\n"
                               f"Info: Max frequency for clock '{routing}\n")
    flip_flops = sum(1 for cell in (netlist or small_netlist()).cells.values() if cell["type"] == "TRELLIS_FF")
    record = write(tmp_path / "pnr_seed3.md", "# Full place and route, seed 3\n\nCommit abc1234, nextpnr-ecp5\n\n"
                   f"## Utilization\n\n| Resource | Used | Available |\n|---|---|---|\n| FF | {flip_flops} | 83640 |\n"
                   "| EBR | 1 | 208 |\n\n## Clocks\n\n| Clock | Achieved MHz | Target MHz | Met |\n"
                   "|---|---|---|---|\n| core_clk | 131.0 | 120.0 | yes |\n\n## LLC PLL input\n\n"
                   "PLL clocks.left_pll at X2/Y94/EHXPLL_LL, input net clocks.ref_copy.\n")
    lpf = write(tmp_path / "small.lpf", SMALL_LPF)
    return str(run), record, lpf


# PIN AND BANK PLAN
def test_pin_tables_of_a_small_lpf(tmp_path):
    pins = handoff.read_pins(write(tmp_path / "small.lpf", SMALL_LPF), IODB)
    rows = {pin["port"]: pin for pin in pins}
    assert [pin["port"] for pin in pins] == ["ref_clk", "mdc", "rgmii_txd[1]", "rgmii_txd[0]", "lane_in[2]"]

    reference = rows["ref_clk"]
    assert (reference["ball"], reference["pair"], reference["bank"], reference["pio"]) == ("C18", "D17", 2, "PR11A")
    assert reference["function"] == "URC_GPLL0T_IN" and reference["mhz"] == [40.0]
    assert reference["termination"] == "100 ohm differential, on chip"
    assert reference["section"] == "Reference and local oscillator"
    assert rows["mdc"]["pair"] == "" and rows["mdc"]["termination"] == "none"
    assert rows["mdc"]["section"] == "RGMII transmit and management, bank 1"
    assert rows["lane_in[2]"]["side"] == "left"
    assert rows["lane_in[2]"]["served"] == "IDDRX2F of ``lanes[2]``, left edge and lane clocks"

    assert handoff.bank_vccio(pins) == {1: 2.5, 2: None, 7: None}
    text = "\n".join(handoff.pin_section(pins, "LFE5U-85F"))
    assert ".. list-table:: Input lanes, left banks 7 and 6" in text
    assert "The 5 ports sit on 7 balls." in text
    assert "     - ``mdc``, ``rgmii_txd[1:0]``\n     - 3" in text


def test_committed_pin_list_agrees_with_the_port_table():
    pins = handoff.read_pins(LPF, IODB)
    errors = []
    ports = check_pins.parse_port_table(os.path.join(ROOT, "doc", "interface.rst"), errors)
    assert not errors
    assert len(pins) == len(ports) == 51
    for pin in pins:
        row = ports[pin["port"]]
        assert (pin["ball"], pin["pair"], pin["bank"], pin["standard"], pin["direction"]) == \
            (row["ball"], row["complement"], row["bank"], row["standard"], row["direction"]), pin["port"]
    assert len({pin["section"] for pin in pins}) == 6


def test_output_on_a_bank_of_another_voltage_fails(tmp_path):
    lpf = SMALL_LPF.replace('IOBUF PORT "mdc" IO_TYPE=LVCMOS25', 'IOBUF PORT "mdc" IO_TYPE=LVCMOS33')
    pins = handoff.read_pins(write(tmp_path / "mixed.lpf", lpf), IODB)
    with pytest.raises(handoff.HandoffError, match=r"bank 1: its ports need different VCCIO: 2.5 V"):
        handoff.bank_vccio(pins)


# CLOCK AND RESET PLAN
def test_clock_plan_of_a_small_netlist(tmp_path):
    small_netlist().write(tmp_path / "routed.json")
    design = handoff.Design(str(tmp_path / "routed.json"))
    pins = handoff.read_pins(write(tmp_path / "small.lpf", SMALL_LPF), IODB)
    spec = handoff.spec_clock_table(SPEC)
    rows = handoff.clock_plan(design, pins, spec, {"core_clk": 120.0})
    table = {(row["cell"], row["port"]): (row["bel"], row["clock"], row["mhz"], row["origin"], row["flip_flops"])
             for row in rows}
    assert list(table)[:3] == [("ref_clk$tr_io", "O"), ("clocks.left_pll", "CLKOS"), ("clocks.left_eclk_sync", "ECLKO")]
    assert table == {
        ("ref_clk$tr_io", "O"): ("X126/Y11/PIOA", "ref_clk pin", 40.0, "LPF", 0),
        ("clocks.left_pll", "CLKOS"): ("X2/Y94/EHXPLL_LL", "left edge clock", 200.0, "specification", 0),
        ("clocks.left_eclk_sync", "ECLKO"): ("X0/Y46/ECLKSYNC0_BK7", "left edge clock", 200.0, "specification", 0),
        ("clocks.left_divider", "CDIVX"): ("X0/Y46/CLKDIV0", "left lane clock", 100.0, "specification", 0),
        ("clocks.reference_pll", "CLKOP"): ("X126/Y0/EHXPLL_UR", "right edge clock", 200.0, "specification", 0),
        ("clocks.reference_pll", "CLKOS"): ("X126/Y0/EHXPLL_UR", "core clock", 120.0, "specification", 1),
        ("$gbuf$clocks.right_eclk_pll", "CLKO"): ("X0/Y0/DCC_T5", "right edge clock", 200.0, "specification", 1),
        ("clocks.core_gate", "CLKO"): ("X0/Y0/DCC_T11", "core clock", 120.0, "flow", 8),
        ("clocks.system_pll", "CLKOP"): ("X1/Y4/EHXPLL_UL", "system clock", 125.0, "specification", 0),
    }
    other = {(row["cell"], row["port"]): row["other"] for row in rows}
    assert other[("clocks.reference_pll", "CLKOP")] == "1 DCCA"
    assert other[("clocks.core_gate", "CLKO")] == "1 DP16KD, 1 MULT18X18D"
    assert other[("clocks.system_pll", "CLKOP")] == "2 SIOLOGIC"
    assert other[("clocks.left_eclk_sync", "ECLKO")] == "1 CLKDIVF, 1 IOLOGIC"


def test_reset_synchronizer_fanout(tmp_path):
    small_netlist().write(tmp_path / "routed.json")
    design = handoff.Design(str(tmp_path / "routed.json"))
    [row] = handoff.reset_synchronizers(design, {"core_clk": "core clock"})
    assert row["instance"] == "clocks.core_reset" and row["stages"] == 3
    assert (row["clock"], row["clock_name"], row["asserted"]) == ("core_clk", "core clock", "clocks.core_reset_request")
    assert (row["output"], row["bel"], row["reset"]) == ("core_rst_TRELLIS_FF_Q", "X60/Y40/SLICEC", "core_rst")
    assert (row["lsr"], row["data"], row["logic"]) == (2, 1, 1)


def test_region_usage(tmp_path):
    small_netlist().write(tmp_path / "routed.json")
    usage = handoff.region_usage(handoff.Design(str(tmp_path / "routed.json")))
    stack = usage["stack2"]
    assert stack["count"] == {"TRELLIS_COMB": 1, "TRELLIS_FF": 2, "DP16KD": 1, "MULT18X18D": 0}
    assert stack["box"] == (40, 20, 44, 30) and stack["outside"] == 0
    assert stack["sites"] == {"DP16KD": ["X42/Y22/EBR"]}
    assert usage["boundary1"]["sites"] == {"MULT18X18D": ["X31/Y10/MULT18_0"]}
    assert usage["middle"]["count"]["TRELLIS_FF"] == 1
    assert usage[None]["count"]["TRELLIS_FF"] == 6


# WHOLE DOCUMENT
def test_document_of_a_small_run(tmp_path):
    run, record, lpf = small_run(tmp_path)
    out = tmp_path / "handoff.rst"
    code, output = run_script("--run", run, "--seed", "3", "--out", str(out), "--lpf", lpf, "--record", record)
    assert code == 0, output
    lines = out.read_text().splitlines()
    assert lines[:3] == ["Board hand-off", "==============", ""]
    notice = " ".join(lines[3:lines.index("", 3)])
    assert notice == ("This document is generated by ``scripts/handoff.py`` from the routed run of seed 3 "
                      "(``build/flow/pnr-s3-0123456789abcdef``, commit abc1234, record ``runs/pnr_seed3.md``) "
                      "and must not be edited by hand.")
    for title in ("Pin and bank plan", "Clock and reset plan", "Floorplan"):
        assert title in lines and "-" * len(title) in lines
    assert "``runs/pnr_seed3.png``" in out.read_text()
    assert "The board carries an LFE5U-85F in the CABGA381 package, and its clocks enter on ``ref_clk`` (40 MHz)." \
        in " ".join(lines)

    code, output = run_script("--check", "--out", str(out), "--lpf", lpf)
    assert code == 0, output


def test_check_fails_when_the_pin_list_changes(tmp_path):
    run, record, lpf = small_run(tmp_path)
    out = tmp_path / "handoff.rst"
    code, output = run_script("--run", run, "--seed", "3", "--out", str(out), "--lpf", lpf, "--record", record)
    assert code == 0, output
    moved = write(tmp_path / "moved.lpf", SMALL_LPF.replace('"A14"', '"A15"'))
    code, output = run_script("--check", "--out", str(out), "--lpf", moved)
    assert code == 1
    assert "-     - A14\n+     - A15" in output and "FAIL" in output


def test_document_of_a_placement(tmp_path):
    run, record, lpf = small_run(tmp_path)
    os.rename(os.path.join(run, "routed.json"), os.path.join(run, "placed1.json"))
    os.rename(os.path.join(run, "nextpnr.log"), os.path.join(run, "place1.log"))
    out = tmp_path / "handoff.rst"
    code, output = run_script("--run", run, "--seed", "3", "--out", str(out), "--lpf", lpf, "--record", record,
                              "--placement", "--commit", "def5678")
    assert code == 0, output
    text = " ".join(out.read_text().split())
    assert ("generated by ``scripts/handoff.py`` from the placement of seed 3 "
            "(``build/flow/pnr-s3-0123456789abcdef/placed1.json``, commit def5678)") in text
    assert "Achieved MHz" not in text
    assert "The committed record and picture are still those of commit abc1234" in text


# BAD INPUTS
def fails_without_writing(tmp_path, message, *arguments):
    out = tmp_path / "handoff.rst"
    code, output = run_script(*arguments, "--seed", "3", "--out", str(out))
    assert code == 1, output
    assert message in output, output
    assert not out.exists()


def test_unparsed_lpf_line_fails(tmp_path):
    run, record, _ = small_run(tmp_path)
    lpf = write(tmp_path / "bad.lpf", SMALL_LPF + 'PROHIBIT SITE "B6";\n')
    fails_without_writing(tmp_path, "statement not understood: 'PROHIBIT SITE \"B6\"'",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_pin_not_in_the_database_fails(tmp_path):
    run, record, _ = small_run(tmp_path)
    lpf = write(tmp_path / "bad.lpf", SMALL_LPF.replace('"E4"', '"Z99"'))
    fails_without_writing(tmp_path, "lane_in[2]: ball Z99 is not in the Trellis I/O database",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_lvds_on_the_complement_ball_fails(tmp_path):
    run, record, _ = small_run(tmp_path)
    lpf = write(tmp_path / "bad.lpf", SMALL_LPF.replace('"E4"', '"D5"'))
    fails_without_writing(tmp_path, "lane_in[2]: LVDS on ball D5, which is not the true ball of a pair",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_port_without_a_rule_fails(tmp_path):
    run, record, _ = small_run(tmp_path)
    spare = 'LOCATE COMP "spare" SITE "B6";\nIOBUF PORT "spare" IO_TYPE=LVCMOS25;\n'
    lpf = write(tmp_path / "bad.lpf", SMALL_LPF + spare)
    fails_without_writing(tmp_path, "spare: no rule in scripts/handoff.py gives the clock or unit",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_missing_routed_netlist_fails(tmp_path):
    run, record, lpf = small_run(tmp_path)
    os.remove(os.path.join(run, "routed.json"))
    fails_without_writing(tmp_path, "routed.json: netlist not found", "--run", run, "--lpf", lpf, "--record", record)


def test_missing_database_fails(tmp_path):
    run, record, lpf = small_run(tmp_path)
    fails_without_writing(tmp_path, "Trellis I/O database not found", "--run", run, "--lpf", lpf,
                          "--record", record, "--iodb", str(tmp_path / "no_iodb.json"))


def test_missing_run_record_fails(tmp_path):
    run, _, lpf = small_run(tmp_path)
    fails_without_writing(tmp_path, "no_such.md: run record not found",
                          "--run", run, "--lpf", lpf, "--record", str(tmp_path / "no_such.md"))


def test_record_of_another_run_fails(tmp_path):
    run, record, lpf = small_run(tmp_path)
    write(tmp_path / "pnr_seed3.md", open(record).read().replace("| FF | 10 |", "| FF | 11 |"))
    fails_without_writing(tmp_path, "gives 11 FF and", "--run", run, "--lpf", lpf, "--record", record)


def test_pad_away_from_its_ball_fails(tmp_path):
    netlist = small_netlist()
    netlist.cells["mdc$tr_io"]["attributes"]["NEXTPNR_BEL"] = pad_site("C14")
    run, record, lpf = small_run(tmp_path, netlist)
    fails_without_writing(tmp_path, "mdc: pad mdc$tr_io is placed at X83/Y0/PIOB, ball A14 is X83/Y0/PIOA",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_pad_missing_from_the_lpf_fails(tmp_path):
    run, record, _ = small_run(tmp_path)
    lpf = write(tmp_path / "short.lpf", SMALL_LPF.split("# INPUT LANES")[0])
    fails_without_writing(tmp_path, "lane_in[2]: pad lane_in[2]$tr_io is not in the LPF",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_lane_on_the_wrong_clock_fails(tmp_path):
    netlist = small_netlist()
    netlist.cells["lane_in[2]$tr_io$IOL"]["connections"]["CLK"] = [netlist.net("core_clk")]
    run, record, lpf = small_run(tmp_path, netlist)
    fails_without_writing(tmp_path, "lane_in[2]: CLK of lane_in[2]$tr_io$IOL is on core clock, "
                          "the pin plan says left lane clock", "--run", run, "--lpf", lpf, "--record", record)


def test_reference_away_from_its_pll_fails(tmp_path):
    netlist = small_netlist()
    netlist.cells["clocks.reference_pll"]["connections"]["CLKI"] = [netlist.net("clocks.ref_copy")]
    netlist.cell("clocks.ref_copy_buffer", "DCCA", "X0/Y0/DCC_T3", {"CLKI": "ref_clk$TRELLIS_IO_IN"},
                 {"CLKO": "clocks.ref_copy"})
    run, record, lpf = small_run(tmp_path, netlist)
    fails_without_writing(tmp_path, "ref_clk: the pad does not drive CLKI of clocks.reference_pll",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_unknown_clock_source_fails(tmp_path):
    netlist = small_netlist()
    netlist.cell("clocks.fabric_clock_LUT4_Z", "TRELLIS_COMB", "X9/Y9/SLICEA", {"A": "e"}, {"F": "fabric_clock"})
    netlist.flip_flop("clocks.divided_TRELLIS_FF_Q", "X9/Y9/SLICEB", "fabric_clock")
    run, record, lpf = small_run(tmp_path, netlist)
    fails_without_writing(tmp_path, "clocks.fabric_clock_LUT4_Z (TRELLIS_COMB) drives the clock pin CLK",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_clock_without_a_target_fails(tmp_path):
    netlist = small_netlist()
    netlist.cell("clocks.spare_pll", "EHXPLLL", "X0/Y0/EHXPLL_UL", {"CLKI": "ref_clk$TRELLIS_IO_IN"},
                 {"CLKOP": "clocks.spare"})
    netlist.flip_flop("clocks.spare_TRELLIS_FF_Q", "X9/Y9/SLICEB", "clocks.spare")
    run, record, lpf = small_run(tmp_path, netlist)
    fails_without_writing(tmp_path, "clocks.spare (clocks.spare_pll CLKOP): no frequency target",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_target_that_contradicts_the_specification_fails(tmp_path):
    run, record, lpf = small_run(tmp_path, routing="core_clk': 131.00 MHz (PASS at 125.00 MHz)")
    fails_without_writing(tmp_path, "core_clk: target 125 MHz in the flow's log, 120 MHz from the specification",
                          "--run", run, "--lpf", lpf, "--record", record)


def test_committed_document_matches_the_pin_list():
    code, output = run_script("--check")
    assert code == 0, output
