import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

FLOW = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW))

import io_timing  # noqa: E402

CLOCK_TO_Q = (0.329, 0.395)
LUT = (0.153, 0.180)


def sdf_name(name):
    return "".join("\\" + char if char in "[]$" else char for char in name)


def sdf_delay(delay):
    low, high = delay
    return f"({low * 1000:.0f}:{(low + high) * 500:.0f}:{high * 1000:.0f})"


class PadDesign:
    """A routed top level of pads, global buffers, LUTs and registers, written as nextpnr writes
    routed.json and routed.sdf."""

    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.wires = {}
        self.arcs = {}
        self.next_bit = 100

    def bit(self):
        self.next_bit += 1
        return self.next_bit

    def cell(self, name, kind, pins, parameters=None):
        """pins maps each pin to its direction; every pin gets a fresh net bit."""
        self.cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {},
                            "port_directions": dict(pins),
                            "connections": {pin: [self.bit()] for pin in pins}}
        return name

    def connect(self, source, sink, delay):
        """Join sink to the net of source, with its routed delay."""
        self.cells[sink[0]]["connections"][sink[1]] = self.cells[source[0]]["connections"][source[1]]
        self.wires[source, sink] = delay

    def pad(self, port, direction="INPUT"):
        name = self.cell(f"{port}$tr_io", "TRELLIS_IO",
                         {"B": "inout", "I": "input", "T": "input", "O": "output"}, {"DIR": direction})
        self.ports[port] = self.cells[name]["connections"]["B"][0]
        return name

    def clock(self, port, delay=0.25):
        pad = self.pad(port)
        buffer = self.cell(f"$gbuf${port}", "DCCA", {"CLKI": "input", "CLKO": "output", "CE": "input"})
        self.connect((pad, "O"), (buffer, "CLKI"), (delay, delay))
        self.arcs[buffer, "CLKI", "CLKO"] = (0.0, 0.0)
        return buffer

    def flop(self, name, buffer, edge="CLK"):
        self.cell(name, "TRELLIS_FF", {"CLK": "input", "DI": "input", "M": "input", "Q": "output"},
                  {"CLKMUX": edge})
        self.connect((buffer, "CLKO"), (name, "CLK"), (0.0, 0.0))
        self.arcs[name, "CLK", "Q"] = CLOCK_TO_Q
        return name

    def lut(self, name):
        self.cell(name, "TRELLIS_COMB", {"A": "input", "B": "input", "F": "output"})
        self.arcs[name, "A", "F"] = LUT
        self.arcs[name, "B", "F"] = LUT
        return name

    def write(self, work):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL",
                 '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        lines += [f"        (INTERCONNECT {sdf_name(a)}/{pa} {sdf_name(b)}/{pb} {sdf_delay(delay)} "
                  f"{sdf_delay(delay)})" for ((a, pa), (b, pb)), delay in self.wires.items()]
        lines += ["      )", "    )", "  )"]
        for name, cell in self.cells.items():
            arcs = [(source, sink, delay) for (instance, source, sink), delay in self.arcs.items()
                    if instance == name]
            lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {sdf_name(name)})"]
            if arcs:
                lines += ["    (DELAY", "      (ABSOLUTE"]
                lines += [f"        (IOPATH {source} {sink} {sdf_delay(delay)} {sdf_delay(delay)})"
                          for source, sink, delay in arcs]
                lines += ["      )", "    )"]
            lines.append("  )")
        (work / "routed.sdf").write_text("\n".join(lines + [")"]) + "\n")
        ports = {port: {"direction": "inout", "bits": [bit]} for port, bit in self.ports.items()}
        routed = {"modules": {"aq_top": {"attributes": {"top": "1"}, "ports": ports, "cells": self.cells,
                                         "netnames": {}}}}
        (work / "routed.json").write_text(json.dumps(routed))


