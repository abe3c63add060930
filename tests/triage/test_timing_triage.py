# ==========================================================================
# test_timing_triage.py : timing triage on small hand-written reports
# ==========================================================================

import csv
import importlib.util
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "timing_triage.py"
CASES = Path(__file__).resolve().parent / "cases"

specification = importlib.util.spec_from_file_location("timing_triage", SCRIPT)
triage = importlib.util.module_from_spec(specification)
specification.loader.exec_module(triage)


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def classes(*arguments):
    result = run(*arguments, "--csv", "-")
    if result.returncode != 0:
        raise AssertionError(f"triage failed: {result.stderr}")
    return [tuple(row) for row in csv.reader(result.stdout.splitlines())][1:]


def copy_case(source, target):
    shutil.copytree(CASES / source, target)
    return target


# ==========================================================================
# Classes of good reports
# ==========================================================================

class GoodReports(unittest.TestCase):
    def test_engine_signoff(self):
        rows = classes(CASES / "signoff" / "mf_engine.small")
        self.assertEqual(rows, [
            ("signoff", "func", "SS", "setup", "g_walker[2].u_walker", "u_hist5", "engine", "inside", "sram", "1",
             "-12.5"),
            ("signoff", "func", "SS", "setup", "u_packer", "port", "engine", "across", "-", "1", "129.3"),
            ("signoff", "func", "SS", "setup", "port", "u_stager", "engine", "across", "-", "1", "253.3"),
            ("signoff", "func", "SS", "hold", "u_crossbar", "u_link4", "engine", "inside", "sram", "1", "8.7"),
            ("signoff", "func", "SS", "hold", "port", "u_stager", "engine", "across", "-", "1", "26.0"),
        ])

    def test_top_signoff(self):
        rows = classes(CASES / "signoff" / "altmuhl_mf.small")
        self.assertEqual(rows, [
            ("signoff", "shift", "FF", "setup", "port", "u_engine3", "u_engine3", "across", "model", "1", "5880.0"),
            ("signoff", "shift", "FF", "setup", "u_engine3", "port", "u_engine3", "across", "model", "1", "6226.0"),
            ("signoff", "shift", "FF", "setup", "u_distributor", "u_merger", "top", "inside", "-", "1", "9789.0"),
            ("signoff", "shift", "FF", "hold", "port", "(top)", "top", "inside", "-", "1", "8.0"),
            ("signoff", "shift", "FF", "hold", "u_distributor", "u_engine0", "u_engine0", "across", "model", "1",
             "23.0"),
        ])

    def test_flat(self):
        rows = classes(CASES / "checks")
        self.assertEqual(rows, [
            ("flat", "func", "SS", "setup", "u_hist3", "g_walker[1].u_walker", "u_engine2", "inside", "sram", "1",
             "41.2"),
            ("flat", "func", "SS", "setup", "u_distributor", "u_stager", "u_engine1", "across", "-", "1", "88.4"),
            ("flat", "func", "FF", "hold", "u_packer", "u_merger", "u_engine1", "across", "-", "1", "12.0"),
        ])
        result = run(CASES / "checks")
        self.assertIn("endpoint rows 4 not classified", result.stdout)
        self.assertIn("names no mode, taken as func", result.stdout)

    def test_flat_mode_line(self):
        with tempfile.TemporaryDirectory() as folder:
            report = Path(folder) / "slow.rpt"
            report.write_text("flat: mode shift\n" + (CASES / "checks" / "flat" / "slow.rpt").read_text())
            rows = classes(report)
        self.assertEqual({row[1] for row in rows}, {"shift"})

    def test_flat_session_folder(self):
        with tempfile.TemporaryDirectory() as folder:
            session = Path(folder) / "flat" / "shift_fast"
            session.mkdir(parents=True)
            paths = (CASES / "checks" / "flat" / "fast.rpt").read_text().split("Startpoint:", 1)[1]
            (session / "u_engine1_out_of_hold.rpt").write_text(
                "flat: corner fast mode shift, boundary u_engine1 out_of hold\nStartpoint:" + paths)
            (Path(folder) / "flat" / "shift_fast.rpt").write_text(
                "flat: corner fast worst setup 230.0 ps, worst hold 12.0 ps, mode shift\nStartpoint:" + paths)
            result = run(Path(folder) / "flat")
            rows = classes(Path(folder) / "flat")
        self.assertIn("paths 1 after 1 repeats", result.stdout)
        self.assertEqual(rows, [
            ("flat", "shift", "FF", "hold", "u_packer", "u_merger", "u_engine1", "across", "-", "1", "12.0"),
        ])

    def test_repeated_report(self):
        report = CASES / "checks" / "flat" / "slow.rpt"
        result = run(report, report)
        self.assertEqual(result.returncode, 0)
        self.assertIn("paths 2 after 2 repeats", result.stdout)

    def test_engine_stage(self):
        rows = classes(CASES / "mf_engine" / "route" / "report.log")
        self.assertEqual(rows, [
            ("route", "func", "SS", "setup", "g_walker[1].u_walker", "g_walker[1].u_walker", "engine", "inside", "-",
             "1", "246.0"),
            ("route", "func", "SS", "hold", "g_walker[0].u_walker", "u_head0", "engine", "inside", "-", "1", "10.9"),
        ])

    def test_top_stage(self):
        rows = classes(CASES / "altmuhl_mf")
        self.assertEqual(rows, [
            ("route", "flow", "SS", "setup", "u_engine1", "u_distributor", "u_engine1", "across", "model", "1",
             "68.5"),
        ])

    def test_worst_count(self):
        rows = classes(CASES / "signoff" / "mf_engine.small", "--worst", "1")
        self.assertEqual([(row[3], row[10]) for row in rows], [("setup", "-12.5"), ("hold", "8.7")])

    def test_depth(self):
        rows = classes(CASES / "mf_engine" / "route" / "worst_paths.rpt", "--depth", "2")
        self.assertEqual(rows[0][4:6], ("g_walker[1].u_walker", "g_walker[1].u_walker.u_compare"))

    def test_level_option(self):
        with tempfile.TemporaryDirectory() as folder:
            run_folder = copy_case("signoff/mf_engine.small", Path(folder) / "block.small")
            self.assertNotEqual(run(run_folder).returncode, 0)
            rows = classes(run_folder, "--level", "engine")
        self.assertEqual(len(rows), 5)

    def test_csv_file(self):
        with tempfile.TemporaryDirectory() as folder:
            table = Path(folder) / "classes.csv"
            result = run(CASES / "checks", "--csv", table)
            self.assertEqual(result.returncode, 0)
            self.assertEqual(len(table.read_text().splitlines()), 4)

    def test_unit_names(self):
        self.assertEqual(triage.unit_of("u_engine2/u_stager.beat_valid$_SDFF_PP0_", False, "top", 1), "u_stager")
        self.assertEqual(triage.unit_of("u_engine2", False, "top", 1), "u_engine2")
        self.assertEqual(triage.unit_of("core_reset[1]$_DFF_P_", False, "top", 1), "(top)")
        self.assertEqual(triage.unit_of("config_value[3]$_DFF_P_", False, "engine", 1), "(engine)")
        self.assertEqual(triage.unit_of("u_link4.u_macro", False, "engine", 2), "u_link4")
        self.assertEqual(triage.unit_of("in_data[3]", True, "engine", 1), "port")


