# ============================================================================
# test_checks.py  The project's own checks fail on bad inputs
# ============================================================================

import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


class FloorplanCheck(unittest.TestCase):

    def test_bad_floorplan_fails(self):
        result = subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "check_floorplan.py"),
             "--odb", os.path.join(CASES, "floorplan_bad.def")],
            capture_output=True, text=True, cwd=ROOT, timeout=600)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FLOORPLAN CHECK FAIL", result.stdout)
        failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}
        for rule in ("macro_orientation", "keep_out", "pad_sides", "track_pitches",
                     "utilization", "frame_banks"):
            self.assertIn(rule, failed, result.stdout)

    def test_unreadable_layout_fails(self):
        result = subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "check_floorplan.py"),
             "--odb", os.path.join(CASES, "no_such_layout.odb")],
            capture_output=True, text=True, cwd=ROOT, timeout=600)
        self.assertEqual(result.returncode, 1)
        self.assertIn("check could not run", result.stdout)


class BankPathCheck(unittest.TestCase):

    def test_bad_read_paths_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "bank_paths.rpt")
            environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"),
                               BANK_NETLIST=os.path.join(CASES, "bank_path_bad.v"),
                               BANK_TOP="bank_path_case",
                               BANK_SDC=os.path.join(CASES, "bank_path_bad.sdc"),
                               BANK_REPORT=report)
            result = subprocess.run(
                ["openroad", "-exit", "-no_init", "-no_splash",
                 os.path.join(ROOT, "scripts", "check_bank_paths.tcl")],
                capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)
            self.assertEqual(result.returncode, 1, result.stdout[-2000:])
            with open(report) as handle:
                text = handle.read()
        bank = "u_core.u_frame_store.u_channel_0.u_bank_s0.u_macro"
        self.assertIn(f"{bank}/A_DOUT[0] passes u_gate", text)
        self.assertIn(f"{bank}/A_DOUT[2] passes u_inverter (sg13g2_inv_1)", text)
        self.assertIn(f"{bank}/A_DOUT[3] passes u_pair_0 (sg13g2_inv_1)", text)
        self.assertIn(f"{bank}/A_DOUT[4] reaches 0 registers", text)
        self.assertRegex(text, rf"{bank}/A_DOUT\[1\] slack -?[0-9.]+ ns")
        self.assertNotIn(f"{bank}/A_DOUT[1] passes", text)
        self.assertIn("cells passed: sg13g2_buf_2 1", text)
        self.assertIn("BANK PATH CHECK FAIL", text)


class XResetCheck(unittest.TestCase):

    def run_check(self, netlist, folder):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "check_xreset.py"), netlist,
             "--work", folder],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_unreset_output_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "xreset_bad.v"), folder)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("XRESET CHECK FAIL: bist_fail", result.stdout)
        self.assertRegex(result.stdout, r"FAIL  bist_fail +unknown in [1-9]\d* of")
        self.assertRegex(result.stdout, r"bist_fail = x at [0-9.]+ ns after release")
        for name in ("irq", "rpt_valid", "bist_done", "spi_miso"):
            self.assertRegex(result.stdout, rf"PASS  {name} ")
        self.assertIn("4 of 5 control outputs known during reset", result.stdout)

    def test_missing_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "no_such_netlist.v"), folder)
        self.assertEqual(result.returncode, 1)
        self.assertIn("check could not run", result.stdout)



class PadCheck(unittest.TestCase):

    def run_check(self, layout, document):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "pad_table.py"), "--def", layout,
             "--doc", document],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_bad_ring_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            document = os.path.join(folder, "integration.rst")
            text = ".. pad-table begin\n\n.. pad-table end\n"
            with open(document, "w") as handle:
                handle.write(text)
            result = self.run_check(os.path.join(CASES, "pad_ring_bad.def"), document)
            with open(document) as handle:
                self.assertEqual(handle.read(), text)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("PAD CHECK FAIL", result.stdout)
        failed = {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}
        self.assertEqual(failed, {"pad_count", "signals", "signal_sides", "ring_sides"}, result.stdout)
        self.assertIn("71 pad cells", result.stdout)
        self.assertIn("missing ['spi_miso']", result.stdout)
        self.assertIn("irq on east, wanted north", result.stdout)
        self.assertIn("rpt_ready on north, wanted east", result.stdout)

    def test_missing_layout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "no_such_layout.def"),
                                    os.path.join(folder, "integration.rst"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("check could not run", result.stdout)


class ViewsCheck(unittest.TestCase):

    def run_check(self, folder, work):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "check_views.py"), "--views", folder,
             "--top", "views_case", "--work", work],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_bad_views_fail(self):
        with tempfile.TemporaryDirectory() as work:
            result = self.run_check(os.path.join(CASES, "views_bad"), work)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("VIEWS CHECK FAIL: views_case_fast.lib views_case_fast.spef", result.stdout)
        self.assertRegex(result.stdout, r"FAIL  views_case_fast.lib .* line \d+, syntax error")
        self.assertRegex(result.stdout, r"FAIL  views_case_fast.spef .* u_in/X has no parasitics")
        for name in ("views_case.lef", "views_case_slow.lib", "views_case_typ.lib", "views_case.v",
                     "views_case_pg.v", "views_case_slow.spef", "views_case_func.sdc",
                     "views_case_shift.sdc", "views_case_bist.sdc"):
            self.assertRegex(result.stdout, rf"PASS  {name} +[0-9,]+  ")

    def test_missing_view_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            views = os.path.join(folder, "views")
            shutil.copytree(os.path.join(CASES, "views_bad"), views)
            os.remove(os.path.join(views, "views_case_typ.lib"))
            result = self.run_check(views, os.path.join(folder, "work"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"FAIL  views_case_typ.lib +-  missing")


if __name__ == "__main__":
    unittest.main()