def sensor_and_host(sensor_route=0.05, host_input_route=2.5, host_output_route=1.8, enable_route=1.0):
    """Sensor 0's data pin into its PIO input register, and one QSPI data pin read through a LUT,
    driven from a flip-flop and enabled through an inverting LUT."""
    design = PadDesign()
    pclk = design.clock("sen0_pclk")
    sclk = design.clock("qspi_sclk")

    pad = design.pad("sen0_d[0]")
    register = design.cell("sen0_d[0]$tr_io$IOL", "IOLOGIC", {"CLK": "input", "PADDI": "input",
                                                            "INFF": "output"},
                           {"CLKIMUX": "CLK", "CLKOMUX": "CLK"})
    design.connect((pclk, "CLKO"), (register, "CLK"), (0.0, 0.0))
    design.connect((pad, "O"), (register, "PADDI"), (sensor_route, sensor_route))

    pad = design.pad("qspi_io[0]", "BIDIR")
    shift = design.lut("u_host.address_next_LUT4")
    design.connect((pad, "O"), (shift, "A"),
                   (host_input_route - 0.6 - LUT[1], host_input_route - 0.1 - LUT[1]))
    design.flop("u_host.address_TRELLIS_FF_Q", sclk)
    design.connect((shift, "F"), ("u_host.address_TRELLIS_FF_Q", "DI"), (0.1, 0.1))
    design.flop("u_host.unit_shift_TRELLIS_FF_Q", sclk)
    design.connect(("u_host.unit_shift_TRELLIS_FF_Q", "Q"), (pad, "I"),
                   (host_output_route - 0.4 - CLOCK_TO_Q[1], host_output_route - CLOCK_TO_Q[1]))
    design.flop("u_host.driving_TRELLIS_FF_Q", sclk)
    invert = design.lut("qspi_io[0]$tr_io$invert_T")
    design.connect(("u_host.driving_TRELLIS_FF_Q", "Q"), (invert, "A"), (0.3, 0.3))
    last = enable_route - 0.3 - LUT[1] - CLOCK_TO_Q[1]
    design.connect((invert, "F"), (pad, "T"), (last, last))
    return design


def capture_pins(design):
    """The nine HyperRAM pins with a DELAYF and four capture flip-flops each, a flash input and the
    reference clock, which the I/O report needs besides the budgets."""
    hram = design.clock("clk_ref")
    for index, port in enumerate([f"hr_dq[{bit}]" for bit in range(8)] + ["hr_rwds"]):
        pad = design.pad(port)
        delay = design.cell(f"u_hram.u_phy.g_pin[{index}].u_delay$IOL", "IOLOGIC",
                            {"PADDI": "input", "INDD": "output"})
        design.connect((pad, "O"), (delay, "PADDI"), (0.05, 0.05))
        for phase in range(4):
            flop = design.flop(f"u_hram.u_phy.g_pin[{index}].capture_{phase}", hram)
            design.connect((delay, "INDD"), (flop, "M"), (1.0 + 0.1 * phase, 1.0 + 0.1 * phase))
    pad = design.pad("flash_miso")
    design.connect((pad, "O"), (design.flop("u_loader.miso_TRELLIS_FF_Q", hram), "M"), (2.0, 2.0))
    return design


BUDGETS = """# budget\tside\tpins\tclock\tpath\tregisters\tlimit\tterms
sensor\tsetup\tsen(?P<i>\\d)_d\\[\\d\\]\tsen{i}_pclk\tinput\tposedge IOLOGIC.PADDI\t1.0 -0.5\tsetup
sensor\thold\tsen(?P<i>\\d)_d\\[\\d\\]\tsen{i}_pclk\tinput\tposedge IOLOGIC.PADDI\t1.0\thold
QSPI\tsetup\tqspi_io\\[\\d\\]\tqspi_sclk\tinput\tposedge TRELLIS_FF.(DI|M)\t3.0\tinput setup
QSPI\tsetup\tqspi_io\\[\\d\\]\tqspi_sclk\toutput\tposedge TRELLIS_FF.Q\t2.5\toutput setup
QSPI\tsetup\tqspi_io\\[\\d\\]\tqspi_sclk\tenable\tposedge TRELLIS_FF.Q\t1.5\tenable setup
QSPI\thold\tqspi_io\\[\\d\\]\tqspi_sclk\toutput\tposedge TRELLIS_FF.Q\t1.5\toutput hold
"""


