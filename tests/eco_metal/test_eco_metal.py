# ============================================================================
# test_eco_metal.py  Metal-only ECO stage on its small test design
# ============================================================================

import os
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


class MetalEco(unittest.TestCase):

    # The case of metal_eco.def routed, with its spare cells and tie nets
    # dont_touch as spares.tcl leaves them
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp()
        cls.layout = os.path.join(cls.folder, "metal_eco.odb")
        script = os.path.join(cls.folder, "route_case.tcl")
        with open(script, "w") as handle:
            handle.write(f"""source {os.path.join(ROOT, "flow", "settings.tcl")}
read_lef $tech_lef
read_lef $cell_lef
read_def {os.path.join(CASES, "metal_eco.def")}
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
write_db {cls.layout}
""")
        result = subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script],
            capture_output=True, text=True, cwd=ROOT, timeout=600)
        if result.returncode != 0:
            shutil.rmtree(cls.folder)
            raise RuntimeError("metal_eco.def not routed: " + result.stdout[-2000:])

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder)

    def run_eco(self, changes, stage):
        environment = dict(os.environ, FLOW_DIR=os.path.join(ROOT, "flow"),
                           BUILD_DIR=os.path.join(self.folder, "flow"), STAGE_DIR=stage,
                           THREADS="1", SDC_FILES="", METAL_ECO_ODB=self.layout,
                           METAL_ECO_CHANGES=changes)
        return subprocess.run(
            ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
             os.path.join(ROOT, "flow", "eco_metal.tcl")],
            capture_output=True, text=True, cwd=ROOT, env=environment, timeout=600)

    def test_trial_passes(self):
        with tempfile.TemporaryDirectory() as stage:
            result = self.run_eco(os.path.join(CASES, "metal_eco_trial.tcl"), stage)
            with open(os.path.join(stage, "metal_eco.rpt")) as handle:
                report = handle.read()
            with open(os.path.join(stage, "pipestone.v")) as handle:
                netlist = handle.read()
            written = sorted(os.listdir(stage))
        self.assertEqual(result.returncode, 0, result.stdout[-2000:] + result.stderr)
        self.assertIn("eco_metal: spare spare_0_buf8 taken, 35.0 um from u_drv", result.stdout)
        self.assertRegex(result.stdout, r"eco_metal: PASS, 3 nets rerouted, 33 cells compared, "
                                        r"0 antenna faults, [0-9]+ s\n")
        self.assertEqual(report, "touched nets 3\n  metal_eco_trial_net\n  n_data\n"
                                 "  spare_0_tie_0_lo\nspares taken 1\n  spare_0_buf8\n")
        self.assertRegex(netlist, r"sg13g2_buf_8 spare_0_buf8 \(\.A\(n_data\),\s*"
                                  r"\.X\(metal_eco_trial_net\)\);")
        for name in ("pipestone.odb", "pipestone.def"):
            self.assertIn(name, written)

    def test_bad_changes_fail(self):
        with tempfile.TemporaryDirectory() as stage:
            result = self.run_eco(os.path.join(CASES, "metal_eco_bad.tcl"), stage)
            written = sorted(os.listdir(stage))
        self.assertEqual(result.returncode, 1, result.stdout[-2000:] + result.stderr)
        for fault in ("added u_diode_eco (sg13g2_antennanp)",
                      "removed u_decap_1 (sg13g2_decap_4)",
                      "resized u_drv (sg13g2_buf_1 to sg13g2_buf_2)",
                      "moved u_fill_1 (sg13g2_fill_4, 19200 18900 MX to 19680 18900 MX)",
                      "input u_and/B left open",
                      "net n_data has 2 drivers"):
            self.assertIn(f"eco_metal: FAIL, {fault}\n", result.stdout)
        self.assertIn("6 faults in", result.stdout)
        self.assertIn("nothing routed", result.stdout)
        self.assertEqual(written, ["metal_eco.rpt"])

    def test_missing_changes_fail(self):
        with tempfile.TemporaryDirectory() as stage:
            result = self.run_eco(os.path.join(CASES, "no_such_changes.tcl"), stage)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("eco_metal: FAIL, METAL_ECO_CHANGES does not name a file", result.stdout)


if __name__ == "__main__":
    unittest.main()
