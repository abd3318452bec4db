import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

FLOW = Path(__file__).resolve().parent
CASES = FLOW.parent / "tests" / "cases" / "check_dsp"
sys.path.insert(0, str(FLOW))

import check_dsp  # noqa: E402


class DspCheck(unittest.TestCase):
    """Three blocks of one DSP row: registered in slots 0 and 5, unregistered in slot 1."""

    @classmethod
    def setUpClass(cls):
        cls.packed = Path(tempfile.mkdtemp())
        database = ["--db", str(check_dsp.DATABASE)]
        subprocess.run(["ecppack", *database, "--input", str(CASES / "aq_top.config"), "--bit",
                        str(cls.packed / "aq_top.bit")], check=True, capture_output=True)
        subprocess.run(["ecpunpack", *database, str(cls.packed / "aq_top.bit"),
                        str(cls.packed / "unpacked.config")], check=True, capture_output=True)

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.packed)

    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)

    def prepare(self, config="aq_top.config", routed="routed.json"):
        run = self.work / "pnr"
        run.mkdir(exist_ok=True)
        shutil.copy(CASES / config, run / "aq_top.config")
        shutil.copy(CASES / routed, run / "routed.json")
        return run

    def check(self, run, *options, netlist="netlist.json", clock="clk_core"):
        return subprocess.run([sys.executable, str(FLOW / "check_dsp.py"), str(run),
                               "--netlist", str(CASES / netlist), "--clock", clock,
                               "--output", str(self.work / "dsp.txt"), *options],
                              capture_output=True, text=True)

    def run_check(self, config="aq_top.config", routed="routed.json", *options, netlist="netlist.json"):
        return self.check(self.prepare(config, routed), *options, netlist=netlist)

    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr)

    # PASSING
    def test_matching_configuration_passes(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("3 MULT18X18D blocks checked", result.stdout)
        self.assertIn("2 with the output register, 1 without, 0 problems", result.stdout)
        self.assertRegex(result.stdout, r"\n1 +0 +NONE +NONE +NONE +NONE +CLK0 CE0\* RST0 +DISABLED +SYNC +clk_core")
        self.assertRegex(result.stdout, r"\n1 +5 +NONE +NONE +NONE +NONE +CLK0 CE0\* RST0\* ")
        self.assertIn("X101/Y34/MULT18_5", (self.work / "dsp.txt").read_text())

    def test_bitstream_passes(self):
        result = self.run_check("aq_top.config", "routed.json", "--bitstream", str(self.packed / "aq_top.bit"))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("register settings read back from", result.stdout)

    # FAILING
    def test_output_register_off_fails(self):
        self.assertFails(self.run_check("output_none.config"),
                         "u_lane0.u_dsp: aq_top.config:7 sets MULT18_0.REG_OUTPUT_CLK NONE, "
                         "the netlist asks for CLK0")

    def test_missing_tile_fails(self):
        result = self.run_check("missing_tile.config")
        self.assertFails(result, "u_lane1.u_dsp: aq_top.config has no tile group of MULT18_5")
        self.assertIn("is the placement of no MULT18X18D", result.stderr)

    def test_missing_cell_fails(self):
        self.assertFails(self.run_check("missing_cell.config"),
                         "u_lane1.u_dsp: aq_top.config has no tile group of MULT18_5")

    def test_empty_netlist_fails(self):
        result = self.run_check("aq_top.config", "empty_routed.json", netlist="empty_netlist.json")
        self.assertFails(result, "no MULT18X18D block was checked")
        self.assertIn("0 MULT18X18D blocks checked", result.stdout)

    def test_cleared_register_bits_fail(self):
        tile = None
        lines = []
        for line in (self.packed / "unpacked.config").read_text().splitlines():
            tile = line.split()[1] if line.startswith(".tile ") else tile
            if not (tile == "MIB_R34C98:MIB2_DSP2" and line == "enum: MULT18_0.REG_OUTPUT_CLK CLK0"):
                lines.append(line)
        edited = self.work / "unpacked.config"
        edited.write_text("\n".join(lines) + "\n")
        self.assertFails(self.run_check("aq_top.config", "routed.json", "--unpacked", str(edited)),
                         "u_lane0.u_dsp: the bitstream gives MULT18_0.REG_OUTPUT_CLK CLK3, the netlist asks for CLK0")

    def test_unreadable_group_line_fails(self):
        run = self.prepare()
        text = (run / "aq_top.config").read_text()
        (run / "aq_top.config").write_text(text.replace(
            "enum: MULT18_0.MODE MULT18X18D\n", "enum: MULT18_0.MODE MULT18X18D\nword: MULT18_0.SPARE 1\n"))
        self.assertFails(self.check(run), "cannot read 'word: MULT18_0.SPARE 1' in a DSP tile group")

    def test_other_clock_fails(self):
        self.assertFails(self.check(self.prepare(), clock="clk_ctrl"),
                         "REG_OUTPUT_CLK selects CLK0, which is on $glbnet$clk_core, not clk_ctrl")

    def test_site_off_the_dsp_row_fails(self):
        run = self.prepare()
        routed = json.loads((run / "routed.json").read_text())
        routed["modules"]["top"]["cells"]["u_lane0.u_dsp"]["attributes"]["NEXTPNR_BEL"] = "X50/Y34/MULT18_0"
        (run / "routed.json").write_text(json.dumps(routed))
        self.assertFails(self.check(run), "u_lane0.u_dsp: BEL X50/Y34/MULT18_0: the Trellis grid has no MIB_DSP0 tile")

    def test_missing_database_fails(self):
        self.assertFails(self.run_check("aq_top.config", "routed.json", "--database", str(self.work / "none")),
                         "tilegrid.json is missing")


if __name__ == "__main__":
    unittest.main()