class BudgetCheck(unittest.TestCase):
    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.work = Path(self.directory.name)
        (self.work / "budgets.tsv").write_text(BUDGETS)

    def tearDown(self):
        self.directory.cleanup()

    def check(self, design):
        design.write(self.work)
        wires, paths, _ = io_timing.read_sdf(self.work / "routed.sdf")
        netlist = io_timing.Netlist(self.work / "routed.json")
        budgets = io_timing.read_budgets(self.work / "budgets.tsv")
        return io_timing.check_budgets(budgets, netlist, io_timing.Timing(wires, paths))

    def test_figures_within_limits_pass(self):
        lines, failed = self.check(sensor_and_host())
        self.assertEqual(failed, [])
        self.assertIn("PASS sensor input setup: data greatest less clock least -0.200 ns on sen0_d[0], "
                      "at most 0.500 ns, margin 0.700 ns", lines)
        self.assertIn("PASS QSPI input setup: data greatest less clock least 2.250 ns on qspi_io[0], "
                      "at most 3.000 ns, margin 0.750 ns", lines)
        self.assertIn("PASS QSPI output setup: clock greatest plus data greatest 2.050 ns on qspi_io[0], "
                      "at most 2.500 ns, margin 0.450 ns", lines)
        self.assertIn("PASS QSPI enable setup: clock greatest plus enable greatest 1.250 ns on "
                      "qspi_io[0], at most 1.500 ns, margin 0.250 ns", lines)
        self.assertIn("PASS QSPI output hold: clock least plus data least 1.584 ns on qspi_io[0], "
                      "at least 1.500 ns, margin 0.084 ns", lines)

    def test_input_over_limit_fails(self):
        lines, failed = self.check(sensor_and_host(host_input_route=3.3))
        self.assertEqual(failed, ["QSPI input setup: qspi_io[0] 3.050 ns is over the limit of "
                                  "3.000 ns by 0.050 ns"])
        self.assertTrue(any(line.startswith("FAIL QSPI input setup") for line in lines))

    def test_sensor_skew_over_limit_fails(self):
        _, failed = self.check(sensor_and_host(sensor_route=0.8))
        self.assertEqual(failed, ["sensor input setup: sen0_d[0] 0.550 ns is over the limit of "
                                  "0.500 ns by 0.050 ns"])

    def test_output_and_enable_over_limit_fail(self):
        _, failed = self.check(sensor_and_host(host_output_route=2.4, enable_route=1.3))
        self.assertEqual(failed, ["QSPI output setup: qspi_io[0] 2.650 ns is over the limit of "
                                  "2.500 ns by 0.150 ns",
                                  "QSPI enable setup: qspi_io[0] 1.550 ns is over the limit of "
                                  "1.500 ns by 0.050 ns"])

    def test_output_under_least_limit_fails(self):
        _, failed = self.check(sensor_and_host(host_output_route=1.6))
        self.assertEqual(failed, ["QSPI output hold: qspi_io[0] 1.384 ns is under the limit of "
                                  "1.500 ns by 0.116 ns"])

    def test_missing_interconnect_fails(self):
        design = sensor_and_host()
        del design.wires[("qspi_io[0]$tr_io", "O"), ("u_host.address_next_LUT4", "A")]
        lines, failed = self.check(design)
        self.assertIn("QSPI input setup: qspi_io[0]: no SDF interconnect from qspi_io[0]$tr_io/O to "
                      "u_host.address_next_LUT4/A", failed)
        self.assertIn("FAIL QSPI input setup: no routed figure, at most 3.000 ns", lines)

    def test_pin_without_register_fails(self):
        design = sensor_and_host()
        design.cells["u_host.address_next_LUT4"]["connections"]["A"] = [999]
        del design.wires[("qspi_io[0]$tr_io", "O"), ("u_host.address_next_LUT4", "A")]
        _, failed = self.check(design)
        self.assertIn("QSPI input setup: qspi_io[0]: no routed path to a register", failed)

    def test_missing_pin_fails(self):
        design = sensor_and_host()
        design.ports["sen7_d[0]"] = design.ports.pop("sen0_d[0]")
        _, failed = self.check(design)
        self.assertIn("sensor input setup: sen7_d[0] has no clock pin sen7_pclk", failed)
        design = sensor_and_host()
        del design.ports["qspi_sclk"]
        del design.cells["qspi_sclk$tr_io"]
        _, failed = self.check(design)
        self.assertIn("QSPI output setup: qspi_io[0] has no clock pin qspi_sclk", failed)

    def test_no_matching_pin_fails(self):
        (self.work / "budgets.tsv").write_text(BUDGETS.replace("qspi_io", "qspi_data"))
        _, failed = self.check(sensor_and_host())
        self.assertIn("QSPI input setup: no pin matches qspi_data\\[\\d\\]", failed)

    def test_register_of_another_clock_or_edge_fails(self):
        design = sensor_and_host()
        design.connect(("$gbuf$sen0_pclk", "CLKO"), ("u_host.address_TRELLIS_FF_Q", "CLK"), (0.0, 0.0))
        _, failed = self.check(design)
        self.assertIn("QSPI input setup: qspi_io[0]: meets u_host.address_TRELLIS_FF_Q, which is not "
                      "clocked by qspi_sclk", failed)
        design = sensor_and_host()
        design.cells["u_host.unit_shift_TRELLIS_FF_Q"]["parameters"]["CLKMUX"] = "INV"
        _, failed = self.check(design)
        self.assertIn("QSPI output setup: qspi_io[0]: meets u_host.unit_shift_TRELLIS_FF_Q, which is not "
                      "clocked on the posedge of qspi_sclk", failed)

    def test_register_of_another_kind_fails(self):
        design = sensor_and_host()
        design.cells["u_host.address_TRELLIS_FF_Q"]["type"] = "DP16KD"
        _, failed = self.check(design)
        self.assertIn("QSPI input setup: qspi_io[0]: meets DP16KD.DI of u_host.address_TRELLIS_FF_Q, "
                      "which the budget does not cover", failed)

    def test_malformed_table_fails(self):
        for text, message in (("QSPI\tsetup\tqspi_io\tqspi_sclk\tinput\tposedge X\t3.0\n",
                               "expected 8 tab-separated fields"),
                              ("QSPI\tsetup\tqspi_io\tqspi_sclk\tinput\tposedge X\t3.0 ns\tr\n",
                               "is not a sum of numbers"),
                              ("QSPI\tsetup\tqspi_io\tqspi_sclk\tinward\tposedge X\t3.0\tr\n",
                               "are not one of"),
                              ("QSPI\tsetup\tqspi_io\tqspi_sclk\tinput\trising X\t3.0\tr\n",
                               "are not an edge and a regex"),
                              ("QSPI\tsetup\tqspi_io\tsen{i}_pclk\tinput\tposedge X\t3.0\tr\n",
                               "names a group"),
                              ("# nothing\n", "lists no budget")):
            (self.work / "budgets.tsv").write_text(text)
            with self.assertRaisesRegex(io_timing.FlowError, message):
                io_timing.read_budgets(self.work / "budgets.tsv")