# ==========================================================================
# Reports that must fail
# ==========================================================================

class BadReports(unittest.TestCase):
    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0)
        self.assertEqual(result.stdout, "")
        self.assertIn(message, result.stderr)

    def test_truncated(self):
        report = CASES / "bad" / "truncated" / "mf_engine.cut" / "timing" / "func" / "SS" / "setup.rpt"
        self.assertFails(run(report), "cut short")

    def test_foreign_file(self):
        self.assertFails(run(CASES / "bad" / "foreign" / "notes.txt"), "not a timing report")

    def test_foreign_content(self):
        report = CASES / "bad" / "foreign" / "mf_engine.slew" / "timing" / "func" / "SS" / "setup.rpt"
        self.assertFails(run(report), "not part of a timing report")

    def test_missing_file(self):
        self.assertFails(run(CASES / "no_such.rpt"), "no such file")

    def test_floorplan_stage(self):
        self.assertFails(run(CASES / "altmuhl_mf" / "floorplan" / "report_slow.log"), "holds no timing paths")

    def test_folder_without_reports(self):
        with tempfile.TemporaryDirectory() as folder:
            shutil.copy(CASES / "bad" / "foreign" / "notes.txt", folder)
            self.assertFails(run(folder), "holds no timing reports")

    def mutated(self, folder, case, old, new):
        target = copy_case(case, Path(folder) / Path(case).name)
        reports = [path for path in target.rglob("*") if path.is_file() and old in path.read_text()]
        self.assertTrue(reports)
        reports[0].write_text(reports[0].read_text().replace(old, new, 1))
        return target

    def test_unparsed_row(self):
        with tempfile.TemporaryDirectory() as folder:
            target = self.mutated(folder, "signoff/mf_engine.small", "library setup time", "library setup margin")
            self.assertFails(run(target), "unknown entry")

    def test_path_without_startpoint(self):
        with tempfile.TemporaryDirectory() as folder:
            target = self.mutated(folder, "altmuhl_mf", "Startpoint: u_engine1", "Stratpoint: u_engine1")
            self.assertFails(run(target), "outside a path")

    def test_check_of_wrong_report(self):
        with tempfile.TemporaryDirectory() as folder:
            target = self.mutated(folder, "signoff/mf_engine.small", "Path Type: max", "Path Type: min")
            self.assertFails(run(target), "a hold path in a setup report")

    def test_time_unit(self):
        with tempfile.TemporaryDirectory() as folder:
            target = copy_case("signoff/mf_engine.small", Path(folder) / "mf_engine.small")
            setup = target / "timing" / "func" / "SS" / "setup.rpt"
            setup.write_text((CASES / "mf_engine" / "route" / "worst_paths.rpt").read_text())
            self.assertFails(run(target), "time unit")

    def test_missing_hold_report(self):
        with tempfile.TemporaryDirectory() as folder:
            target = copy_case("signoff/mf_engine.small", Path(folder) / "mf_engine.small")
            (target / "timing" / "func" / "SS" / "hold.rpt").unlink()
            self.assertFails(run(target), "no hold.rpt")

    def test_flat_without_paths(self):
        with tempfile.TemporaryDirectory() as folder:
            report = Path(folder) / "fast.rpt"
            report.write_text("flat: corner fast worst setup 230.0 ps, worst hold 12.0 ps\n")
            self.assertFails(run(report), "holds no timing paths")

    def test_flat_corner_against_name(self):
        with tempfile.TemporaryDirectory() as folder:
            report = Path(folder) / "fast.rpt"
            report.write_text((CASES / "checks" / "flat" / "slow.rpt").read_text())
            rows = classes(report)
            self.assertEqual({row[2] for row in rows}, {"SS"})
            report.write_text("flat: corner fast worst setup 230.0 ps\n" + report.read_text())
            self.assertFails(run(report), "single corner")

    def test_engine_stage_without_path_reports(self):
        with tempfile.TemporaryDirectory() as folder:
            target = copy_case("mf_engine", Path(folder) / "mf_engine")
            (target / "route" / "worst_hold.rpt").unlink()
            self.assertFails(run(target), "worst_hold.rpt is missing")


if __name__ == "__main__":
    unittest.main()
