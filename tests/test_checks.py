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


# A case with its spare flop renamed, so the name no longer has the spare prefix
def renamed_spare(case, folder):
    path = os.path.join(folder, case)
    with open(os.path.join(CASES, case)) as source, open(path, "w") as target:
        target.write(source.read().replace("spare_0_flop", "u_spare_0_flop"))
    return path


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

    def run_check(self, report, **inputs):
        environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"),
                           BANK_NETLIST=os.path.join(CASES, "bank_path_bad.v"),
                           BANK_TOP="bank_path_case",
                           BANK_SDC=os.path.join(CASES, "bank_path_bad.sdc"),
                           BANK_REPORT=report, **inputs)
        return subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash",
             os.path.join(ROOT, "scripts", "check_bank_paths.tcl")],
            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)

    def test_bad_read_paths_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "bank_paths.rpt")
            result = self.run_check(report)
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

    def test_missing_slow_spef_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "bank_paths.rpt")
            spef = os.path.join(folder, "pipestone_slow.spef")
            result = self.run_check(report, BANK_SPEF=spef)
            self.assertEqual(result.returncode, 1, result.stdout[-2000:])
            with open(report) as handle:
                text = handle.read()
        self.assertEqual(text, f"BANK PATH CHECK FAIL: BANK_SPEF {spef} is missing\n")


