import sys
import tempfile
import unittest
from pathlib import Path

FLOW = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW))

import report  # noqa: E402

SUMMARY = """Place and route of aq_top, {image} image, seed {seed}, nextpnr exit code 0

SETUP
Clock     Target MHz  Fmax MHz  Slack ns  Result
--------  ----------  --------  --------  ------
clk_core       90.00    {fmax}     {slack}  met
clk_hram      100.00    121.40     1.763  met

HOLD
nextpnr prints no hold check.
Margin is the least min arrival.
Clock     Margin ns  Endpoint
--------  ---------  --------
clk_core      {hold}  cell.DI
clk_hram      0.300  cell.M

GLOBAL CLOCKS
"""


class SlackTable(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.output = self.folder / "slack.txt"

    def run_dir(self, name, image, seed, fmax="102.06", slack="1.313", hold="0.107", text=None):
        directory = self.folder / image / name
        directory.mkdir(parents=True)
        (directory / "summary.txt").write_text(
            text or SUMMARY.format(image=image, seed=seed, fmax=fmax, slack=slack, hold=hold))
        return directory

    def test_good_runs_give_one_table(self):
        runs = [self.run_dir("pnr", "classify", 1), self.run_dir("seed2", "classify", 2),
                self.run_dir("pnr", "locate", 1, slack="1.791")]
        self.assertEqual(report.slack(runs, self.output), [])
        text = self.output.read_text()
        self.assertIn("classify 2 seeds", text)
        self.assertIn("1.791", text)
        self.assertIn("RESULT\nmet", text)

    def test_negative_slack_fails(self):
        runs = [self.run_dir("pnr", "classify", 1, fmax="88.00", slack="-0.253")]
        self.assertTrue(report.slack(runs, self.output))
        self.assertIn("FAILED", self.output.read_text())

    def test_negative_hold_fails(self):
        runs = [self.run_dir("pnr", "locate", 1, hold="-0.010")]
        self.assertTrue(report.slack(runs, self.output))

    def test_missing_summary_fails(self):
        with self.assertRaises(report.FlowError):
            report.slack([self.folder / "classify" / "pnr"], self.output)

    def test_unparsed_row_fails(self):
        text = SUMMARY.format(image="classify", seed=1, fmax="102.06", slack="1.313 extra", hold="0.1")
        with self.assertRaises(report.FlowError):
            report.slack([self.run_dir("pnr", "classify", 1, text=text)], self.output)

    def test_missing_hold_section_fails(self):
        text = SUMMARY.format(image="classify", seed=1, fmax="1", slack="1", hold="1").replace("HOLD", "HELD")
        with self.assertRaises(report.FlowError):
            report.slack([self.run_dir("pnr", "classify", 1, text=text)], self.output)


if __name__ == "__main__":
    unittest.main()
