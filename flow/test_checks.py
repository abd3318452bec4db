import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

FLOW = Path(__file__).resolve().parent
ROOT = FLOW.parent
sys.path.insert(0, str(FLOW))
sys.path.insert(0, str(ROOT / "tools"))

import clocks  # noqa: E402
import io_timing  # noqa: E402
import pinplan  # noqa: E402
import report  # noqa: E402

LPF = """FREQUENCY NET "u_clocks.clk_core" 90.00 MHz;
FREQUENCY NET "u_clocks.clk_hram" 100.00 MHz;
FREQUENCY NET "u_clocks.clk_hram_90" 100.00 MHz;
FREQUENCY PORT "sen0_pclk" 27.54 MHz;
LOCATE COMP "sen0_pclk" SITE "K4";
"""


CLOCK_NETS = {"clk_core": "$glbnet$clk_core", "clk_ctrl": "$glbnet$clk_ctrl",
              "clk_hram": "$glbnet$clk_hram", "clk_hram_90": "$glbnet$clk_hram_90",
              "sen0_pclk": "$glbnet$sen0_pclk$TRELLIS_IO_IN"}
CLOCK_TO_Q = 0.5
CLOCK_TO_Q_LEAST = 0.1
SETUP = 0.2


def sdf_name(name):
    return "".join("\\" + char if char in "[]$" else char for char in name)


def sdf_delay(low, high):
    return f"({low * 1000:.0f}:{(low + high) * 500:.0f}:{high * 1000:.0f})"


class RoutedPaths:
    """A routed design of register pairs, written as nextpnr writes routed.sdf, routed.json
    and the critical paths of report.json."""

    def __init__(self):
        self.cells = {}
        self.wires = []
        self.report = {}

    def register(self, name, clock, edge="posedge", kind="TRELLIS_FF", output="Q"):
        if name not in self.cells:
            bit = 10 + len(self.cells)
            mux = {"TRELLIS_FF": "CLKMUX", "SIOLOGIC": "CLKIMUX"}[kind]
            self.cells[name] = {"type": kind, "clock": clock, "edge": edge, "output": output,
                                "parameters": {mux: "INV" if edge == "negedge" else "CLK"},
                                "connections": {"CLK": [CLOCK_BITS[clock]], output: [bit]}}
        return self.cells[name]

    def path(self, launch, capture, delay, least=None, net=None, pin="M", kind="TRELLIS_FF"):
        """launch and capture are (cell, edge, clock); delay is the arrival at the capture pin."""
        source = self.register(launch[0], launch[2], launch[1], kind, "INDD" if kind == "SIOLOGIC" else "Q")
        self.register(capture[0], capture[2], capture[1])["connections"][pin] = source["connections"][source["output"]]
        source["net"] = net or launch[0] + "_q"
        least = delay - 0.2 if least is None else least
        self.wires.append((launch[0], source["output"], capture[0], pin,
                           least - CLOCK_TO_Q_LEAST, delay - CLOCK_TO_Q))
        key = (f"{launch[1]} {CLOCK_NETS[launch[2]]}", f"{capture[1]} {CLOCK_NETS[capture[2]]}")
        if delay > self.report.get(key, (0,))[0]:
            self.report[key] = (delay, launch[0], capture[0], pin)

    def write(self, work, report=True):
        lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (DIVIDER /)", "  (TIMESCALE 1ps)", "  (CELL",
                 '    (CELLTYPE "top")', "    (INSTANCE )", "    (DELAY", "      (ABSOLUTE"]
        lines += [f"        (INTERCONNECT {sdf_name(a)}/{pa} {sdf_name(b)}/{pb} {sdf_delay(low, high)} "
                  f"{sdf_delay(low, high)})" for a, pa, b, pb, low, high in self.wires]
        lines += ["      )", "    )", "  )"]
        for name, cell in self.cells.items():
            clock_to_q = sdf_delay(CLOCK_TO_Q_LEAST, CLOCK_TO_Q)
            lines += ["  (CELL", f'    (CELLTYPE "{cell["type"]}")', f"    (INSTANCE {sdf_name(name)})",
                      "    (DELAY", "      (ABSOLUTE",
                      f"        (IOPATH CLK {cell['output']} {clock_to_q} {clock_to_q})", "      )", "    )"]
            pins = [pin for pin in cell["connections"] if pin not in ("CLK", cell["output"])]
            if pins:
                lines.append("    (TIMINGCHECK")
                lines += [f"      (SETUPHOLD (posedge {pin}) ({cell['edge']} CLK) {sdf_delay(0, SETUP)} "
                          f"{sdf_delay(0, 0.2)})" for pin in pins]
                lines.append("    )")
            lines.append("  )")
        (work / "routed.sdf").write_text("\n".join(lines + [")"]) + "\n")

        netnames = {net: {"bits": [bit]} for net, bit in
                    ((CLOCK_NETS[clock], bit) for clock, bit in CLOCK_BITS.items())}
        for cell in self.cells.values():
            netnames[cell.get("net", "")] = {"bits": cell["connections"][cell["output"]]}
        cells = {name: {key: cell[key] for key in ("type", "parameters", "connections")}
                 for name, cell in self.cells.items()}
        routed = {"modules": {"aq_top": {"attributes": {"top": 1}, "cells": cells, "netnames": netnames}}}
        (work / "routed.json").write_text(json.dumps(routed))

        paths = []
        for (launch, capture), (delay, source, sink, pin) in self.report.items():
            paths.append({"from": launch, "to": capture, "path": [
                {"type": "clk-to-q", "delay": CLOCK_TO_Q, "from": {"cell": source}, "to": {"cell": source}},
                {"type": "routing", "delay": delay - CLOCK_TO_Q, "from": {"cell": source},
                 "to": {"cell": sink, "port": pin}},
                {"type": "setup", "delay": SETUP, "from": {"cell": sink}, "to": {"cell": sink}}]})
        if report:
            (work / "report.json").write_text(json.dumps({"critical_paths": paths}))