class ClockInsertionCheck(unittest.TestCase):

    def run_check(self, folder, limit, **inputs):
        environment = dict(os.environ, CLOCK_CHECK_MODES="func",
                           CLOCK_CHECK_SDC=os.path.join(CASES, "clock_insertion_bad.sdc"),
                           CLOCK_CHECK_REPORTS=folder, CLOCK_CHECK_LIMIT=limit, **inputs)
        return subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
             os.path.join(ROOT, "scripts", "check_clocks.tcl")],
            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)

    def netlist(self, top):
        return {"CLOCK_CHECK_NETLIST": os.path.join(CASES, "clock_insertion_bad.v"),
                "CLOCK_CHECK_TOP": top}

    def test_buffered_register_over_limit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "0.35", **self.netlist("clock_insertion_case"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout,
                         r"func +slow +core_clk +2 +0\.000 +[0-9.]+  u_late/CLK  over 0\.35\n")
        for corner in ("fast", "typ"):
            self.assertRegex(result.stdout, rf"func +{corner} +core_clk +2 +0\.000 .* u_late/CLK\n")
        self.assertNotIn("u_early/CLK", result.stdout)
        self.assertIn("check_clocks: limit 0.35 ns, FAIL", result.stdout)

    def test_raised_limit_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "10", **self.netlist("clock_insertion_case"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.count("u_late/CLK\n"), 3, result.stdout)
        self.assertNotIn("over", result.stdout)
        self.assertIn("check_clocks: limit 10 ns, PASS", result.stdout)

    def test_unclocked_register_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "10", **self.netlist("clock_unclocked_case"))
            with open(os.path.join(folder, "func.slow.rpt")) as handle:
                text = handle.read()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_clocks: FAIL, func {corner} session stopped", result.stdout)
        self.assertIn("check_clocks: limit 10 ns, FAIL", result.stdout)
        self.assertIn("unclocked u_unclocked/CLK", text)
        self.assertRegex(text, r"core_clk +0\.000 u_clocked/CLK")

    def test_spare_register_skipped(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "10", **self.netlist("clock_spare_case"))
            with open(os.path.join(folder, "func.slow.rpt")) as handle:
                text = handle.read()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_clocks: func {corner}, 1 spare register pins skipped", result.stdout)
        self.assertIn("spare spare_0_flop/CLK", text)
        self.assertNotIn("unclocked", text)
        self.assertIn("check_clocks: limit 10 ns, PASS", result.stdout)

    def test_unclocked_register_without_spare_prefix_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = renamed_spare("clock_insertion_bad.v", folder)
            result = self.run_check(folder, "10", CLOCK_CHECK_NETLIST=netlist,
                                    CLOCK_CHECK_TOP="clock_spare_case")
            with open(os.path.join(folder, "func.slow.rpt")) as handle:
                text = handle.read()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_clocks: FAIL, func {corner} session stopped", result.stdout)
        self.assertIn("unclocked u_spare_0_flop/CLK", text)
        self.assertNotIn("spare ", text)
        self.assertIn("check_clocks: limit 10 ns, FAIL", result.stdout)

    def test_no_clock_pin_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "10", **self.netlist("clock_empty_case"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_clocks: FAIL, func {corner} has no clocked register", result.stdout)
        self.assertIn("check_clocks: limit 10 ns, FAIL", result.stdout)

    # A folder of CORNER.spef for clock_insertion_case, one file linked per corner
    def corner_spef(self, folder, **files):
        spef = os.path.join(folder, "spef")
        os.mkdir(spef)
        for corner, case in files.items():
            os.symlink(os.path.join(CASES, case), os.path.join(spef, f"{corner}.spef"))
        return spef

    def test_slow_corner_spef_over_limit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = self.corner_spef(folder, slow="clock_insertion_slow.spef",
                                    fast="clock_insertion_nominal.spef",
                                    typ="clock_insertion_nominal.spef")
            result = self.run_check(folder, "1.0", CLOCK_CHECK_SPEF=spef,
                                    **self.netlist("clock_insertion_case"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_clocks: {corner} parasitics {spef}/{corner}.spef", result.stdout)
        self.assertRegex(result.stdout, r"func +slow +core_clk +2 +0\.000 +[0-9.]+  u_late/CLK  over 1\.0\n")
        for corner in ("fast", "typ"):
            self.assertRegex(result.stdout, rf"func +{corner} +core_clk +2 +0\.000 +[0-9.]+  u_late/CLK\n")
        self.assertIn("check_clocks: limit 1.0 ns, FAIL", result.stdout)

    def test_nominal_spef_at_every_corner_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = self.corner_spef(folder, slow="clock_insertion_nominal.spef",
                                    fast="clock_insertion_nominal.spef",
                                    typ="clock_insertion_nominal.spef")
            result = self.run_check(folder, "1.0", CLOCK_CHECK_SPEF=spef,
                                    **self.netlist("clock_insertion_case"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(result.stdout.count("u_late/CLK\n"), 3, result.stdout)
        self.assertNotIn("over", result.stdout)
        self.assertIn("check_clocks: limit 1.0 ns, PASS", result.stdout)

    def test_missing_slow_spef_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = self.corner_spef(folder, fast="clock_insertion_nominal.spef",
                                    typ="clock_insertion_nominal.spef")
            os.symlink(os.path.join(folder, "no_such.spef"), os.path.join(spef, "slow.spef"))
            result = self.run_check(folder, "10", CLOCK_CHECK_SPEF=spef,
                                    **self.netlist("clock_insertion_case"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(f"check_clocks: FAIL, {spef}/slow.spef is missing", result.stdout)
        self.assertNotIn("u_late/CLK", result.stdout)
        self.assertNotIn("PASS", result.stdout)

    def test_missing_input_fails(self):
        netlist = self.netlist("clock_insertion_case")
        cases = [({"CLOCK_CHECK_ODB": os.path.join(CASES, "no_such_layout.odb")},
                  "no_such_layout.odb is missing"),
                 (dict(netlist, CLOCK_CHECK_NETLIST=os.path.join(CASES, "no_such_netlist.v")),
                  "no_such_netlist.v is missing"),
                 (dict(netlist, CLOCK_CHECK_TOP=""), "no CLOCK_CHECK_TOP for")]
        for inputs, message in cases:
            with tempfile.TemporaryDirectory() as folder:
                result = self.run_check(folder, "10", **inputs)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("check_clocks: FAIL, ", result.stdout)
            self.assertIn(message, result.stdout)
            self.assertNotIn("PASS", result.stdout)


class CsClearCheck(unittest.TestCase):

    def run_check(self, folder, top, **inputs):
        environment = dict(os.environ, CS_CLEAR_NETLIST=os.path.join(CASES, "cs_clear_bad.v"),
                           CS_CLEAR_TOP=top, CS_CLEAR_SDC=os.path.join(CASES, "cs_clear_bad.sdc"),
                           CS_CLEAR_REPORT=os.path.join(folder, "cs_clear.rpt"))
        environment.update(inputs)
        return subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
             os.path.join(ROOT, "scripts", "check_cs_clear.tcl")],
            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)

    def test_late_capture_clock_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "cs_clear_case")
            with open(os.path.join(folder, "cs_clear.rpt")) as handle:
                text = handle.read()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertRegex(result.stdout, rf"check_cs_clear: {corner} +2 paths, worst +-[0-9.]+ ns "
                                            r"at u_toggle/D through u_count/RESET_B  negative\n")
        self.assertRegex(text, r"-[0-9.]+  u_wdata/D +u_shift/RESET_B  negative")
        self.assertIn("cleared registers: 2\n    u_count\n    u_shift\n", text)
        self.assertIn("slack (VIOLATED)", text)
        self.assertIn("check_cs_clear: FAIL", result.stdout)

    def test_shared_clock_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "cs_clear_control_case")
            with open(os.path.join(folder, "cs_clear.rpt")) as handle:
                text = handle.read()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertRegex(result.stdout, rf"check_cs_clear: {corner} +2 paths, worst +[0-9.]+ ns "
                                            r"at u_toggle/D through u_count/RESET_B\n")
        self.assertNotIn("negative", result.stdout + text)
        self.assertIn("check_cs_clear: PASS", result.stdout)

    # A folder of CORNER.spef for cs_clear_control_case, one file linked per corner
    def corner_spef(self, folder, fast):
        spef = os.path.join(folder, "spef")
        os.mkdir(spef)
        for corner, case in (("slow", "cs_clear_nominal.spef"), ("fast", fast),
                             ("typ", "cs_clear_nominal.spef")):
            os.symlink(os.path.join(CASES, case), os.path.join(spef, f"{corner}.spef"))
        return spef

    def test_fast_corner_spef_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = self.corner_spef(folder, "cs_clear_fast.spef")
            result = self.run_check(folder, "cs_clear_control_case", CS_CLEAR_SPEF=spef)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"check_cs_clear: fast +2 paths, worst +-[0-9.]+ ns "
                                        r"at u_toggle/D through u_count/RESET_B  negative\n")
        for corner in ("slow", "typ"):
            self.assertRegex(result.stdout, rf"check_cs_clear: {corner} +2 paths, worst +[0-9.]+ ns "
                                            r"at u_toggle/D through u_count/RESET_B\n")
        self.assertIn(f"check_cs_clear: parasitics {spef}, ", result.stdout)
        self.assertIn("check_cs_clear: FAIL", result.stdout)

    def test_nominal_spef_at_every_corner_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = self.corner_spef(folder, "cs_clear_nominal.spef")
            result = self.run_check(folder, "cs_clear_control_case", CS_CLEAR_SPEF=spef)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertNotIn("negative", result.stdout)
        self.assertIn("check_cs_clear: PASS", result.stdout)

    def test_no_held_register_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(folder, "cs_clear_unreached_case")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for corner in ("slow", "fast", "typ"):
            self.assertIn(f"check_cs_clear: FAIL, {corner} has no path from spi_cs_n", result.stdout)
        self.assertIn("check_cs_clear: FAIL\n", result.stdout)

    def test_missing_input_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            spef = os.path.join(folder, "spef")
            os.mkdir(spef)
            for corner in ("slow", "typ"):
                open(os.path.join(spef, f"{corner}.spef"), "w").close()
            cases = [({"CS_CLEAR_NETLIST": os.path.join(CASES, "no_such_netlist.v")},
                      "no_such_netlist.v is missing"),
                     ({"CS_CLEAR_NETLIST": "", "CS_CLEAR_ODB": os.path.join(CASES, "no_such_layout.odb")},
                      "no_such_layout.odb is missing"),
                     ({"CS_CLEAR_TOP": ""}, "no CS_CLEAR_TOP for"),
                     ({"CS_CLEAR_SDC": os.path.join(CASES, "no_such.sdc")}, "no_such.sdc is missing"),
                     ({"CS_CLEAR_SPEF": spef}, f"{spef}/fast.spef is missing")]
            for inputs, message in cases:
                result = self.run_check(folder, "cs_clear_control_case", **inputs)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn("check_cs_clear: FAIL, ", result.stdout)
                self.assertIn(message, result.stdout)
                self.assertNotIn("PASS", result.stdout)


class ScanCheck(unittest.TestCase):

    def run_check(self, netlist):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "check_scan.py"), netlist],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_unchained_spare_flop_passes(self):
        result = self.run_check(os.path.join(CASES, "scan_spare.v"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("scan flops 8, spread 0.00%", result.stdout)
        self.assertIn("spare flops 1, passed over by name", result.stdout)
        self.assertNotIn("FAIL", result.stdout)
        self.assertIn("check_scan: PASS", result.stdout)

    def test_unchained_flop_without_spare_prefix_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(renamed_spare("scan_spare.v", folder))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("spare flops 0, passed over by name", result.stdout)
        self.assertIn("FAIL 1 scan flops in no chain, first u_spare_0_flop", result.stdout)
        self.assertIn("FAIL u_spare_0_flop: SCE is not driven from u_pad_scan_en", result.stdout)
        self.assertIn("check_scan: FAIL", result.stdout)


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


class BondingCheck(unittest.TestCase):

    EMPTY_TABLE = ".. bond-wires begin\n\n.. bond-wires end\n"

    def run_check(self, package, folder):
        self.document = os.path.join(folder, "integration.rst")
        self.drawing = os.path.join(folder, "bonding.png")
        with open(self.document, "w") as handle:
            handle.write(self.EMPTY_TABLE)
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "bonding_diagram.py"),
             "--def", os.path.join(CASES, "pad_ring.def"), "--package", package,
             "--output", self.drawing, "--doc", self.document],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def failed_rules(self, result):
        return {line.split()[1] for line in result.stdout.splitlines() if line.startswith("FAIL")}

    def assert_nothing_written(self):
        self.assertFalse(os.path.exists(self.drawing))
        with open(self.document) as handle:
            self.assertEqual(handle.read(), self.EMPTY_TABLE)

    def test_proposed_package_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(ROOT, "flow", "package.toml"), folder)
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertTrue(os.path.getsize(self.drawing) > 0)
            with open(self.document) as handle:
                text = handle.read()
        self.assertIn("BONDING CHECK PASS: 72 wires to their own side", result.stdout)
        self.assertEqual(self.failed_rules(result), set())
        for rule in ("lead_counts", "package_fit", "finger_pitch", "finger_corners",
                     "wire_sides", "finger_order", "wire_length", "wire_angle"):
            self.assertRegex(result.stdout, rf"PASS  {rule} ")
        rows = [line for line in text.splitlines() if line[:1].isdigit()]
        self.assertEqual([int(line.split()[0]) for line in rows], list(range(1, 73)))

    def test_even_split_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "package_even_split.toml"), folder)
            self.assert_nothing_written()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.failed_rules(result),
                         {"lead_counts", "wire_sides", "finger_order", "wire_angle"}, result.stdout)
        self.assertIn("BONDING CHECK FAIL: lead_counts wire_sides finger_order wire_angle",
                      result.stdout)
        self.assertIn("east 18 leads for 27 pads", result.stdout)
        self.assertIn("pin 19 west to south; pins 55 to 63 east to north", result.stdout)
        self.assertIn("pins 19, 55 to 63 too steep", result.stdout)

    def test_near_fingers_fail_on_angle(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "package_near_fingers.toml"), folder)
            self.assert_nothing_written()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.failed_rules(result), {"wire_angle"}, result.stdout)
        self.assertIn("pins 37 to 41, 59 to 63 too steep", result.stdout)

    def test_far_fingers_fail_on_length(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_check(os.path.join(CASES, "package_far_fingers.toml"), folder)
            self.assert_nothing_written()
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(self.failed_rules(result), {"wire_length"}, result.stdout)
        self.assertIn("pins 37 to 43, 56 to 63 too long", result.stdout)

    def test_unreadable_package_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            broken = os.path.join(folder, "broken.toml")
            with open(broken, "w") as handle:
                handle.write("[leads]\nwest = 19\neast =\n")
            for package in (broken, os.path.join(CASES, "no_such_package.toml")):
                result = self.run_check(package, folder)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn("BONDING CHECK FAIL: check could not run", result.stdout)
                self.assert_nothing_written()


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
        self.assertRegex(result.stdout, r"PASS  views_case_slow.spef .*, 1 unconnected spare pins")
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

    # Spare inverter renamed, so its open output no longer has the spare prefix
    def test_open_output_fails_off_spares(self):
        with tempfile.TemporaryDirectory() as folder:
            views = os.path.join(folder, "views")
            os.mkdir(views)
            for name in os.listdir(os.path.join(CASES, "views_bad")):
                with open(os.path.join(CASES, "views_bad", name)) as source, \
                        open(os.path.join(views, name), "w") as target:
                    target.write(source.read().replace("spare_0_inv", "u_spare_0_inv"))
            result = self.run_check(views, os.path.join(folder, "work"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout,
                         r"FAIL  views_case_slow.spef .* u_spare_0_inv/Y has no parasitics")
        self.assertNotIn("NULL", result.stdout)


class DecapCapacitance(unittest.TestCase):

    def run_generator(self, folder, *cells):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "decap_capacitance.py"),
             "--cdl", os.path.join(CASES, "decap_bad.cdl"), "--work", folder,
             "--cells", *cells],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_bad_cells_fail(self):
        # Without ngspice the test fails here at once, not on a changed message
        self.assertIsNotNone(shutil.which("ngspice"), "ngspice not found on PATH")
        cases = [(("sg13g2_decap_4",),
                  "decap_bad.cdl line 7, sg13g2_decap_4: unparsed line 'MN0 VSS VDD VSS"),
                 (("sg13g2_decap_8",), "sg13g2_decap_8 not found in decap_bad.cdl")]
        for cells, message in cases:
            with tempfile.TemporaryDirectory() as folder:
                result = self.run_generator(folder, *cells)
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertEqual(result.stdout, "")
            self.assertIn(f"decap_capacitance: FAIL, {message}", result.stderr)