class IoReport(unittest.TestCase):
    """flow/io_timing.py as make pnr runs it, with the limits of flow/io_budgets.tsv."""

    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.work = Path(self.directory.name)

    def tearDown(self):
        self.directory.cleanup()

    def run_report(self, design):
        design.write(self.work)
        command = [sys.executable, str(FLOW / "io_timing.py"), "--sdf", str(self.work / "routed.sdf"),
                   "--netlist", str(self.work / "routed.json"), "--out", str(self.work / "io.txt")]
        return subprocess.run(command, capture_output=True, text=True)

    def test_good_figures_pass(self):
        result = self.run_report(capture_pins(sensor_and_host()))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS QSPI input setup: data greatest less clock least 2.250 ns on qspi_io[0], "
                      "at most 4.451 ns, margin 2.201 ns", result.stdout)
        self.assertIn("PASS sensor input hold", result.stdout)
        report = (self.work / "io.txt").read_text()
        self.assertIn("QSPI             pad to TRELLIS_FF.DI", report)
        self.assertNotIn("FAILED", report)

    def test_figure_over_shipped_limit_fails(self):
        result = self.run_report(capture_pins(sensor_and_host(host_input_route=4.8)))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL io_timing: QSPI input setup: qspi_io[0] 4.550 ns is over the limit of "
                      "4.451 ns by 0.099 ns", result.stdout)

    def test_missing_budget_path_fails(self):
        design = capture_pins(sensor_and_host())
        design.cells["sen0_d[0]$tr_io$IOL"]["connections"]["PADDI"] = [999]
        del design.wires[("sen0_d[0]$tr_io", "O"), ("sen0_d[0]$tr_io$IOL", "PADDI")]
        result = self.run_report(design)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL io_timing: sensor input setup: sen0_d[0]: no routed path to a register",
                      result.stdout)

    def test_capture_spread_still_fails(self):
        design = capture_pins(sensor_and_host())
        source = ("u_hram.u_phy.g_pin[3].u_delay$IOL", "INDD")
        design.wires[source, ("u_hram.u_phy.g_pin[3].capture_3", "M")] = (1.9, 1.9)
        result = self.run_report(design)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL io_timing: pin 3 spread 0.900 ns over 0.7 ns", result.stdout)


if __name__ == "__main__":
    unittest.main()
