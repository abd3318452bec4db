import collections
import json
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

FLOW = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW))

import unit_table  # noqa: E402

BLACKBOX = {"blackbox": "00000000000000000000000000000001"}
CORE_TYPES = {"u_engine": "aq_engine", "u_head": "aq_head", "u_xfer": "aq_result_xfer"}

# Instances of aq_top and their cells, as (name, type) below each instance path
INSTANCES = ([f"g_sensor[{i}].u_{unit}" for i in range(6) for unit in ("capture", "clkmon", "i2c")]
             + [f"u_engine{i}" for i in range(3)] + [f"u_head{i}" for i in range(3)]
             + ["u_xfer", "u_hram", "u_host", "u_loader", "u_clocks"])


def unit_type(instance):
    return next((kind for prefix, kind in CORE_TYPES.items() if instance.startswith(prefix)),
                "aq_" + instance.split(".")[-1].removeprefix("u_"))


def cell(kind):
    return {"type": kind, "connections": {}}


class Design:
    """A shell part, a core part and their join, written as the synthesis writes them."""

    def __init__(self):
        self.instances = list(INSTANCES)
        self.own = {instance: {"state_q": "TRELLIS_FF", "next_d": "LUT4"} for instance in INSTANCES}
        self.own["g_sensor[0].u_capture"]["ring.0.0"] = "DP16KD"
        self.own["u_hram"]["unused_q"] = "TRELLIS_FF"
        self.lanes = {"product": "MULT18X18D", "sum_c": "CCU2C"}
        self.glue = {"pin_reg_TRELLIS_FF_Q": "TRELLIS_FF", "u_scl0": "TRELLIS_IO"}
        self.removed = {"u_hram.unused_q"}           # left out of the join
        self.unmapped = set()                        # left out of the parts
        self.extra = {}                              # only in the join

    def modules(self, part):
        modules = {kind: {"attributes": BLACKBOX, "cells": {}} for kind in
                   ("LUT4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "CCU2C", "TRELLIS_IO")}
        top = {name: cell(kind) for name, kind in self.glue.items()}
        for instance in self.instances:
            core = instance.startswith(tuple(CORE_TYPES))
            if core != (part == "core"):
                modules[unit_type(instance)] = {"attributes": BLACKBOX, "cells": {}}
                top[instance] = cell(unit_type(instance))
                continue
            module = f"{unit_type(instance)}$aq_top.{instance}"
            cells = {name: cell(kind) for name, kind in self.own[instance].items()
                     if f"{instance}.{name}" not in self.unmapped}
            if instance.startswith("u_engine"):
                lanes = f"aq_lanes$aq_top.{instance}.u_lanes"
                modules[lanes] = {"attributes": {}, "cells": {n: cell(k) for n, k in self.lanes.items()}}
                cells["u_lanes"] = cell(lanes)
            modules[module] = {"attributes": {}, "cells": cells}
            top[instance] = cell(module)
        modules["aq_top"] = {"attributes": {"top": "00000000000000000000000000000001"}, "cells": top}
        return {"modules": modules}

    def joined(self):
        cells = dict(self.glue)
        for instance in self.instances:
            cells.update({f"{instance}.{name}": kind for name, kind in self.own[instance].items()})
            if instance.startswith("u_engine"):
                cells.update({f"{instance}.u_lanes.{name}": kind for name, kind in self.lanes.items()})
        cells.update(self.extra)
        return {name: kind for name, kind in cells.items() if name not in self.removed}

    def write(self, folder, stat=None, report=None):
        for part in ("shell", "core"):
            (folder / f"{part}.json").write_text(json.dumps(self.modules(part)))
        joined = self.joined()
        (folder / "aq_top.json").write_text(json.dumps(
            {"modules": {"aq_top": {"cells": {name: cell(kind) for name, kind in joined.items()}}}}))
        counts = collections.Counter(joined.values()) if stat is None else stat
        (folder / "stat.json").write_text(json.dumps(
            {"modules": {"\\aq_top": {"num_cells_by_type": counts}}}))
        figures = dict(counts) if report is None else report
        rows = [("LUT4", figures.get("LUT4", 0)), ("CCU2C", figures.get("CCU2C", 0)),
                ("LUT4 + 2 x CCU2C", figures.get("LUT4 + 2 x CCU2C",
                                                 figures.get("LUT4", 0) + 2 * figures.get("CCU2C", 0)))]
        rows += [(kind, figures.get(kind, 0)) for kind in
                 ("TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL")]
        lines = ["Synthesis of aq_top", "", "Cell              Count   Plan"]
        lines += [f"{name:<16}  {count:>5}" for name, count in rows if name not in figures.get("drop", ())]
        (folder / "utilization.txt").write_text("\n".join(lines) + "\n")


class UnitTable(unittest.TestCase):
    def setUp(self):
        self.work = Path(tempfile.mkdtemp())
        self.addCleanup(shutil.rmtree, self.work)
        self.design = Design()

    def run_table(self, image="locate", **options):
        self.design.write(self.work, **options)
        return subprocess.run([sys.executable, str(FLOW / "unit_table.py"), str(self.work), "--image", image,
                               "--output", str(self.work / "units")], capture_output=True, text=True)

    def test_good_design_passes(self):
        result = self.run_table()
        self.assertEqual(result.returncode, 0, result.stderr)
        summary = json.loads((self.work / "units" / "units.json").read_text())
        self.assertEqual(summary["units"]["engine"]["cells"], {"CCU2C": 3, "LUT4": 3, "MULT18X18D": 3,
                                                               "TRELLIS_FF": 3})
        self.assertEqual(summary["units"]["engine"]["lut4_equivalent"], 9)
        self.assertEqual(summary["units"]["capture"]["cells"]["DP16KD"], 1)
        self.assertEqual(summary["units"]["glue"]["cells"], {"TRELLIS_FF": 1, "TRELLIS_IO": 1})
        self.assertEqual(summary["units"]["hram"]["removed_in_join"], {"TRELLIS_FF": 1})
        self.assertEqual(summary["total"]["lut4_equivalent"], 35)
        self.assertIn("Utilization report", (self.work / "units" / "units.txt").read_text())

    def test_cell_missing_from_the_parts_fails(self):
        self.design.unmapped.add("u_engine1.next_d")
        result = self.run_table()
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 cells of the joined netlist are not in the shell or core part", result.stderr)
        self.assertIn("u_engine1.next_d", result.stderr)
        self.assertFalse((self.work / "units" / "units.txt").exists())

    def test_cell_of_another_type_in_the_parts_fails(self):
        self.design.extra["u_loader.next_d"] = "CCU2C"
        result = self.run_table()
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_loader.next_d", result.stderr)

    def test_wrong_report_total_fails(self):
        counts = collections.Counter(self.design.joined().values())
        report = dict(counts, **{"LUT4 + 2 x CCU2C": 34})
        result = self.run_table(report=report)
        self.assertEqual(result.returncode, 1)
        self.assertIn("LUT4 + 2 x CCU2C: the units sum to 35, the utilization report has 34", result.stderr)

    def test_wrong_stat_count_fails(self):
        counts = collections.Counter(self.design.joined().values())
        counts["MULT18X18D"] += 1
        result = self.run_table(stat=counts, report=dict(counts, MULT18X18D=3))
        self.assertEqual(result.returncode, 1)
        self.assertIn("MULT18X18D: the units sum to 3, stat.json of the joined netlist has 4", result.stderr)

    def test_missing_report_row_fails(self):
        counts = collections.Counter(self.design.joined().values())
        result = self.run_table(report=dict(counts, drop=("DP16KD",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no row DP16KD", result.stderr)

    def test_instance_of_no_unit_fails(self):
        self.design.instances.append("u_motion")
        self.design.own["u_motion"] = {"tile_q": "TRELLIS_FF"}
        result = self.run_table()
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 cells below instance u_motion belong to no unit", result.stderr)

    def test_missing_instance_fails(self):
        self.design.instances.remove("u_head2")
        result = self.run_table()
        self.assertEqual(result.returncode, 1)
        self.assertIn("Result head: 2 instances with cells, expected 3", result.stderr)

    def test_missing_part_fails(self):
        write = self.design.write

        def write_without_core(folder, **options):
            write(folder, **options)
            (folder / "core.json").unlink()

        self.design.write = write_without_core
        result = self.run_table("classify")
        self.assertEqual(result.returncode, 1)
        self.assertIn("core.json is missing", result.stderr)

    def test_estimate_covers_the_requirements_total(self):
        self.assertEqual(sum(count * luts for _, count, luts, *_ in unit_table.ESTIMATE), 48000)
        self.assertEqual(sum(count * rams for _, count, _, rams, *_ in unit_table.ESTIMATE), 152)
        self.assertEqual(sum(entry[1] * entry[4] for entry in unit_table.ESTIMATE), 108)


if __name__ == "__main__":
    unittest.main()