class SpareMap(unittest.TestCase):

    def run_check(self, layout, *options):
        return subprocess.run(
            ["python3", os.path.join(ROOT, "scripts", "spare_map.py"), "--def", layout, *options],
            capture_output=True, text=True, cwd=ROOT, timeout=600)

    def test_far_cell_fails(self):
        result = self.run_check(os.path.join(CASES, "spare_map_bad.def"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        verdict = result.stdout.splitlines()[-1]
        self.assertTrue(verdict.startswith("SPARE CHECK FAIL: "), verdict)
        for kind in ("inv", "nand2", "nor2", "aoi21", "mux2", "xor2", "buf2", "buf8", "flop"):
            self.assertRegex(verdict, rf"\b{kind} [0-9.]+ um from u_far;")
        self.assertRegex(result.stdout, r"inv +2 +337\.9 +``u_far`` \(561\.1, 33\.4\) +``spare_1_inv`` +over")
        self.assertIn("1 cluster lacks a type: 1 (xor2).", result.stdout)
        self.assertIn("1 cluster lacks a type, reach 150 um", verdict)

    def test_missing_type_fails_at_any_reach(self):
        result = self.run_check(os.path.join(CASES, "spare_map_bad.def"), "--reach", "500")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertEqual(result.stdout.splitlines()[-1],
                         "SPARE CHECK FAIL: 1 cluster lacks a type, reach 500 um")

    def test_cells_within_reach_pass(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "spare_map.rpt")
            image = os.path.join(folder, "spares.png")
            result = self.run_check(os.path.join(CASES, "spare_map.def"),
                                    "--report", report, "--image", image)
            with open(report) as handle:
                text = handle.read()
            with open(image, "rb") as handle:
                header = handle.read(24)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(text, result.stdout)
        self.assertIn("SPARE CHECK PASS: 2 clusters, every type within 150 um", result.stdout)
        self.assertIn("holds 2 spare clusters and 3 logic cells", text)
        self.assertRegex(text, r"inv +2 +87\.9 +``u_inv``")
        self.assertRegex(text, r"sg13g2_decap_8 +2 +14 +0\.0355 +0\.07\n")
        self.assertRegex(text, r"sg13g2_decap_4 +1 +4 +0\.0179 +0\.02\n")
        self.assertRegex(text, r"total +3 +18 +0\.09\n")
        self.assertRegex(text, r"total +4 +15 +27\.2\n")
        self.assertNotIn("over", text)
        self.assertEqual(header[:8], b"\x89PNG\r\n\x1a\n")
        self.assertEqual(int.from_bytes(header[16:20], "big"), 800)

    def test_unparsed_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            truncated = os.path.join(folder, "truncated.def")
            with open(os.path.join(CASES, "spare_map.def")) as handle:
                text = handle.read()
            with open(truncated, "w") as handle:
                handle.write(text.split("END COMPONENTS")[0])
            for layout in (truncated, os.path.join(CASES, "no_such_layout.def")):
                result = self.run_check(layout)
                self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
                self.assertIn("check could not run", result.stdout)

    def test_no_spare_fails(self):
        result = self.run_check(os.path.join(CASES, "floorplan_bad.def"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("SPARE CHECK FAIL: no spare_<cluster>_<type> cell", result.stdout)


class EcoSpares(unittest.TestCase):

    # eco_spares.tcl on a routed case: one cluster at the left end, u_near
    # within its reach, u_far 330 um away
    def run_stage(self, case, folder):
        checkpoint = os.path.join(folder, "flow", "mend")
        stage = os.path.join(folder, "flow", "spares")
        os.makedirs(checkpoint)
        os.makedirs(stage)
        script = os.path.join(folder, "route_case.tcl")
        with open(script, "w") as handle:
            handle.write(f"""source {os.path.join(ROOT, "flow", "settings.tcl")}
read_lef $tech_lef
read_lef $cell_lef
read_def {os.path.join(CASES, case)}
foreach inst [[ord::get_db_block] getInsts] {{
    set name [$inst getName]
    if {{[string match spare_*_tie_* $name]}} {{
        [[$inst findITerm L_LO] getNet] setDoNotTouch 1
    }}
    if {{[string match spare_* $name] && ![string match *_flop $name]}} {{
        $inst setDoNotTouch 1
    }}
}}
set_routing_layers -signal Metal2-Metal5
global_route
detailed_route -droute_end_iter 10
write_db {os.path.join(checkpoint, "pipestone.odb")}
""")
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
            capture_output=True, text=True, cwd=ROOT, timeout=600)
        if result.returncode != 0:
            raise RuntimeError(f"{case} not routed: " + result.stdout[-2000:])
        environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"),
                           BUILD_DIR=os.path.join(folder, "flow"), STAGE_DIR=stage,
                           THREADS="1", SDC_FILES="",
                           ECO_ROUTER_OUT=os.path.join(folder, "spares.out"))
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
             os.path.join(ROOT, "flow", "eco_spares.tcl")],
            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=900)
        report = os.path.join(stage, "reach.rpt")
        text = open(report).read() if os.path.exists(report) else ""
        return result, text, sorted(os.listdir(stage))

    def test_far_cell_gets_a_cluster(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report, written = self.run_stage("eco_spares.def", folder)
        self.assertEqual(result.returncode, 0, result.stdout[-3000:] + result.stderr)
        self.assertIn("eco_spares: 1 logic cells beyond 150.0 um of a spare of some type\n",
                      result.stdout)
        self.assertIn("eco_spares: 1 clusters, cover radius 120 um\n", result.stdout)
        self.assertIn("eco_spares: 12 cells added, ties included\n", result.stdout)
        self.assertIn("eco_spares: every logic cell within 150.0 um of a spare of every type\n",
                      result.stdout)
        self.assertRegex(report, r"before this stage: 1\n  u_far ")
        self.assertIn("Cluster 1 added at", report)
        self.assertIn("after this stage: 0\n", report)
        self.assertIn("pipestone.odb", written)

    def test_core_too_low_for_a_cluster_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result, report, written = self.run_stage("eco_spares_bad.def", folder)
        self.assertEqual(result.returncode, 1, result.stdout[-3000:] + result.stderr)
        self.assertIn("eco_spares: no free site within 120 um of u_far", result.stdout)
        self.assertNotIn("pipestone.odb", written)


if __name__ == "__main__":
    unittest.main()