CLOCK_BITS = {"clk_core": 2, "clk_hram": 3, "clk_hram_90": 4, "sen0_pclk": 5, "clk_ctrl": 6}


class CrossingCheck(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)
        (self.work / "aq_top.lpf").write_text(LPF + 'FREQUENCY NET "u_clocks.clk_ctrl" 50.00 MHz;\n')
        netnames = {"clk_core": {"bits": [2]}, "u_clocks.clk_core": {"bits": [2]},
                    "clk_hram": {"bits": [3]}, "clk_hram_90": {"bits": [4]},
                    "sen0_pclk": {"bits": [5]}, "u_clocks.clk_ctrl": {"bits": [6]}}
        netlist = {"modules": {"aq_top": {"netnames": netnames, "attributes": {"top": 1}}}}
        (self.work / "netlist.json").write_text(json.dumps(netlist))
        self.design = RoutedPaths()
        self.design.path(("u_capture.gray", "posedge", "sen0_pclk"),
                         ("u_capture.u_sync.meta", "posedge", "clk_core"), 3.0)
        self.design.path(("u_phy.ck_enable", "posedge", "clk_hram"),
                         ("u_phy.ck_q", "posedge", "clk_hram_90"), 1.5)
        self.design.path(("u_engine.state", "posedge", "clk_core"),
                         ("u_engine.next", "posedge", "clk_core"), 9.0)
        self.table = ["sen0_pclk\tclk_core\tinput ring\t11.1",
                      "posedge clk_hram\tclk_hram_90\tCK enable\t2.5"]

    def run_check(self, report=True):
        self.design.write(self.work, report)
        (self.work / "crossings.tsv").write_text("\n".join(self.table) + "\n")
        return subprocess.run([sys.executable, str(FLOW / "check_cdc.py"), str(self.work),
                               "--crossings", str(self.work / "crossings.tsv"),
                               "--lpf", str(self.work / "aq_top.lpf"),
                               "--netlist", str(self.work / "netlist.json")],
                              capture_output=True, text=True)

    def test_good_input_passes(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1.500", (self.work / "cdc.txt").read_text())

    def test_delay_over_bound_fails(self):
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable\t1.0"
        self.assertIn("over", self.run_check().stderr)

    def test_listed_crossing_without_path_fails(self):
        self.table.append("negedge clk_hram\tclk_hram_90\tCK enable\t7.5")
        self.assertIn("no routed path", self.run_check().stderr)

    def test_unlisted_crossing_fails(self):
        self.table.pop(0)
        self.assertIn("is not in", self.run_check().stderr)

    def test_unknown_clock_fails(self):
        CLOCK_NETS["mystery"], CLOCK_BITS["mystery"] = "$glbnet$mystery", 7
        self.addCleanup(CLOCK_NETS.pop, "mystery")
        self.addCleanup(CLOCK_BITS.pop, "mystery")
        self.design.path(("u_odd.q", "posedge", "mystery"), ("u_odd.meta", "posedge", "clk_core"), 1.0)
        self.assertIn("matches no FREQUENCY", self.run_check().stderr)

    def test_synchronous_pair_checks_hold(self):
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable (synchronous)\t9.9"
        self.design.path(("u_phy.ck_enable", "posedge", "clk_hram"),
                         ("u_phy.ck_fast", "posedge", "clk_hram_90"), 0.6, least=0.15)
        self.assertIn("hold of 1 endpoints is short", self.run_check().stderr)
        self.design.wires.pop()
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("least arrival against hold", (self.work / "cdc.txt").read_text())

    def test_disagreement_with_nextpnr_fails(self):
        key = ("posedge $glbnet$sen0_pclk", "posedge $glbnet$clk_core")
        self.design.path(("u_capture.gray", "posedge", "sen0_pclk"),
                         ("u_capture.u_sync.meta", "posedge", "clk_core"), 3.0)
        self.design.write(self.work)
        paths = json.loads((self.work / "report.json").read_text())["critical_paths"]
        for entry in paths:
            if (entry["from"], entry["to"]) == key:
                entry["path"][1]["delay"] += 0.3
        (self.work / "crossings.tsv").write_text("\n".join(self.table) + "\n")
        (self.work / "report.json").write_text(json.dumps({"critical_paths": paths}))
        result = subprocess.run([sys.executable, str(FLOW / "check_cdc.py"), str(self.work),
                                 "--crossings", str(self.work / "crossings.tsv"),
                                 "--lpf", str(self.work / "aq_top.lpf"),
                                 "--netlist", str(self.work / "netlist.json")],
                                capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("SDF walk 3.000 ns, nextpnr 3.300 ns at u_capture.u_sync.meta/M", result.stderr)

    def test_nextpnr_endpoint_other_than_worst_arrival_passes(self):
        # nextpnr ranks by arrival plus setup, so it may name an endpoint whose arrival is not
        # the pair's worst; the check compares at that endpoint.
        self.design.path(("u_capture.epoch", "posedge", "sen0_pclk"),
                         ("u_capture.u_sync.meta2", "posedge", "clk_core"), 3.4)
        self.design.report[("posedge $glbnet$sen0_pclk", "posedge $glbnet$clk_core")] = (
            3.0, "u_capture.gray", "u_capture.u_sync.meta", "M")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("(pair worst 3.400)", (self.work / "cdc.txt").read_text())

    def test_malformed_table_fails(self):
        self.table.append("clk_core clk_hram 10")
        self.assertIn("4 tab-separated", self.run_check().stderr)

    def test_missing_section_fails(self):
        self.run_check()
        (self.work / "report.json").write_text(json.dumps({"fmax": {}}))
        self.assertIn("critical_paths", self.run_check(report=False).stderr)

    def test_endpoint_in_no_row_fails(self):
        self.table[0] += "\tcell=u_capture\\.u_sync\\.meta"
        self.design.path(("u_capture.epoch", "posedge", "sen0_pclk"),
                         ("u_capture.epoch_meta", "posedge", "clk_core"), 2.0)
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("1 endpoints, worst 2.000 ns from u_capture.epoch to u_capture.epoch_meta/M",
                      result.stderr)

    def test_endpoint_over_bound_behind_reset_path_fails(self):
        self.table += ["clk_ctrl\tclk_core\tquasi-static registers\t11.1",
                       "clk_ctrl\tclk_core\treset assertion\tn/a\tpin=LSR"]
        self.design.path(("u_regs.soft_reset", "posedge", "clk_ctrl"),
                         ("u_reset.rst_n", "posedge", "clk_core"), 12.6, pin="LSR")
        self.design.path(("u_regs.config", "posedge", "clk_ctrl"),
                         ("u_core.config", "posedge", "clk_core"), 11.5)
        result = self.run_check()
        self.assertIn("1 endpoints from clk_ctrl to clk_core over 11.100 ns, worst 11.500 ns",
                      result.stderr)
        self.assertIn("12.600     n/a", (self.work / "cdc.txt").read_text())

    def test_delay_row_takes_only_its_nets(self):
        self.table[1] = ("posedge clk_hram\tposedge clk_hram_90\tDELAYF outputs\tn/a"
                         "\tnet=u_phy\\.pin_delayed\\[\\d+\\]")
        self.design.path(("u_phy.g_pin[0].u_buffer$IOL", "posedge", "clk_hram"),
                         ("u_phy.g_pin[0].capture_rise_90", "posedge", "clk_hram_90"), 1.2,
                         net="u_phy.pin_delayed[0]", kind="SIOLOGIC")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("crossing posedge clk_hram to posedge clk_hram_90 is not in", result.stderr)
        self.assertIn("worst 1.500 ns from u_phy.ck_enable to u_phy.ck_q/M", result.stderr)

        self.table[1] = "posedge clk_hram\tposedge clk_hram_90\tDELAYF outputs\tn/a"
        self.assertEqual(self.run_check().returncode, 0)

    def test_missing_or_bad_sdf_fails(self):
        self.run_check()
        (self.work / "routed.sdf").unlink()
        check = [sys.executable, str(FLOW / "check_cdc.py"), str(self.work),
                 "--crossings", str(self.work / "crossings.tsv"),
                 "--lpf", str(self.work / "aq_top.lpf"), "--netlist", str(self.work / "netlist.json")]
        result = subprocess.run(check, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("routed.sdf is missing", result.stderr)
        (self.work / "routed.sdf").write_text("(DELAYFILE\n  (CELL (INSTANCE x) garbled\n")
        result = subprocess.run(check, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no INTERCONNECT", result.stderr)
        self.design.write(self.work)
        sdf = (self.work / "routed.sdf").read_text()
        (self.work / "routed.sdf").write_text(sdf.replace("(IOPATH CLK Q (100", "(IOPATH CLK Q (-100", 1))
        result = subprocess.run(check, capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("line not read: (IOPATH CLK Q (-100", result.stderr)

    def test_malformed_restriction_fails(self):
        self.table[0] += "\tnets=u_capture"
        self.assertIn("is not one of net=regex", self.run_check().stderr)
        self.table[0] = "sen0_pclk\tclk_core\tinput ring\t11.1\tcell=u_capture[("
        self.assertIn("restriction 'cell=u_capture[('", self.run_check().stderr)

    def test_bound_terms_give_bound_and_hold_gap(self):
        self.table[1] = ("posedge clk_hram\tclk_hram_90\tCK enable (synchronous)"
                         "\tavailable=2.0 phase=0.2 duty=0 setup=0.3")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("1.500   1.500  ok", (self.work / "cdc.txt").read_text())
        self.table[1] = self.table[1].replace("duty=0 ", "duty=0.5 ")
        self.assertIn("over 1.000 ns", self.run_check().stderr)

        # The errors narrow the gap to the previous capture edge, which a plain bound of the
        # same value would leave wide.
        self.design.path(("u_phy.ck_enable", "posedge", "clk_hram"),
                         ("u_phy.ck_fast", "posedge", "clk_hram_90"), 0.6, least=0.15)
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable (synchronous)\t9.5"
        self.assertEqual(self.run_check().returncode, 0)
        self.table[1] = ("posedge clk_hram\tclk_hram_90\tCK enable (synchronous)"
                         "\tavailable=9.7 phase=0.2 duty=0 setup=0.0")
        self.assertIn("hold of 1 endpoints is short", self.run_check().stderr)

    def test_malformed_bound_terms_fail(self):
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable\tavailable=2.0 phase=0.2"
        self.assertIn("bound needs all of", self.run_check().stderr)
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable\tavailable=2.0 skew=0.2"
        self.assertIn("is not one of available=ns", self.run_check().stderr)
        self.table[1] = "posedge clk_hram\tclk_hram_90\tCK enable\tabout 2"
        self.assertIn("neither a number, n/a nor terms", self.run_check().stderr)

    def test_disagreement_with_nextpnr_fails(self):
        self.design.report[("posedge $glbnet$clk_hram", "posedge $glbnet$clk_hram_90")] = \
            (1.7, "u_phy.ck_enable", "u_phy.ck_q", "M")
        result = self.run_check()
        self.assertIn("SDF walk 1.500 ns, nextpnr 1.700 ns", result.stderr)


class CaptureSpreadCheck(unittest.TestCase):
    @staticmethod
    def wires(widths):
        routed = {}
        for pin, width in enumerate(widths):
            source = (f"u_hram.u_phy.g_pin[{pin}].u_delay$IOL", "INDD")
            for index, stage in enumerate(("capture_0", "capture_90", "capture_180", "capture_270")):
                low = 1.0 + width * index / 3
                routed[source, (f"u_hram.u_phy.g_pin[{pin}].{stage}", "M")] = (low, low)
        return routed

    def test_spread_within_bound_passes(self):
        lines, failed = io_timing.check_capture(self.wires([0.5] * 9))
        self.assertEqual(failed, [])
        self.assertIn("pin 8: 4 flip-flops, 1.000 to 1.500 ns, spread 0.500 ns", lines)

    def test_spread_over_bound_fails(self):
        _, failed = io_timing.check_capture(self.wires([0.5] * 4 + [0.8] + [0.5] * 4))
        self.assertEqual(failed, ["pin 4 spread 0.800 ns over 0.7 ns"])

    def test_missing_capture_path_fails(self):
        wires = self.wires([0.5] * 9)
        del wires[("u_hram.u_phy.g_pin[2].u_delay$IOL", "INDD"), ("u_hram.u_phy.g_pin[2].capture_90", "M")]
        _, failed = io_timing.check_capture(wires)
        self.assertEqual(failed, ["pin 2 has 3 routed capture paths, not 4"])


class ReportCheck(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)
        (self.work / "aq_top.lpf").write_text(LPF)

    def test_ignored_clock_constraint_is_a_problem(self):
        _, targets = clocks.read_lpf(self.work / "aq_top.lpf")
        log = "\n".join(f"Info: constraining clock net '{t}' to 1.00 MHz" for t, _ in targets)
        self.assertEqual(report.check_clock_log(log, targets), [])
        log = log.replace("constraining clock net 'sen0_pclk'", "net 'sen0_pclk' does not exist")
        log += "\nWarning: net 'sen0_pclk' does not exist in design, ignoring clock constraint"
        self.assertEqual(len(report.check_clock_log(log, targets)), 2)

    def test_missing_report_section_fails(self):
        (self.work / "report.json").write_text(json.dumps({"utilization": {}}))
        with self.assertRaisesRegex(clocks.FlowError, "fmax"):
            report.pnr(self.work, self.work / "aq_top.lpf", self.work / "none.json",
                       "classify", 1, None)

    def test_missing_stat_fails(self):
        with self.assertRaisesRegex(clocks.FlowError, "stat.json"):
            report.synth(self.work, self.work / "aq_top.lpf")

    def test_port_without_pin_is_a_problem(self):
        (self.work / "stat.json").write_text(json.dumps(
            {"modules": {"\\aq_top": {"num_cells_by_type": {"LUT4": 4}}}}))
        ports = {"sen0_pclk": {"bits": [2]}, "wake_n": {"bits": [3]}}
        (self.work / "aq_top.json").write_text(json.dumps({"modules": {"aq_top": {"ports": ports}}}))
        problems = report.synth(self.work, self.work / "aq_top.lpf")
        self.assertEqual(problems, ["port wake_n has no LOCATE in " + str(self.work / "aq_top.lpf")])

    def test_port_on_wrong_ball_is_a_problem(self):
        log = "\n".join(f"Info: constraining clock net '{t}' to 1.00 MHz"
                        for t, _ in clocks.read_lpf(self.work / "aq_top.lpf")[1])
        good = log + "\nInfo: pin 'sen0_pclk$tr_io' constrained to Bel 'X0/Y44/PIOA'."
        (self.work / "nextpnr.log").write_text(good)
        self.assertEqual(report.pack(self.work, self.work / "aq_top.lpf"), [])
        (self.work / "nextpnr.log").write_text(good.replace("X0/Y44/PIOA", "X0/Y44/PIOC"))
        self.assertIn("not on ball K4", report.pack(self.work, self.work / "aq_top.lpf")[0])

    def test_seed_rule(self):
        runs = []
        for seed, text in (("1", "met"), ("2", "FAILED"), ("3", "FAILED"), ("4", "FAILED")):
            run = self.work / f"seed{seed}"
            run.mkdir()
            (run / "summary.txt").write_text(text)
            (run / "cdc.txt").write_text("ok")
            runs.append(run)
        self.assertEqual(report.seeds(runs), ["the seed rule is not met"])
        (runs[3] / "summary.txt").write_text("met")
        self.assertEqual(report.seeds(runs), [])


class PinPlanCheck(unittest.TestCase):
    def test_plan_is_clean(self):
        pins = pinplan.load_pins()
        plan = pinplan.make_plan(pins)
        self.assertEqual(pinplan.check_plan(plan, pins), [])

    def test_pin_used_twice_fails(self):
        pins = pinplan.load_pins()
        plan = pinplan.make_plan(pins)
        plan["wake_n"] = plan["qspi_cs_n"]
        self.assertTrue(any("used by" in error for error in pinplan.check_plan(plan, pins)))

    def test_pclk_off_pclkt_fails(self):
        pins = pinplan.load_pins()
        plan = pinplan.make_plan(pins)
        plan["sen2_pclk"], plan["sen2_href"] = plan["sen2_href"], plan["sen2_pclk"]
        self.assertTrue(any("PCLKT" in error for error in pinplan.check_plan(plan, pins)))

    def test_mixed_bank_standard_fails(self):
        pins = pinplan.load_pins()
        text = pinplan.render_lpf(pinplan.make_plan(pins))
        self.assertEqual(pinplan.check_lpf(text, pins), [])
        edited = text.replace('"hr_cs_n" IO_TYPE=LVCMOS18', '"hr_cs_n" IO_TYPE=LVCMOS33')
        self.assertIn("bank 0", pinplan.check_lpf(edited, pins)[0])
        edited = text.replace('SITE "A14"', 'SITE "A24"')
        self.assertIn("used by", pinplan.check_lpf(edited, pins)[0])

    def test_edited_lpf_fails(self):
        work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, work)
        edited = (ROOT / "constraints" / "aq_top.lpf").read_text().replace('"K4"', '"K5"')
        (work / "aq_top.lpf").write_text(edited)
        result = subprocess.run([sys.executable, str(ROOT / "tools" / "pinplan.py"), "--check",
                                 "--output", str(work / "aq_top.lpf")], capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


class StampCheck(unittest.TestCase):
    def test_stamp_follows_content(self):
        work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, work)
        source, stamp = work / "input.sv", work / "stamp"
        source.write_text("module a; endmodule\n")
        command = [sys.executable, str(FLOW / "stamp.py"), str(stamp), "--command", "yosys", str(source)]
        subprocess.run(command, check=True)
        first = stamp.stat().st_mtime_ns
        source.write_text("module a; endmodule\n")
        subprocess.run(command, check=True)
        self.assertEqual(stamp.stat().st_mtime_ns, first)
        source.write_text("module b; endmodule\n")
        subprocess.run(command, check=True)
        self.assertIn("input.sv", stamp.read_text())
        self.assertNotEqual(stamp.stat().st_mtime_ns, first)
        source.unlink()
        self.assertNotEqual(subprocess.run(command, capture_output=True).returncode, 0)


# SMALL NETLISTS
class Design:
    """A flattened yosys netlist of a few cells, built net by net."""

    def __init__(self):
        self.cells, self.ports, self.nets = {}, {}, {}

    def net(self, name):
        return self.nets.setdefault(name, len(self.nets) + 2)

    def port(self, name, direction="input"):
        self.ports[name] = {"direction": direction, "bits": [self.net(name)]}

    def cell(self, name, kind, inputs, outputs, parameters=None):
        connections = {pin: [net if net in ("0", "1") else self.net(net)]
                       for pin, net in {**inputs, **outputs}.items()}
        directions = {pin: "input" for pin in inputs} | {pin: "output" for pin in outputs}
        self.cells[name] = {"type": kind, "parameters": parameters or {},
                            "port_directions": directions, "connections": connections}

    def ff(self, name, clock, data, q, **pins):
        parameters = {"CLKMUX": "CLK", "CEMUX": "CE" if "CE" in pins else "1 "}
        if pins.pop("asynchronous", False):
            parameters["SRMODE"] = "ASYNC"
        inputs = {"CLK": clock, "DI": data, **pins}
        self.cell(name, "TRELLIS_FF", inputs, {"Q": q}, parameters)

    def lut(self, name, inputs, output):
        self.cell(name, "LUT4", dict(zip("ABCD", inputs + ["0"] * (4 - len(inputs)))),
                  {"Z": output})
        for pin in "ABCD"[len(inputs):]:
            self.cells[name]["connections"][pin] = ["0"]

    def write(self, path):
        netnames = {name: {"bits": [bit]} for name, bit in self.nets.items()}
        module = {"attributes": {"top": "00000000000000000000000000000001"},
                  "ports": self.ports, "cells": self.cells, "netnames": netnames}
        path.write_text(json.dumps({"modules": {"aq_top": module}}))


class BoundaryCheck(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)
        self.design = Design()
        self.design.port("clk_core")
        self.design.ff("u_loader.held_TRELLIS_FF_Q", "clk_core", "u_loader.next", "band_load_we")
        self.design.ff("u_loader.next_TRELLIS_FF_Q", "clk_core", "band_load_we", "u_loader.next")

    def run_check(self, *options):
        self.design.write(self.work / "netlist.json")
        return subprocess.run([sys.executable, str(FLOW / "check_boundary.py"), *options],
                              capture_output=True, text=True)

    def test_registered_crossing_passes(self):
        self.design.ff("u_engine0.we_TRELLIS_FF_Q", "clk_core", "band_load_we", "u_engine0.we")
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("0 unregistered boundary crossings", result.stdout)

    def test_crossing_into_logic_fails(self):
        self.design.lut("u_engine0.we_LUT4_Z", ["band_load_we", "u_engine0.busy"], "u_engine0.gated")
        self.design.ff("u_engine0.we_TRELLIS_FF_Q", "clk_core", "u_engine0.gated", "u_engine0.we")
        self.design.ff("u_engine0.busy_TRELLIS_FF_Q", "clk_core", "u_engine0.we", "u_engine0.busy")
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("band_load_we engine1 -> engine0: enters logic", result.stdout)
        self.assertIn("1 unregistered boundary crossings", result.stdout)

    def test_logic_into_memory_fails(self):
        design = self.design
        design.lut("u_host.address_LUT4_Z", ["u_loader.next"], "u_host.address")
        ebr = {f"ADB{index}": "0" for index in range(14)}
        ebr["ADB5"] = "u_host.address"
        design.cell("u_host.u_log.records.0.0", "DP16KD", {"CLKB": "clk_core", **ebr},
                    {"DOB0": "u_host.read"})
        design.cells["u_host.u_log.records.0.0"]["connections"].update(
            {pin: ["0"] for pin in ebr if pin != "ADB5"})
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertIn("top_right -> host_memory: leaves LUT4", result.stdout)

    def test_listed_reset_passes(self):
        self.design.ff("u_clocks.u_core_reset.rst_n_TRELLIS_FF_Q", "clk_core", "1", "core_rst_n")
        self.design.lut("u_engine0.rst_LUT4_Z", ["core_rst_n"], "u_engine0.rst")
        self.design.ff("u_engine0.we_TRELLIS_FF_Q", "clk_core", "band_load_we", "u_engine0.we",
                       LSR="u_engine0.rst", asynchronous=True)
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("exception u_clocks.u_*_reset.rst_n* covers 1", result.stdout)
        self.design.lut("u_engine0.idle_LUT4_Z", ["core_rst_n", "u_engine0.we"], "u_engine0.idle")
        self.design.ff("u_engine0.idle_TRELLIS_FF_Q", "clk_core", "u_engine0.idle", "u_engine0.done")
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertIn("core_rst_n top_right -> engine0: enters logic", result.stdout)

    def test_reset_gate_in_front_of_boundary_passes(self):
        self.design.ff("u_clocks.u_core_reset.rst_n_TRELLIS_FF_Q", "clk_core", "1", "core_rst_n")
        self.design.lut("u_clocks.rst_LUT4_Z", ["core_rst_n"], "u_clocks.rst")
        self.design.ff("u_engine0.we_TRELLIS_FF_Q", "clk_core", "band_load_we", "u_engine0.we",
                       LSR="u_clocks.rst", asynchronous=True)
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.design.cells["u_engine0.we_TRELLIS_FF_Q"]["parameters"].pop("SRMODE")
        self.design.ff("u_engine0.late_TRELLIS_FF_Q", "clk_core", "u_clocks.rst", "u_engine0.late")
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertIn("core_rst_n top_right -> engine0: enters logic", result.stdout)

    def test_unknown_cell_fails(self):
        self.design.cell("u_engine0.alu", "ALU54B", {"A0": "band_load_we"}, {"R0": "u_engine0.r"})
        result = self.run_check("--netlist", str(self.work / "netlist.json"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("does not know", result.stderr)

    def test_placed_crossing_into_logic_fails(self):
        design = self.design
        design.lut("u_engine0.we_LUT4_Z", ["band_load_we"], "u_engine0.gated")
        design.ff("u_engine0.we_TRELLIS_FF_Q", "clk_core", "u_engine0.gated", "u_engine0.we")
        design.cells["u_engine0.we_LUT4_Z"]["type"] = "TRELLIS_COMB"
        places = {"u_loader.held_TRELLIS_FF_Q": "X50/Y40/SLICEA.FF0",
                  "u_loader.next_TRELLIS_FF_Q": "X50/Y40/SLICEA.FF1",
                  "u_engine0.we_LUT4_Z": "X50/Y20/SLICEA.K0",
                  "u_engine0.we_TRELLIS_FF_Q": "X50/Y20/SLICEA.FF0"}
        for name, bel in places.items():
            design.cells[name]["attributes"] = {"NEXTPNR_BEL": bel}
        regions = {"engine0": {"slices": [[14, 11, 112, 33]]},
                   "engine1": {"slices": [[14, 35, 112, 57]]}}
        (self.work / "regions.json").write_text(json.dumps({"regions": regions}))
        result = self.run_check("--routed", str(self.work / "netlist.json"),
                                "--regions", str(self.work / "regions.json"))
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("engine1 -> engine0: enters logic", result.stdout)
        del design.cells["u_engine0.we_LUT4_Z"]["attributes"]
        result = self.run_check("--routed", str(self.work / "netlist.json"),
                                "--regions", str(self.work / "regions.json"))
        self.assertIn("has no placement", result.stderr)

    def test_missing_netlist_fails(self):
        result = subprocess.run([sys.executable, str(FLOW / "check_boundary.py"),
                                 "--netlist", str(self.work / "none.json")],
                                capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("is missing", result.stderr)


SYNC_LPF = """FREQUENCY PORT "clk_a" 50.00 MHz;
FREQUENCY PORT "clk_b" 90.00 MHz;
"""


class SyncCheck(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)
        (self.work / "aq_top.lpf").write_text(SYNC_LPF)
        self.table = ["clk_a\tclk_b\ttoggle handshake\t11.1"]
        design = self.design = Design()
        design.port("clk_a")
        design.port("clk_b")
        design.ff("u_a.toggle_TRELLIS_FF_Q", "clk_a", "u_a.next", "u_a.toggle")
        design.lut("u_a.next_LUT4_Z", ["u_a.toggle"], "u_a.next")
        design.ff("u_b.u_sync.meta_TRELLIS_FF_Q", "clk_b", "u_a.toggle", "u_b.meta")
        design.ff("u_b.u_sync.out_TRELLIS_FF_Q", "clk_b", "u_b.meta", "u_b.seen")

    def run_check(self):
        self.design.write(self.work / "netlist.json")
        (self.work / "crossings.tsv").write_text("\n".join(self.table) + "\n")
        return subprocess.run([sys.executable, str(FLOW / "check_sync.py"),
                               "--netlist", str(self.work / "netlist.json"),
                               "--crossings", str(self.work / "crossings.tsv"),
                               "--lpf", str(self.work / "aq_top.lpf")],
                              capture_output=True, text=True)

    def test_synchronizer_passes(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("0 clock crossing findings", result.stdout)

    def test_enabled_data_register_passes(self):
        self.design.lut("u_b.take_LUT4_Z", ["u_b.seen", "u_b.last"], "u_b.take")
        self.design.ff("u_b.last_TRELLIS_FF_Q", "clk_b", "u_b.seen", "u_b.last")
        self.design.ff("u_a.data_TRELLIS_FF_Q", "clk_a", "u_a.data", "u_a.data")
        self.design.ff("u_b.data_TRELLIS_FF_Q", "clk_b", "u_a.data", "u_b.data", CE="u_b.take")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_unsynchronized_crossing_fails(self):
        self.design.lut("u_b.mix_LUT4_Z", ["u_a.toggle", "u_b.state"], "u_b.mix")
        self.design.ff("u_b.state_TRELLIS_FF_Q", "clk_b", "u_b.mix", "u_b.state")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("clk_a -> clk_b: unsynchronized: u_b.state", result.stdout)

    def test_enable_of_another_clock_fails(self):
        self.table.append("clk_b\tclk_a\tacknowledge\t11.1")
        design = self.design
        design.ff("u_b.ack_TRELLIS_FF_Q", "clk_b", "u_b.seen", "u_b.ack")
        design.ff("u_a.u_sync.meta_TRELLIS_FF_Q", "clk_a", "u_b.ack", "u_a.meta")
        design.ff("u_a.u_sync.out_TRELLIS_FF_Q", "clk_a", "u_a.meta", "u_a.acked")
        design.lut("u_a.mix_LUT4_Z", ["u_a.toggle", "u_a.acked"], "u_a.mix")
        design.ff("u_b.taken_TRELLIS_FF_Q", "clk_b", "u_a.mix", "u_b.taken")
        self.assertIn("clk_a -> clk_b: unsynchronized: u_b.taken", self.run_check().stdout)

    def test_logic_before_synchronizer_fails(self):
        self.design.cells["u_b.u_sync.meta_TRELLIS_FF_Q"]["connections"]["DI"] = \
            [self.design.net("u_a.next")]
        self.assertIn("logic in front of a synchronizer", self.run_check().stdout)

    def test_unlisted_crossing_fails(self):
        self.table = ["clk_b\tclk_a\tother way\t11.1"]
        result = self.run_check()
        self.assertEqual(result.returncode, 1)
        self.assertIn("crossing not in the list", result.stdout)

    def test_dual_clock_memory_needs_gray_pointers(self):
        design = self.design
        design.cell("u_b.ring.0.0", "DP16KD", {"CLKA": "clk_a", "CLKB": "clk_b", "WEA": "1"},
                    {"DOB0": "u_b.word"}, {"DATA_WIDTH_A": "18", "DATA_WIDTH_B": "18"})
        design.ff("u_b.word_TRELLIS_FF_Q", "clk_b", "u_b.word", "u_b.held")
        self.table.append("clk_b\tclk_a\tread pointer\t11.1")
        result = self.run_check()
        self.assertIn("no Gray-coded pointer synchronized for the dual-clock memory", result.stdout)
        for source, target, clock_source, clock_target in (("a", "b", "clk_a", "clk_b"),
                                                           ("b", "a", "clk_b", "clk_a")):
            for bit in range(2):
                gray = f"u_b.{source}_gray[{bit}]"
                design.ff(f"u_b.{source}_gray_TRELLIS_FF_Q_{bit}", clock_source, gray, gray)
                design.ff(f"u_b.u_{target}_sync.meta_{bit}", clock_target, gray,
                          f"u_b.{target}_meta{bit}")
                design.ff(f"u_b.u_{target}_sync.out_{bit}", clock_target,
                          f"u_b.{target}_meta{bit}", f"u_b.{target}_sync{bit}")
        result = self.run_check()
        self.assertNotIn("Gray-coded", result.stdout, result.stderr)

    def test_multiplier_output_register_is_a_register(self):
        # A product held in the block's output register is a register of CLK0: its inputs
        # are endpoints of that clock and its outputs start it.
        design = self.design
        design.cell("u_b.u_mult.u_dsp", "MULT18X18D",
                    {"A0": "u_b.seen", "B0": "u_b.seen", "CLK0": "clk_b", "CE0": "1", "RST0": "0"},
                    {"P0": "u_b.product"}, {"REG_OUTPUT_CLK": "CLK0"})
        design.ff("u_b.sum_TRELLIS_FF_Q", "clk_b", "u_b.product", "u_b.sum")
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        design.cells["u_b.u_mult.u_dsp"]["connections"]["A1"] = [design.net("u_a.toggle")]
        design.cells["u_b.u_mult.u_dsp"]["port_directions"]["A1"] = "input"
        self.assertIn("clk_a -> clk_b: unsynchronized: u_b.u_mult.A1", self.run_check().stdout)

    def test_multiplier_input_register_fails(self):
        self.design.cell("u_b.u_mult.u_dsp", "MULT18X18D",
                         {"A0": "u_b.seen", "CLK0": "clk_b"}, {"P0": "u_b.product"},
                         {"REG_INPUTA_CLK": "CLK0", "REG_OUTPUT_CLK": "CLK0"})
        self.design.ff("u_b.sum_TRELLIS_FF_Q", "clk_b", "u_b.product", "u_b.sum")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("registered multiplier u_b.u_mult.u_dsp is not handled", result.stdout + result.stderr)

    def test_clock_through_logic_fails(self):
        self.design.lut("u_b.gate_LUT4_Z", ["clk_b", "u_b.seen"], "u_b.gated")
        self.design.ff("u_b.slow_TRELLIS_FF_Q", "u_b.gated", "u_b.seen", "u_b.slow")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not by a PLL, a pin or a clock buffer", result.stderr)

    def test_first_flop_into_logic_fails(self):
        design = self.design
        design.lut("u_b.edge_LUT4_Z", ["u_b.meta", "u_b.seen"], "u_b.edge")
        design.ff("u_b.rise_TRELLIS_FF_Q", "clk_b", "u_b.edge", "u_b.rise")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("clk_a -> clk_b: first flop of a synchronizer feeds u_b.rise: u_b.meta",
                      result.stdout)

        design.ff("u_b.last_TRELLIS_FF_Q", "clk_b", "u_b.seen", "u_b.last")
        design.cells["u_b.edge_LUT4_Z"]["connections"]["A"] = [design.net("u_b.last")]
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_first_flop_into_two_flops_fails(self):
        self.design.ff("u_b.u_sync.copy_TRELLIS_FF_Q", "clk_b", "u_b.meta", "u_b.copy")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("first flop of a synchronizer feeds u_b.seen: u_b.meta", result.stdout)

    def cleared_stream(self):
        """stream_up on clk_b, cleared at once by a clk_a reset through its own reset
        synchronizer, and a unit that only the clk_b reset clears, which takes it through
        up_meta, up_sync and up_prev."""
        design = self.design
        for clock, unit in (("clk_a", "u_a"), ("clk_b", "u_b")):
            design.port(f"{unit}_reset_n")
            design.lut(f"{unit}.reset_LUT4_Z", [f"{unit}_reset_n"], f"{unit}.reset")
            design.ff(f"{unit}.u_reset.meta_TRELLIS_FF_Q", clock, "1", f"{unit}.reset_meta",
                      LSR=f"{unit}.reset", asynchronous=True)
            design.ff(f"{unit}.u_reset.rst_n_TRELLIS_FF_Q", clock, f"{unit}.reset_meta",
                      f"{unit}.rst_n", LSR=f"{unit}.reset", asynchronous=True)
        design.lut("u_b.clear_LUT4_Z", ["u_b.rst_n", "u_a.rst_n"], "u_b.clear")
        design.ff("u_b.u_clear.meta_TRELLIS_FF_Q", "clk_b", "1", "u_b.clear_meta",
                  LSR="u_b.clear", asynchronous=True)
        design.ff("u_b.u_clear.rst_n_TRELLIS_FF_Q", "clk_b", "u_b.clear_meta", "u_b.clear_n",
                  LSR="u_b.clear", asynchronous=True)
        design.lut("u_b.up_reset_LUT4_Z", ["u_b.clear_n"], "u_b.up_reset")
        design.ff("u_b.stream_up_TRELLIS_FF_Q", "clk_b", "u_b.seen", "u_b.stream_up",
                  LSR="u_b.up_reset", asynchronous=True)
        design.lut("u_c.reset_LUT4_Z", ["u_b.rst_n"], "u_c.reset")
        for name, data in (("up_meta", "u_b.stream_up"), ("up_sync", "u_c.up_meta"),
                           ("up_prev", "u_c.up_sync")):
            design.ff(f"u_c.{name}_TRELLIS_FF_Q", "clk_b", data, f"u_c.{name}", LSR="u_c.reset",
                      asynchronous=True)

    def test_flop_cleared_from_another_domain_is_a_crossing(self):
        design = self.design
        self.cleared_stream()
        design.lut("u_c.fall_LUT4_Z", ["u_c.up_sync", "u_c.up_meta"], "u_c.fall")
        design.ff("u_c.clear_now_TRELLIS_FF_Q", "clk_b", "u_c.fall", "u_c.clear_now",
                  LSR="u_c.reset", asynchronous=True)
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("clk_a reset -> clk_b: first flop of a synchronizer feeds u_c.clear_now: "
                      "u_c.up_meta", result.stdout)
        self.assertIn("1 clock crossing findings", result.stdout)

        design.cells["u_c.fall_LUT4_Z"]["connections"]["A"] = [design.net("u_c.up_prev")]
        design.cells["u_c.fall_LUT4_Z"]["connections"]["B"] = [design.net("u_c.up_sync")]
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_cleared_flop_read_through_logic_fails(self):
        design = self.design
        self.cleared_stream()
        design.lut("u_b.armed_LUT4_Z", ["u_b.stream_up", "u_b.armed"], "u_b.arm")
        design.ff("u_b.armed_TRELLIS_FF_Q", "clk_b", "u_b.arm", "u_b.armed", LSR="u_b.up_reset",
                  asynchronous=True)
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

        # An enable from the synchronizer does not help, because the clear is not held off by it.
        design.lut("u_c.late_LUT4_Z", ["u_b.stream_up", "u_c.up_sync"], "u_c.late_next")
        design.ff("u_c.late_TRELLIS_FF_Q", "clk_b", "u_c.late_next", "u_c.late", CE="u_c.up_sync")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("clk_a reset -> clk_b: unsynchronized: u_b.stream_up into u_c.late",
                      result.stdout)

    def test_gray_pointer_needs_its_own_register(self):
        design = self.design
        design.cell("u_b.ring.0.0", "DP16KD", {"CLKA": "clk_a", "CLKB": "clk_b", "WEA": "1"},
                    {"DOB0": "u_b.word"}, {"DATA_WIDTH_A": "18", "DATA_WIDTH_B": "18"})
        design.ff("u_b.word_TRELLIS_FF_Q", "clk_b", "u_b.word", "u_b.held")
        self.table.append("clk_b\tclk_a\tread pointer\t11.1")
        for bit in range(2):
            design.ff(f"u_b.b_gray_TRELLIS_FF_Q_{bit}", "clk_b", f"u_b.b_gray[{bit}]",
                      f"u_b.b_gray[{bit}]")
            design.ff(f"u_b.u_a_sync.meta_{bit}", "clk_a", f"u_b.b_gray[{bit}]", f"u_b.a_meta{bit}")
            design.ff(f"u_b.u_a_sync.out_{bit}", "clk_a", f"u_b.a_meta{bit}", f"u_b.a_sync{bit}")
            # Gray code formed in front of the synchronizer from a binary count
            design.ff(f"u_b.a_count_TRELLIS_FF_Q_{bit}", "clk_a", f"u_b.a_count[{bit}]",
                      f"u_b.a_count[{bit}]")
            design.lut(f"u_b.a_gray_LUT4_Z_{bit}", ["u_b.a_count[0]", "u_b.a_count[1]"],
                       f"u_b.a_gray[{bit}]")
            design.ff(f"u_b.u_b_sync.meta_{bit}", "clk_b", f"u_b.a_gray[{bit}]", f"u_b.b_meta{bit}")
            design.ff(f"u_b.u_b_sync.out_{bit}", "clk_b", f"u_b.b_meta{bit}", f"u_b.b_sync{bit}")
        result = self.run_check()
        self.assertEqual(result.returncode, 1, result.stderr)
        self.assertIn("clk_a -> clk_b: no Gray-coded pointer synchronized for the dual-clock "
                      "memory: u_b\n", result.stdout)
        self.assertIn("clk_a -> clk_b: logic in front of a synchronizer: u_b.b_meta0", result.stdout)
        self.assertNotIn("clk_b -> clk_a: no Gray-coded", result.stdout)


if __name__ == "__main__":
    unittest.main()
