"""The late change's helpers: copy lists, edits from two netlists, the except list and the frozen macros."""

import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "late_change")
LAYOUT = os.path.join(ROOT, "tests", "cases", "layout")


def run(script, *args, cwd=ROOT):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                            capture_output=True, text=True, timeout=120, cwd=cwd)
    return result.returncode, result.stdout + result.stderr


def cones(points, out):
    return run("late_change_cones.py", "--before", os.path.join(CASES, "before.v"),
               "--after", os.path.join(CASES, "after.v"), "--layout", os.path.join(CASES, "layout.def"),
               "--points", os.path.join(CASES, points), "--lef", os.path.join(CASES, "cells.lef"),
               "--liberty", os.path.join(CASES, "cells.lib"), "--out", str(out))


def test_cones_build_the_changed_cone_and_reuse_the_layout(tmp_path):
    out = tmp_path / "change.tcl"
    code, output = cones("points.txt", out)
    assert code == 0, output
    text = out.read_text()
    # r2 takes a new NAND of r1 and c; r3 reads r2 through the layout's own inverter _3_
    assert "{{r2$_DFF_P_} D {{new} {eco_m2}}}" in text
    assert "{{eco_8} NAND2x1_ASAP7_75t_L {{A {{pin} {r1$_DFF_P_} {QN}}} {B {{port} {c}}}" in text
    assert "{D {{pin} {_3_} {Y}}}" in text
    assert "gates added: 1 (NAND2 1)" in output


def test_cones_write_the_edited_netlist(tmp_path):
    netlist = tmp_path / "edited.v"
    code, output = run("late_change_cones.py", "--before", os.path.join(CASES, "before.v"),
                       "--after", os.path.join(CASES, "after.v"), "--layout", os.path.join(CASES, "layout.def"),
                       "--points", os.path.join(CASES, "points.txt"), "--lef", os.path.join(CASES, "cells.lef"),
                       "--liberty", os.path.join(CASES, "cells.lib"), "--out", str(tmp_path / "change.tcl"),
                       "--netlist-out", str(netlist))
    assert code == 0, output
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import late_change_cones
    library = late_change_cones.Library([os.path.join(CASES, "cells.lef")], [os.path.join(CASES, "cells.lib")])
    edited = late_change_cones.read_verilog(str(netlist), library)
    assert edited.insts["r2$_DFF_P_"][1]["D"] == "eco_m2"
    assert edited.insts["eco_8"][1] == {"A": "q1", "B": "c", "Y": "eco_m2"}
    assert edited.insts["r3$_DFF_P_"][1]["D"] == "y"


def test_cones_refuse_a_point_whose_cone_is_unchanged(tmp_path):
    code, output = cones("points_wrong.txt", tmp_path / "change.tcl")
    assert code == 1, output
    assert "r1/D altered, but its cone is the same" in output


def make_copy(tmp_path, files):
    copy = tmp_path / "src"
    (copy / "rtl").mkdir(parents=True)
    (copy / "tb").mkdir()
    (copy / "rtl" / "files.f").write_text("".join(f"{name}\n" for name in files))
    (copy / "rtl" / "a.sv").write_text("module a; endmodule\n")
    (copy / "tb" / "a_tb.sv").write_text("module a_tb; endmodule\n")
    design = {"files": files, "inc": [], "bench": {"files": ["tb/a_tb.sv"], "inc": [], "data": ["tests/cases"]},
              "flow": {"sdc": ["constraints/a.sdc"]}}
    (copy / "design.json").write_text(json.dumps(design))
    return copy


def test_copy_lists_point_into_the_copy(tmp_path):
    copy = make_copy(tmp_path, ["rtl/a.sv"])
    code, output = run("late_change_copy.py", "src", cwd=tmp_path)
    assert code == 0, output
    design = json.loads((copy / "design.json").read_text())
    assert design["files"] == ["src/rtl/a.sv"]
    assert design["bench"]["files"] == ["src/tb/a_tb.sv"]
    assert design["bench"]["data"] == ["tests/cases"]
    assert (copy / "files.f").read_text().splitlines()[1:] == ["src/rtl/a.sv"]


def test_copy_fails_on_a_missing_source(tmp_path):
    make_copy(tmp_path, ["rtl/a.sv", "rtl/missing.sv"])
    code, output = run("late_change_copy.py", "src", cwd=tmp_path)
    assert code != 0
    assert "missing.sv" in output


def floorplan(def_name, frozen):
    return run("check_floorplan.py", os.path.join(LAYOUT, def_name), "--chains", os.path.join(LAYOUT, "good_chains.txt"),
               "--settings", os.path.join(LAYOUT, "settings.tcl"), "--lef", os.path.join(LAYOUT, "tech.lef"),
               os.path.join(LAYOUT, "cells.lef"), "--frozen", os.path.join(LAYOUT, frozen))


def test_frozen_macros_pass_where_they_stand():
    code, output = floorplan("good.def", "good.def")
    assert code == 0, output
    assert "PASS frozen macros" in output


def test_frozen_macros_fail_on_a_turned_macro():
    code, output = floorplan("bad_orientation.def", "good.def")
    assert code == 1, output
    assert "FAIL frozen macros" in output


def write_except(tmp_path, names):
    removed = tmp_path / "removed.rpt"
    removed.write_text("# frozen cells that the late change removes: instance master reason\n"
                       "u_regs._1_ INVx1_ASAP7_75t_L dead behind a rewired input\n"
                       "load_slew2 BUFx2_ASAP7_75t_L buffer of the old chain end, left without loads\n")
    config = tmp_path / "config.toml"
    config.write_text("[frozen]\nexcept = [" + ", ".join(f'"{name}"' for name in names) + "]\n")
    return str(removed), str(config)


def test_except_list_passes_when_it_names_the_removed_cells(tmp_path):
    removed, config = write_except(tmp_path, ["load_slew2", "u_regs._1_"])
    code, output = run("late_change_except.py", removed, "--config", config)
    assert code == 0, output


def test_except_list_fails_when_it_names_a_kept_cell(tmp_path):
    removed, config = write_except(tmp_path, ["load_slew2", "u_regs._1_", "u_regs._2_"])
    code, output = run("late_change_except.py", removed, "--config", config)
    assert code == 1, output
    assert "listed but not removed: u_regs._2_" in output


def reference(out, *more):
    return run("reference_netlist.py", "--base", os.path.join(CASES, "before.v"),
               "--resynthesis", os.path.join(CASES, "after.v"), "--points", os.path.join(CASES, "points.txt"),
               "--lef", os.path.join(CASES, "cells.lef"), "--out", str(out), *more)


def read_case_netlist(path):
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import late_change_cones
    library = late_change_cones.Library([os.path.join(CASES, "cells.lef")])
    return late_change_cones.read_verilog(str(path), library)


def test_reference_takes_the_changed_cones_from_the_resynthesis(tmp_path):
    out = tmp_path / "reference.v"
    code, output = reference(out)
    assert code == 0, output
    netlist = read_case_netlist(out)
    # r2 reads a copy of the resynthesis's NAND of r1 and c, r3 comes in whole, and _2_ drives nothing any more
    assert netlist.insts["r2$_DFF_P_"][1]["D"] == "reference_m2"
    assert netlist.insts["reference__8_"][1] == {"Y": "reference_m2", "A": "q1", "B": "c"}
    assert netlist.insts["r3$_DFF_P_"][1] == {"QN": "reference_q3", "CLK": "clk", "D": "reference_m3"}
    assert netlist.insts["reference__9_"][1] == {"Y": "reference_m3", "A": "q2"}
    assert "_2_" not in netlist.insts
    assert netlist.insts["_1_"][1] == {"Y": "n1", "A": "a", "B": "b"}
    assert netlist.insts["_3_"][1] == {"Y": "y", "A": "q2"}
    assert "base instances removed: 1 (0 registers)" in output
    # unchanged statements stay as the base wrote them
    assert "  NAND2x1_ASAP7_75t_L _1_ (\n    .Y(n1),\n    .A(a),\n    .B(b)\n  );" in out.read_text()


def test_reference_can_leave_a_point_as_the_base_has_it(tmp_path):
    out = tmp_path / "reference.v"
    code, output = reference(out, "--keep-base", "r2")
    assert code == 0, output
    netlist = read_case_netlist(out)
    assert netlist.insts["r2$_DFF_P_"][1]["D"] == "n2"
    assert netlist.insts["_2_"][1] == {"Y": "n2", "A": "q1"}
    assert "names kept as the base has them: 1" in output


def test_reference_refuses_a_point_to_keep_that_it_lacks(tmp_path):
    code, output = reference(tmp_path / "reference.v", "--keep-base", "r9")
    assert code == 1, output
    assert "points to keep not found: ['r9']" in output


def test_equivalence_report_check_refuses_points_left(tmp_path, capsys):
    sys.path.insert(0, os.path.join(ROOT, "tools"))
    import equiv_account
    points = {"collected": 10, "open": 0, "agreed_open": 0, "broken": 0, "one_sided": 0, "cell_mismatch": 0,
              "skipped": {"unconnected": 0, "no_driver": 0}}
    design = {"role": "golden", "compare_points": points, "free_variables": {"one_sided": 0}}
    report = {"verdict": "EQUIVALENT", "exit_code": 0, "end": "pass", "hints": "data only. With them: ladder: it served",
              "designs": [design, dict(design, role="candidate")],
              "comparison": {"compare_points_compared": 10, "compare_points_comparable": 10, "differences_found": 0,
                             "sat_result": "UNSAT"},
              "counted": {"outputs_compared": 4, "box_pins_compared": 6, "stores": [3, 3], "sinks_let_off": 0,
                          "ports_for_bits": 0, "no_source_let_off": [False, False]}}
    tally = {"paired": 3, "renamed": 0, "spares": 0, "removed": 0, "gates": 0, "latches": 0, "stores": [3, 3]}

    def check(changed):
        (tmp_path / "report.json").write_text(json.dumps(changed))
        try:
            equiv_account.check_report(str(tmp_path), tally)
        except SystemExit as stop:
            return str(stop) + capsys.readouterr().out
        return "passed " + capsys.readouterr().out

    assert check(report).startswith("passed equiv: 10 points proved (4 outputs, 6 macro pins)")
    left = dict(report, designs=[design, dict(design, role="candidate", compare_points=dict(points, open=2))])
    assert "candidate: 2 points open" in check(left)
    assert "the synthesis record did not serve" in check(dict(report, hints="data only. With them: ladder: refused"))
    assert "the checker counts [3, 4] stores" in check(dict(report, counted=dict(report["counted"], stores=[3, 4])))
