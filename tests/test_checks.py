"""The layout checks pass on a good layout and fail, each for its own reason, on the bad cases."""

import filecmp
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "layout")


def case(name):
    return os.path.join(CASES, name)


def run(script, *args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *args],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def floorplan(def_name="good.def", chains="good_chains.txt", cells="cells.lef", settings=None):
    settings = settings or [case("settings.tcl")]
    return run("check_floorplan.py", case(def_name), "--chains", case(chains),
               *[word for path in settings for word in ("--settings", path)], "--lef", case("tech.lef"), case(cells))


def test_cases_match_their_generator(tmp_path):
    env = dict(os.environ, LAYOUT_CASES_OUT=str(tmp_path))
    subprocess.run([sys.executable, case("make_cases.py")], env=env, check=True, timeout=120)
    written = sorted(os.listdir(tmp_path))
    assert written
    match, mismatch, errors = filecmp.cmpfiles(CASES, tmp_path, written, shallow=False)
    assert not mismatch and not errors


def test_floorplan_passes_on_good_layout():
    code, output = floorplan()
    assert code == 0, output
    assert "check_floorplan: PASS" in output


@pytest.mark.parametrize("arguments, failing", [
    ({"cells": "cells_sparse.lef"}, "utilization"),
    ({"def_name": "bad_outline.def"}, "outline"),
    ({"def_name": "bad_pins.def"}, "pin edges"),
    ({"def_name": "bad_pin_rows.def"}, "stripe pin rows"),
    ({"def_name": "bad_orientation.def"}, "macros"),
    ({"def_name": "bad_channel.def"}, "macros"),
    ({"def_name": "bad_layers.def"}, "routing layers"),
    ({"def_name": "bad_reservation.def"}, "M7 reservation"),
    ({"def_name": "bad_free_track.def"}, "M7 reservation"),
    ({"chains": "bad_chain_lengths.txt"}, "scan chains"),
    ({"chains": "bad_chain_lockup.txt"}, "scan chains"),
])
def test_floorplan_fails_on_bad_case(arguments, failing):
    code, output = floorplan(**arguments)
    assert code == 1, output
    failed = [line.split(":")[0].replace("FAIL", "").strip() for line in output.splitlines()
              if line.strip().startswith("FAIL ")]
    assert failed == [failing], output


def test_floorplan_reads_later_settings_over_earlier_ones(tmp_path):
    grade = tmp_path / "grade.tcl"
    grade.write_text("set target_utilization 30.0\n")
    code, output = floorplan(settings=[case("settings.tcl"), str(grade)])
    assert code == 1, output
    assert failed_checks(output) == ["utilization"], output
    assert "target 30 +/- 1%" in output
    code, output = floorplan(settings=[str(grade), case("settings.tcl")])
    assert code == 0, output


def test_floorplan_cannot_check_a_missing_file():
    code, output = floorplan(def_name="no_such.def")
    assert code == 2, output


def m7(def_name, *extra):
    return run("check_m7.py", case(def_name), "--lef", case("tech.lef"), *extra)


def test_m7_passes_on_good_routing():
    code, output = m7("m7_good.def")
    assert code == 0, output
    assert "check_m7: PASS" in output


@pytest.mark.parametrize("def_name, fault", [
    ("m7_signal_wire.def", "signal wire on a reserved track: 1"),
    ("m7_signal_jog.def", "signal wire on a reserved track: 1"),
    ("m7_signal_via.def", "signal via on a reserved track: 1"),
    ("m7_above.def", "signal shape above M7: 1"),
    ("m7_supply_landing.def", "supply shape on a reserved track: 1"),
    ("m7_supply_wire.def", "supply wire on M7: 1"),
])
def test_m7_fails_on_bad_case(def_name, fault):
    code, output = m7(def_name)
    assert code == 1, output
    assert fault in output
    faults = [line for line in output.splitlines()
              if re.match(r"^  (signal|supply) .*: [1-9]\d*$", line)]
    assert len(faults) == 1, output


def test_m7_supply_only_judges_a_floorplan():
    code, output = m7("m7_good.def", "--supply-only")
    assert code == 0, output
    code, output = m7("m7_supply_landing.def", "--supply-only")
    assert code == 1, output


def test_m7_cannot_check_an_unknown_via():
    code, output = m7("m7_unknown_via.def")
    assert code == 2, output
    assert "cannot check" in output


# hand-off views: a small block with one port of each kind, written for each test

VIEW_PORTS = {"core_clk": ("input", "north"), "core_rst_n": ("input", "north"), "s_axis_tvalid": ("input", "west"),
              "rec_ready": ("input", "east"), "rec_valid": ("output", "east"), "scan_en": ("input", "south"),
              "scan_in[0]": ("input", "south"), "scan_out[0]": ("output", "south")}
VIEW_DIE = (20.0, 16.0)
VIEW_SCALE = {"SS": 1.0, "TT": 0.75, "FF": 0.6}
M7_FIRST, M7_STEP, M7_COUNT, M7_KEEP = 16, 64, 312, 48


def view_abstract(closed_track=None):
    width, height = VIEW_DIE
    lines = ["VERSION 5.8 ;", "MACRO rsd", "  CLASS BLOCK ;", f"  SIZE {width} BY {height} ;"]
    for position, (name, (direction, edge)) in enumerate(VIEW_PORTS.items()):
        offset = 2.0 + 2.0 * position
        box = {"west": (0, offset, 0.024, offset + 0.024), "east": (width - 0.024, offset, width, offset + 0.024),
               "north": (offset, height - 0.024, offset + 0.024, height), "south": (offset, 0, offset + 0.024, 0.024)}
        layer = "M4" if edge in ("west", "east") else "M5"
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*box[edge]),
                  "    END", f"  END {name}"]
    for name, use, x in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.0)):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M9 ;",
                  f"        RECT {x:.3f} 1.000 {x + 0.32:.3f} 15.000 ;", "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lines += [f"    LAYER {layer} ;", f"     RECT 0 0 {width} {height} ;"]

    # M7 blocked between the keep-outs of every third track
    lines.append("    LAYER M7 ;")
    start = 0
    for index in range(0, M7_COUNT, 3):
        x = M7_FIRST + index * M7_STEP
        if index == closed_track:
            continue
        if x - M7_KEEP > start:
            lines.append(f"     RECT {start / 1000:.3f} 0 {(x - M7_KEEP) / 1000:.3f} {height} ;")
        start = x + M7_KEEP
    lines.append(f"     RECT {start / 1000:.3f} 0 {width} {height} ;")
    lines += ["  END", "END rsd", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def view_netlist(supplies=False):
    names = [name.replace("[0]", "") for name in VIEW_PORTS] + (["VDD", "VSS"] if supplies else [])
    lines = ["module rsd (" + ", ".join(names) + ");"]
    lines += [f" {direction} [0:0] {name[:-3]};" if name.endswith("[0]") else f" {direction} {name};"
              for name, (direction, _) in VIEW_PORTS.items()]
    lines += [" inout VDD;", " inout VSS;"] if supplies else []
    lines += [" wire held;", " BUFx2_ASAP7_75t_L u_ready (.A(rec_ready), .Y(held));"]
    lines += [" FILLER_ASAP7_75t_L FILLER_0_0 (.VDD(VDD), .VSS(VSS));"] if supplies else []
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def view_library(corner, clock_to_output=1.0, checks=1.0):
    """A model as the router writes it: nominal clock-to-output, early arcs under an sdf_cond, derated checks."""
    scale = VIEW_SCALE[corner]

    def table(kind, template, value):
        return f"        {kind}({template}) {{ values(\"{value:.2f},{value:.2f}\", \"{value:.2f},{value:.2f}\"); }}\n"

    def arcs(related, kind, value, tables, early=False):
        text = f"      timing() {{\n        related_pin : \"{related}\";\n        timing_type : {kind};\n"
        text += "        sdf_cond : \"1'b1\";\n" if early else ""
        for name in tables:
            text += table(name, "delay" if name.startswith("cell") else "check", value)
            if name.startswith("cell"):
                text += table(name.replace("cell_", "") + "_transition", "delay", 20.0)
        return text + "      }\n"

    clock = ("    pin(core_clk) {\n      direction : input;\n      clock : true;\n      capacitance : 0.5;\n"
             "      timing() {\n        related_pin : \"core_clk\";\n        timing_type : minimum_period;\n"
             f"        rise_constraint(scalar) {{ values(\"{800 * scale:.2f}\"); }}\n"
             f"        fall_constraint(scalar) {{ values(\"{800 * scale:.2f}\"); }}\n      }}\n"
             "      timing() {\n        timing_sense : positive_unate;\n        timing_type : max_clock_tree_path;\n"
             f"        cell_rise(latency) {{ values(\"{240 * scale:.2f},{250 * scale:.2f}\"); }}\n"
             f"        cell_fall(latency) {{ values(\"{240 * scale:.2f},{250 * scale:.2f}\"); }}\n      }}\n    }}\n")
    inputs = ""
    for name in ("rec_ready", "s_axis_tvalid", "core_rst_n", "scan_en", "scan_in[0]"):
        bus = name.endswith("[0]")
        inputs += (f"    bus(\"{name[:-3]}\") {{\n      bus_type : {name[:-3]};\n      direction : input;\n"
                   if bus else "")
        inputs += f"    pin(\"{name}\") {{\n      direction : input;\n      capacitance : 0.6;\n"
        if name != "scan_en":
            inputs += arcs("core_clk", "setup_rising", 50 * scale * checks, ("rise_constraint", "fall_constraint"))
        if name in ("rec_ready", "s_axis_tvalid", "scan_in[0]"):
            inputs += arcs("core_clk", "hold_rising", 120 * scale * checks, ("rise_constraint", "fall_constraint"))
        inputs += "    }\n    }\n" if bus else "    }\n"
    output = ""
    for name in ("rec_valid", "scan_out[0]"):
        bus = name.endswith("[0]")
        output += (f"    bus(\"{name[:-3]}\") {{\n      bus_type : {name[:-3]};\n      direction : output;\n"
                   if bus else "")
        output += (f"    pin(\"{name}\") {{\n      direction : output;\n      max_capacitance : 20;\n"
                   + arcs("core_clk", "rising_edge", 280 * scale * clock_to_output, ("cell_rise", "cell_fall"), True)
                   + arcs("core_clk", "rising_edge", 300 * scale * clock_to_output, ("cell_rise", "cell_fall"))
                   + ("    }\n    }\n" if bus else "    }\n"))
    return (f"library (rsd_{corner}) {{\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
            "  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  pulling_resistance_unit : \"1kohm\";\n"
            "  leakage_power_unit : \"1pW\";\n  capacitive_load_unit (1,fF);\n"
            "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n"
            "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n"
            "  slew_lower_threshold_pct_rise : 10;\n  slew_lower_threshold_pct_fall : 10;\n"
            "  slew_upper_threshold_pct_rise : 90;\n  slew_upper_threshold_pct_fall : 90;\n"
            "  nom_process : 1.0;\n  nom_temperature : 25.0;\n  nom_voltage : 0.7;\n"
            "  lu_table_template(delay) {\n    variable_1 : input_net_transition;\n"
            "    variable_2 : total_output_net_capacitance;\n    index_1(\"0,100\");\n    index_2(\"1,10\");\n  }\n"
            "  lu_table_template(check) {\n    variable_1 : related_pin_transition;\n"
            "    variable_2 : constrained_pin_transition;\n    index_1(\"0,100\");\n    index_2(\"0,100\");\n  }\n"
            "  lu_table_template(latency) {\n    variable_1 : input_net_transition;\n    index_1(\"0,100\");\n  }\n"
            + "".join(f"  type ({bus}) {{\n    base_type : array;\n    data_type : bit;\n    bit_width : 1;\n"
                      "    bit_from : 0;\n    bit_to : 0;\n  }\n" for bus in ("scan_in", "scan_out"))
            + "  cell (rsd) {\n    area : 320;\n" + clock + inputs + output + "  }\n}\n")


def view_report(corner):
    """The block's own paths through rec_valid and from rec_ready, derated 5% as the SDC sets."""
    scale = VIEW_SCALE[corner]
    late, early = 300 * scale * 1.05, 280 * scale * 0.95
    latency, setup, hold = 200 * scale, 50 * scale, 120 * scale

    def path(kind, start, end, lines):
        return (f"Startpoint: {start} (port)\nEndpoint: {end} (flip-flop clocked by core_clk)\n"
                f"Path Group: core_clk\nPath Type: {kind}\n\n Delay   Time   Description\n"
                + "".join(f"{line}\n" for line in lines) + "\n")

    text = path("max", "u_rec/CLK", "rec_valid", [f"{late:7.1f} {late:7.1f}   data arrival time"])
    text += path("min", "u_rec/CLK", "rec_valid", [f"{early:7.1f} {early:7.1f}   data arrival time"])

    # setup: data from the port against the capture clock less its library setup of 15 ps
    external = latency + 450.0
    required = 1000.0 + latency - 30.0 - 15.0
    arrival = external + setup + latency - 15.0
    text += path("max", "rec_ready", "u_skid/D", [
        "   0.0    0.0   clock core_clk (rise edge)", f"{external:7.1f} {external:7.1f} v input external delay",
        f"        {arrival:7.1f}   data arrival time", "1000.0 1000.0   clock core_clk (rise edge)",
        "  -30.0  970.0   clock uncertainty", "    0.0  970.0   clock reconvergence pessimism",
        f"        {required:7.1f}   data required time"])

    # hold: the capture clock and its library hold of 5 ps against the data
    external = latency
    required = latency + 8.0 + 5.0
    arrival = external + latency + 5.0 - hold
    text += path("min", "rec_ready", "u_skid/D", [
        "   0.0    0.0   clock core_clk (rise edge)", f"{external:7.1f} {external:7.1f} v input external delay",
        f"        {arrival:7.1f}   data arrival time", "   0.0    0.0   clock core_clk (rise edge)",
        "    8.0    8.0   clock uncertainty", "    0.0    8.0   clock reconvergence pessimism",
        f"        {required:7.1f}   data required time"])
    return text


def view_parasitics():
    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "rsd"', "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "",
             "*NAME_MAP"]
    lines += [f"*{index} {name}" for index, name in enumerate(VIEW_PORTS, start=1)]
    lines += ["", "*PORTS"]
    lines += [f"*{index} {'O' if direction == 'output' else 'I'}"
              for index, (direction, _) in enumerate(VIEW_PORTS.values(), start=1)]
    for index in range(1, len(VIEW_PORTS) + 1):
        lines += ["", f"*D_NET *{index} 0.001", "*CONN", "*END"]
    return "\n".join(lines) + "\n"


def view_constraints(mode, derates=True):
    lines = ["current_design rsd", "create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]",
             f"set_case_analysis {0 if mode == 'func' else 1} [get_ports {{scan_en}}]"]
    lines += ["set_timing_derate -early 0.9500", "set_timing_derate -late 1.0500"] if derates else []
    return "\n".join(lines) + "\n"


VIEW_CONFIG = """related_clocks = [["core_clk"]]

[[inserted]]
hold = { scan_en = 0 }

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]

[[timing.port]]
name = "*"
load_ff = 3
"""


def write_views(folder, closed_track=None, clock_to_output=1.0, checks=1.0, slow_fast_view=False,
                missing=(), derates=True, missing_report=None, chain_ports=("scan_in[0]", "scan_out[0]")):
    handoff = folder / "handoff"
    reports = folder / "reports"
    handoff.mkdir()
    reports.mkdir()
    files = {
        "rsd.lef": view_abstract(closed_track), "rsd.v": view_netlist(), "rsd_pg.v": view_netlist(True),
        "rsd_func.sdc": view_constraints("func", derates), "rsd_shift.sdc": view_constraints("shift", derates),
        "rsd_scan_chains.txt": "# chain INDEX IN OUT FLOPS\nchain 0 {} {} 1\n  u_rec SDFHx1_ASAP7_75t_L core_clk\n".format(
            *chain_ports),
    }
    for corner in VIEW_SCALE:
        files[f"rsd_{corner}.spef"] = view_parasitics()
        view_corner = "SS" if slow_fast_view and corner == "FF" else corner
        files[f"rsd_{corner}.lib"] = view_library(view_corner, clock_to_output, checks)
        if corner != missing_report:
            (reports / f"handoff_{corner}.rpt").write_text(view_report(view_corner))
    for name, text in files.items():
        if name not in missing:
            (handoff / name).write_text(text)
    (handoff / "rsd.gds").write_bytes(b"\x00\x06\x00\x02\x02\x58" + b"\x00\x08\x06\x06rsd\x00" + b"\x00\x04\x04\x00")
    (folder / "rsd.toml").write_text(VIEW_CONFIG)
    (folder / "settings.tcl").write_text(
        f"set frozen_die {{{VIEW_DIE[0]} {VIEW_DIE[1]}}}\nset supply_pin_layer M9\nset max_signal_layer M7\n"
        "set reserved_track_period 3\n")
    (folder / "final.def").write_text(
        "VERSION 5.8 ;\nDESIGN rsd ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 20000 16000 ) ;\n"
        f"TRACKS X {M7_FIRST} DO {M7_COUNT} STEP {M7_STEP} LAYER M7 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n")
    return run("check_views.py", "--handoff", str(handoff), "--design", "rsd", "--def", str(folder / "final.def"),
               "--tech-lef", case("tech.lef"), "--settings", str(folder / "settings.tcl"),
               "--config", str(folder / "rsd.toml"), "--reports", str(reports))


def failed_checks(output):
    return sorted({line.split(":")[0].replace("FAIL", "").strip() for line in output.splitlines()
                   if line.strip().startswith("FAIL ")})


def test_views_pass_on_good_views(tmp_path):
    code, output = write_views(tmp_path)
    assert code == 0, output
    assert "check_views: PASS" in output


@pytest.mark.parametrize("arguments, failing", [
    ({"closed_track": 30}, ["abstract M7 reservation"]),
    ({"clock_to_output": 1.05}, ["FF rec_valid max", "FF rec_valid min", "SS rec_valid max", "SS rec_valid min",
                                 "TT rec_valid max", "TT rec_valid min"]),
    ({"checks": 0.8}, ["FF rec_ready hold", "FF rec_ready setup", "SS rec_ready hold", "SS rec_ready setup",
                       "TT rec_ready hold", "TT rec_ready setup"]),
    ({"slow_fast_view": True}, ["corner order of core_clk latency", "corner order of core_clk minimum period",
                                "corner order of rec_valid clock-to-output"]),
    ({"missing": ("rsd_TT.spef",)}, ["TT parasitics"]),
    ({"chain_ports": ("scan_out[0]", "scan_in[0]")}, ["scan chains"]),
    ({"derates": False}, ["FF view", "SS view", "TT view", "corner order", "func constraints",
                          "shift constraints"]),
])
def test_views_fail_on_bad_views(tmp_path, arguments, failing):
    code, output = write_views(tmp_path, **arguments)
    assert code == 1, output
    assert failed_checks(output) == failing, output


def test_views_cannot_check_without_a_report(tmp_path):
    code, output = write_views(tmp_path, missing_report="TT")
    assert code == 2, output
    assert "cannot check" in output


# flow against sign-off timing: a small run folder and slack table written for each test

SIGNOFF_SLACKS = {
    "SS": {"max": [("u_a.q_reg/D", 0.1034), ("u_b.q_reg/D", 0.1083)], "min": [("u_c.q_reg/SI", 0.0188)]},
    "FF": {"max": [("u_a.q_reg/D", 0.3331)], "min": [("u_m.u_macro/wdata_in[7]", 0.0034), ("u_c.q_reg/SI", 0.0046)]},
}


def timing_run(tmp_path, changes=None, extra_line=None):
    folder = tmp_path / "signoff"
    rows = []
    for corner, sides in SIGNOFF_SLACKS.items():
        lines = ["cell\tBUFx2_ASAP7_75t_L\t1"]
        for side, ends in sides.items():
            for endpoint, slack in ends:
                lines.append(f"slack\t{side}\t{'setup' if side == 'max' else 'hold'}\t0\t{slack:.6f}\t{endpoint}\tu_s.q_reg/QN")
                flow = slack * 1000 + (changes or {}).get((corner, endpoint), 0.0)
                rows.append(f"{corner}\t{'setup' if side == 'max' else 'hold'}\t{flow:.2f}\t{endpoint}\tu_s.q_reg/QN")
            lines.append(f"worst\t{side}\t{min(slack for _, slack in ends):.6f}")
        path = folder / "timing" / "func" / corner
        path.mkdir(parents=True)
        (path / "sta.tsv").write_text("\n".join(lines) + "\n")
    if extra_line:
        rows.append(extra_line)
    table = tmp_path / "6_final_slack.tsv"
    table.write_text("\n".join(rows) + "\n")
    return run("compare_timing.py", str(table), str(folder))


def test_timing_comparison_passes_when_the_flow_agrees(tmp_path):
    code, output = timing_run(tmp_path, {("FF", "u_m.u_macro/wdata_in[7]"): 0.5})
    assert code == 0, output
    assert "compare-timing: PASS" in output


def test_timing_comparison_fails_on_an_optimistic_flow(tmp_path):
    code, output = timing_run(tmp_path, {("FF", "u_m.u_macro/wdata_in[7]"): 2.5})
    assert code == 1, output
    failed = [line for line in output.splitlines() if line.startswith("compare-timing: FAIL")]
    assert failed == ["compare-timing: FAIL: FF hold: u_m.u_macro/wdata_in[7] differs by +2.50 ps"], output


def test_timing_comparison_fails_on_a_missing_endpoint(tmp_path):
    code, output = timing_run(tmp_path)
    table = tmp_path / "6_final_slack.tsv"
    table.write_text("".join(line + "\n" for line in table.read_text().splitlines() if "u_b.q_reg" not in line))
    code, output = run("compare_timing.py", str(table), str(tmp_path / "signoff"))
    assert code == 1, output
    assert "compare-timing: FAIL: SS setup: the flow does not time u_b.q_reg/D" in output


def test_timing_comparison_cannot_read_a_broken_table(tmp_path):
    code, output = timing_run(tmp_path, extra_line="FF\thold\tabout 3\tu_c.q_reg/SI\tu_s.q_reg/QN")
    assert code == 2, output
    assert "cannot compare" in output


# bump feed points: a die of 100 x 100 um with one M9 strap of each rail under the centre bumps
BUMP_DEF = """VERSION 5.8 ;
DESIGN bumps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD )
  + ROUTED M9 320 + SHAPE STRIPE ( 75000 0 ) ( * 100000 )
  NEW M9 320 + SHAPE STRIPE ( 25000 0 ) ( * 100000 ) ;
- VSS ( * VSS )
  + ROUTED M9 320 + SHAPE STRIPE ( 50000 0 ) ( * 100000 ) ;
END SPECIALNETS
END DESIGN
"""

BUMP_CONFIG = """name = "bumps"
[power]
sources.VDD = [
]
sources.VSS = [
]
"""


def bumps(tmp_path, *args):
    layout = tmp_path / "bumps.def"
    layout.write_text(BUMP_DEF)
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "bumps.py"), str(layout), *args],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_bumps_write_both_configurations_and_check_them(tmp_path):
    configs = [tmp_path / "frozen.toml", tmp_path / "eco.toml"]
    for config in configs:
        config.write_text(BUMP_CONFIG)
    code, output = bumps(tmp_path, "--write", *map(str, configs))
    assert code == 0, output
    assert '["M9", 75.000, 43.000]' in configs[0].read_text()
    assert configs[0].read_text() == configs[1].read_text()
    code, output = bumps(tmp_path, "--check", *map(str, configs))
    assert code == 0 and "bumps: PASS" in output, output


def test_bumps_check_fails_on_a_drifted_copy(tmp_path):
    configs = [tmp_path / "frozen.toml", tmp_path / "eco.toml"]
    for config in configs:
        config.write_text(BUMP_CONFIG)
    bumps(tmp_path, "--write", *map(str, configs))
    configs[1].write_text(configs[1].read_text().replace('["M9", 75.000, 43.000]', '["M9", 75.000, 43.010]'))
    code, output = bumps(tmp_path, "--check", *map(str, configs))
    assert code == 1 and "eco.toml" in output and "frozen.toml differ" not in output, output


def test_bumps_moved_copy_differs_only_in_its_lists(tmp_path):
    config = tmp_path / "grade.toml"
    config.write_text('include = "limits.toml"\n' + BUMP_CONFIG + '[files]\ndef = "x.def"\n')
    bumps(tmp_path, "--write", str(config))
    copy = tmp_path / "moved" / "grade.toml"
    code, output = bumps(tmp_path, "--moved-copy", str(config), str(copy), "--shift", "3", "-3")
    assert code == 0, output
    original, moved = config.read_text().splitlines(), copy.read_text().splitlines()
    assert len(original) == len(moved)
    changed = [(a, b) for a, b in zip(original, moved) if a != b]
    # the VDD pad at (75, 50) moves to (78, 47): its points on the strap at x 75 run from y 40 to 54 um
    assert changed and all(a.startswith('  ["M9"') and b.startswith('  ["M9"') for a, b in changed), changed
    assert '["M9", 75.000, 40.000]' in copy.read_text() and '["M9", 75.000, 40.000]' not in config.read_text()
    assert moved[0] == 'include = "limits.toml"' and moved[-1] == 'def = "x.def"'


def test_bumps_moved_copy_refuses_a_write(tmp_path):
    config = tmp_path / "grade.toml"
    config.write_text(BUMP_CONFIG)
    code, output = bumps(tmp_path, "--moved-copy", str(config), str(tmp_path / "c.toml"), "--shift", "3", "3",
                         "--write", str(config))
    assert code == 2 and "--shift is for --vsrc and --moved-copy alone" in output, output


def test_bumps_check_cannot_read_a_configuration_without_lists(tmp_path):
    config = tmp_path / "empty.toml"
    config.write_text('name = "bumps"\n')
    code, output = bumps(tmp_path, "--check", str(config))
    assert code == 1 and "no single sources.VDD list" in output, output


# drop-in: a die of 20 x 16 um with two pins on each edge, a supply strap and one macro

DROP_IN_PINS = {
    "s_axis_tvalid": ("INPUT", "W", 4000), "s_axis_tdata[0]": ("INPUT", "W", 6000),
    "m_axis_tvalid": ("OUTPUT", "E", 5000), "rec_ready": ("INPUT", "E", 9000),
    "core_clk": ("INPUT", "N", 9000), "irq": ("OUTPUT", "N", 12000),
    "scan_in[0]": ("INPUT", "S", 3000), "scan_out[0]": ("OUTPUT", "S", 5000),
}
DROP_IN_MACRO_LEF = "MACRO fakeram_256x64\n  CLASS BLOCK ;\n  SIZE 5 BY 5 ;\nEND fakeram_256x64\nEND LIBRARY\n"


def drop_in_def(die=(20000, 16000), pins=None, layers=None, shapes=None, macro=("u_ram.u_macro", 2000, 2000, "FN")):
    width, height = die
    pins = dict(DROP_IN_PINS, **(pins or {}))
    lines = ["VERSION 5.8 ;", "DESIGN rsd ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {height} ) ;",
             "COMPONENTS 2 ;"]
    if macro:
        lines.append("    - {} fakeram_256x64 + FIXED ( {} {} ) {} ;".format(*macro))
    lines += ["    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 8000 8000 ) N ;", "END COMPONENTS",
              f"PINS {len([pin for pin in pins.values() if pin]) + 1} ;",
              "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
              "      + PORT + LAYER M9 ( -160 -7000 ) ( 160 7000 ) + FIXED ( 10000 8000 ) N ;"]
    for name, pin in pins.items():
        if pin is None:
            continue
        direction, side, offset = pin
        place = {"W": (42, offset), "E": (width - 42, offset), "S": (offset, 42), "N": (offset, height - 42)}[side]
        layer = (layers or {}).get(name, "M4" if side in ("W", "E") else "M5")
        shape = (shapes or {}).get(name, "( -42 -12 ) ( 42 12 )" if side in ("W", "E") else "( -12 -42 ) ( 12 42 )")
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
                  f"      + PORT + LAYER {layer} {shape} + PLACED ( {place[0]} {place[1]} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def drop_in(tmp_path, checked_def=None, *extra):
    reference = tmp_path / "reference.def"
    checked = tmp_path / "checked.def"
    macro_lef = tmp_path / "macros.lef"
    reference.write_text(drop_in_def())
    checked.write_text(checked_def if checked_def is not None else drop_in_def())
    macro_lef.write_text(DROP_IN_MACRO_LEF)
    return run("check_drop_in.py", str(checked), "--reference", str(reference), "--macro-lef", str(macro_lef), *extra)


def test_drop_in_passes_on_the_same_layout(tmp_path):
    code, output = drop_in(tmp_path)
    assert code == 0, output
    assert "PASS pin order N: 2 pins" in output and "PASS macro places: 1 alike" in output
    assert "check_drop_in: PASS" in output


@pytest.mark.parametrize("changes, failing", [
    ({"die": (20000, 16200)}, ["die area", "pin position"]),
    ({"pins": {"scan_in[0]": ("INPUT", "S", 3500)}}, ["pin position"]),
    ({"pins": {"s_axis_tvalid": ("INPUT", "W", 6000), "s_axis_tdata[0]": ("INPUT", "W", 4000)}},
     ["pin order W", "pin position"]),
    ({"pins": {"irq": ("INPUT", "N", 12000)}}, ["pin direction"]),
    ({"layers": {"core_clk": "M7"}}, ["pin layer", "pin shape"]),
    ({"shapes": {"scan_out[0]": "( -12 -60 ) ( 12 60 )"}}, ["pin shape"]),
    ({"pins": {"rec_ready": ("INPUT", "N", 15000)}, "layers": {"rec_ready": "M4"},
      "shapes": {"rec_ready": "( -42 -12 ) ( 42 12 )"}}, ["pin order E", "pin order N", "pin position", "pin side"]),
    ({"pins": {"irq": None}}, ["pin order N", "pin set"]),
    ({"macro": ("u_ram.u_macro", 2000, 2540, "FN")}, ["macro places"]),
    ({"macro": ("u_ram.u_macro", 2000, 2000, "N")}, ["macro orientations"]),
    ({"macro": ("u_ram.u_other", 2000, 2000, "FN")}, ["macro names"]),
])
def test_drop_in_fails_on_a_changed_layout(tmp_path, changes, failing):
    code, output = drop_in(tmp_path, drop_in_def(**changes))
    assert code == 1, output
    assert failed_checks(output) == failing, output


@pytest.mark.parametrize("edit, failing", [
    (lambda text: text.replace("SIZE 20.0 BY 16.0", "SIZE 20.0 BY 16.2"), ["abstract size"]),
    (lambda text: text.replace("RECT 0.000 6.000 0.024 6.024", "RECT 0.000 6.048 0.024 6.072"), ["abstract pin shapes"]),
    (lambda text: text.replace("DIRECTION OUTPUT", "DIRECTION INOUT", 1), ["abstract pin direction"]),
    (lambda text: view_abstract(closed_track=30), ["abstract obstructions"]),
])
def test_drop_in_fails_on_a_changed_abstract(tmp_path, edit, failing):
    reference_lef = tmp_path / "reference.lef"
    checked_lef = tmp_path / "checked.lef"
    reference_lef.write_text(view_abstract())
    checked_lef.write_text(view_abstract())
    code, output = drop_in(tmp_path, None, "--lef", str(checked_lef), "--reference-lef", str(reference_lef))
    assert code == 0 and "PASS abstract obstructions" in output, output
    checked_lef.write_text(edit(view_abstract()))
    code, output = drop_in(tmp_path, None, "--lef", str(checked_lef), "--reference-lef", str(reference_lef))
    assert code == 1, output
    assert failed_checks(output) == failing, output


def test_drop_in_cannot_check_a_broken_input(tmp_path):
    code, output = drop_in(tmp_path, drop_in_def().replace("( 42 12 )", "( 42 twelve )", 1))
    assert code == 2 and "cannot check" in output, output
    broken = tmp_path / "broken.lef"
    broken.write_text(view_abstract()[:600])
    code, output = drop_in(tmp_path, None, "--lef", str(broken), "--reference-lef", str(broken))
    assert code == 2 and "cannot check" in output, output


# clock-tree slew: the tables of six sessions, two clocks, a clock-path limit of 60 ps

SLEW_LIMITS = ("set_max_transition -clock_path 60.0000 [get_clocks {core_clk}]",
               "set_max_transition -clock_path 60.0000 [get_clocks {cfg_clk}]")
SLEW_PINS = {"core_clk": (40.0, "core_clk"), "clkbuf_0_core_clk/A": (52.0, "core_clk"),
             "macro_clock_delay1/A": (55.0, "core_clk"), "u_cfg.q_reg/CLK": (30.0, "cfg_clk")}


def slew_tables(folder, slews=None, limits=SLEW_LIMITS, skip=None, extra_line=None):
    paths = []
    for corner in ("ss", "tt", "ff"):
        for mode in ("func", "shift"):
            path = folder / f"clock_slew_{corner}_{mode}.tsv"
            paths.append(str(path))
            if (corner, mode) == skip:
                continue
            rows = ["# generated by flow/check_clock_slew.tcl"]
            rows += [f"limit\t{corner}\t{mode}\t{line}" for line in limits]
            rows.append(f"nets\t{corner}\t{mode}\t3\t3\t3")
            for pin, (slew, clock) in SLEW_PINS.items():
                slew = (slews or {}).get((corner, pin), slew)
                rows.append(f"pin\t{corner}\t{mode}\t{slew:.2f}\t{pin}\t{clock}")
            rows += [extra_line] if extra_line else []
            path.write_text("\n".join(rows) + "\n")
    return paths


def clock_slew(tmp_path, *args, **tables):
    summary = tmp_path / "clock_slew.tsv"
    code, output = run("check_clock_slew.py", *slew_tables(tmp_path, **tables), "--corners", "ss", "tt", "ff",
                       "--out", str(summary), *args)
    return code, output, summary


def test_clock_slew_passes_under_the_limit(tmp_path):
    code, output, summary = clock_slew(tmp_path)
    assert code == 0, output
    assert "PASS SS func: worst 55.00 ps at macro_clock_delay1/A, limit 60 ps, 0 of 4 pins" in output
    rows = summary.read_text().splitlines()
    assert rows[2] == "SS\tfunc\t55.00\tmacro_clock_delay1/A\t60" and len(rows) == 8


def test_clock_slew_fails_on_a_slow_corner(tmp_path):
    code, output, summary = clock_slew(tmp_path, slews={("ss", "macro_clock_delay1/A"): 73.77,
                                                        ("ss", "clkbuf_0_core_clk/A"): 70.22})
    assert code == 1, output
    assert failed_checks(output) == ["SS func", "SS shift"], output
    assert "macro_clock_delay1/A 73.77 ps, clkbuf_0_core_clk/A 70.22 ps" in output
    assert "SS\tshift\t73.77\tmacro_clock_delay1/A\t60" in summary.read_text()


def test_clock_slew_fails_under_a_lower_limit(tmp_path):
    code, output, _ = clock_slew(tmp_path, "--limit", "50")
    assert code == 1, output
    assert len(failed_checks(output)) == 6, output


def test_clock_slew_fails_without_a_clock_path_limit(tmp_path):
    code, output, _ = clock_slew(tmp_path, limits=("set_max_transition 320.0000 [current_design]",))
    assert code == 1, output
    assert "the constraints set no clock-path limit" in output


def test_clock_slew_fails_on_a_clock_without_a_limit(tmp_path):
    code, output, _ = clock_slew(tmp_path, limits=SLEW_LIMITS[:1])
    assert code == 1, output
    assert "no clock-path limit on cfg_clk" in output


@pytest.mark.parametrize("tables", [{"skip": ("tt", "shift")}, {"extra_line": "pin\tss\tfunc\tfast\tu_a/CLK\tcore_clk"},
                                    {"limits": ("set_max_transition -clock_path [get_clocks {core_clk}]",)}])
def test_clock_slew_cannot_check_a_missing_or_broken_table(tmp_path, tables):
    code, output, _ = clock_slew(tmp_path, **tables)
    assert code == 2, output
    assert "cannot check" in output


# hold at FF: the tables of the two modes

HOLD_SLACKS = [(12.4, "u_m.u_macro/wdata_in[3]", "u_a.q_reg/QN"), (15.0, "u_b.q_reg/D", "s_axis_tdata[1]"),
               (40.2, "u_c.q_reg/SI", "u_b.q_reg/QN")]


def hold_tables(folder, changes=None, skip=None, worst=None, timed=None):
    paths = []
    for mode in ("func", "shift"):
        path = folder / f"hold_ff_{mode}.tsv"
        paths.append(str(path))
        if mode == skip:
            continue
        slacks = [((changes or {}).get((mode, end), slack), end, start) for slack, end, start in HOLD_SLACKS]
        rows = ["# generated by flow/check_hold.tcl"]
        rows += [f"slack\tFF\t{mode}\t{slack:.2f}\t{end}\t{start}" for slack, end, start in slacks]
        rows.append(f"worst\tFF\t{mode}\t{worst if worst is not None else min(slacks)[0]:.2f}\t"
                    f"{timed or len(slacks)}\t5")
        path.write_text("\n".join(rows) + "\n")
    return paths


def hold(tmp_path, *args, **tables):
    summary = tmp_path / "hold_ff.tsv"
    code, output = run("check_hold.py", *hold_tables(tmp_path, **tables), "--margin", "11", "--out", str(summary),
                       *args)
    return code, output, summary


def test_hold_passes_above_the_margin(tmp_path):
    code, output, summary = hold(tmp_path)
    assert code == 0, output
    assert "PASS FF func: worst 12.40 ps at u_m.u_macro/wdata_in[3], 0 of 3 timed endpoints" in output
    assert "FF\tshift\t12.40\tu_m.u_macro/wdata_in[3]\tu_a.q_reg/QN\t0\t11" in summary.read_text()


def test_hold_fails_below_the_margin(tmp_path):
    code, output, summary = hold(tmp_path, changes={("shift", "u_b.q_reg/D"): 8.12})
    assert code == 1, output
    assert failed_checks(output) == ["FF shift"], output
    assert "8.12 ps  u_b.q_reg/D  from s_axis_tdata[1]" in output
    assert "FF\tshift\t8.12\tu_b.q_reg/D\ts_axis_tdata[1]\t1\t11" in summary.read_text()


def test_hold_fails_under_a_higher_margin(tmp_path):
    code, output = run("check_hold.py", *hold_tables(tmp_path), "--margin", "13")
    assert code == 1, output
    assert failed_checks(output) == ["FF func", "FF shift"], output


@pytest.mark.parametrize("tables", [{"skip": "shift"}, {"worst": 9.5}, {"timed": 4}])
def test_hold_cannot_check_a_missing_or_partial_table(tmp_path, tables):
    code, output, _ = hold(tmp_path, **tables)
    assert code == 2, output
    assert "cannot check" in output


def test_bumps_write_voltage_sources_with_the_pattern_moved(tmp_path):
    code, output = bumps(tmp_path, "--vsrc", str(tmp_path / "nominal"))
    assert code == 0, output
    nominal = (tmp_path / "nominal" / "VDD.vsrc").read_text().splitlines()
    assert "75.000, 43.000, 2.000, 0.700" in nominal
    assert all(line.endswith(", 0.000") for line in (tmp_path / "nominal" / "VSS.vsrc").read_text().splitlines())
    code, output = bumps(tmp_path, "--vsrc", str(tmp_path / "moved"), "--shift", "3", "-3")
    assert code == 0, output
    moved = (tmp_path / "moved" / "VDD.vsrc").read_text().splitlines()
    under_centre = ["75.000, %.3f, 2.000, 0.700" % (40 + 2 * step) for step in range(8)]
    assert all(point in moved for point in under_centre) and "75.000, 43.000, 2.000, 0.700" not in moved


def test_bumps_keep_sign_off_lists_centred(tmp_path):
    config = tmp_path / "frozen.toml"
    config.write_text(BUMP_CONFIG)
    code, output = bumps(tmp_path, "--write", str(config), "--vsrc", str(tmp_path / "moved"), "--shift", "3", "3")
    assert code == 2 and "--shift is for --vsrc and --moved-copy alone" in output, output
    assert config.read_text() == BUMP_CONFIG


# drop with the bump pattern moved: a log of the drop analysis, one line for each rail and pattern
def ir_log(tmp_path, drops=None, skip=(), extra=()):
    drops = drops or {}
    lines = ["ir-drop: power: standard cells 14.73 mW, memories 136.60 mW, total 151.33 mW"]
    for shift in [(0, 0), (3, 3), (3, -3), (-3, 3), (-3, -3)]:
        for rail in ("VDD", "VSS"):
            if (rail, shift) in skip:
                continue
            percent = drops.get((rail, shift), 2.0 if shift == (0, 0) else 2.5)
            lines.append("ir-drop: %s %s (%g, %g um): power 151.33 mW, worst drop %.2f mV, %.3f %%, "
                         "at u_m.u_macro (94.7000, 147.3600)"
                         % (rail, "nominal" if shift == (0, 0) else "shifted", shift[0], shift[1],
                            percent * 7, percent))
    log = tmp_path / "ir_drop.log"
    log.write_text("\n".join(lines + list(extra)) + "\n")
    return str(log)


def ir_shift(log, limit="3"):
    return run("check_ir_shift.py", log, "--shift", "3", "--limit", limit)


def test_ir_shift_passes_within_the_limit(tmp_path):
    code, output = ir_shift(ir_log(tmp_path, {("VDD", (3, -3)): 2.738}))
    assert code == 0, output
    assert "check-ir-shift: VDD: nominal 2.000 %, moved by 3, -3 um 2.738 %" in output
    assert "check-ir-shift: PASS" in output


def test_ir_shift_fails_over_the_limit(tmp_path):
    log = ir_log(tmp_path, {("VDD", (-3, -3)): 3.433, ("VSS", (0, 0)): 3.2})
    code, output = ir_shift(log)
    assert code == 1, output
    assert "check-ir-shift: FAIL: VDD 3.433 % with the pattern moved by -3, -3 um, limit 3 %" in output
    code, output = ir_shift(ir_log(tmp_path), limit="2.4")
    assert code == 1 and "VDD 2.500 %" in output and "VSS 2.500 %" in output, output


@pytest.mark.parametrize("log", [
    {"skip": [("VSS", (-3, 3))]},
    {"skip": [(rail, shift) for rail in ("VDD", "VSS") for shift in [(0, 0), (3, 3), (3, -3), (-3, 3), (-3, -3)]]},
    {"extra": ["ir-drop: VDD shifted (3, 3 um): worst drop 31 mV"]},
    {"extra": ["Error: ir_drop.tcl, 163 PSM-0075"]},
])
def test_ir_shift_cannot_check_a_partial_log(tmp_path, log):
    code, output = ir_shift(ir_log(tmp_path, **log))
    assert code == 2, output
    assert "cannot check" in output


def test_ir_shift_cannot_check_a_missing_log(tmp_path):
    code, output = ir_shift(str(tmp_path / "ir_drop.log"))
    assert code == 2 and "cannot check" in output, output


# sign-off's drop with the bumps moved: the summary of the four runs
def ir_report(folder, vdd="2.5569", vss="2.488", status="pass"):
    folder.mkdir(parents=True, exist_ok=True)
    items = [{"name": "drop/VDD", "status": status, "text": vdd + " % (at most 3), 17.9 mV at u_a (1.0, 2.0)"},
             {"name": "drop/VSS", "status": "pass", "text": vss + " % (at most 3), 17.4 mV at u_b (3.0, 4.0)"}]
    (folder / "report.json").write_text(json.dumps({"checks": {"ir": {"status": status, "items": items}}}))
    return "%s=%s" % (folder.name, folder)


def ir_moved(*args):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "ir_moved.py"), "--limit", "3", *args],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_ir_moved_gives_the_worst_per_rail(tmp_path):
    code, output = ir_moved(ir_report(tmp_path / "x3_y3"), ir_report(tmp_path / "x-3_y-3", vdd="2.7612"))
    assert code == 0 and "worst VDD: 2.76% (17.9 mV) with the bumps moved x-3_y-3" in output, output
    assert "ir_moved: PASS" in output, output


def test_ir_moved_fails_above_the_limit(tmp_path):
    code, output = ir_moved(ir_report(tmp_path / "x3_y3"), ir_report(tmp_path / "x3_y-3", vdd="3.0100",
                                                                        status="fail"))
    assert code == 1 and "VDD is above 3%" in output, output


def test_ir_moved_fails_on_a_missing_or_unread_run(tmp_path):
    code, output = ir_moved(ir_report(tmp_path / "x3_y3"), "x3_y-3=%s" % (tmp_path / "none"))
    assert code == 1 and "cannot read" in output, output
    folder = tmp_path / "odd"
    ir_report(folder)
    (folder / "report.json").write_text((folder / "report.json").read_text().replace(" % (at most 3)", " percent"))
    code, output = ir_moved("odd=%s" % folder)
    assert code == 1 and "cannot read the item drop/VDD" in output, output


def good_die():
    with open(case("good.def")) as stream:
        numbers = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", stream.read()).groups()]
    return (numbers[2] - numbers[0]) / 1000, (numbers[3] - numbers[1]) / 1000


@pytest.mark.parametrize("lines, failing", [
    # a derivative's ratio range that the layout misses, and a fixed die that it does not have
    (["set aspect_ratio_range {{1.0 1.2}}"], "outline"),
    (["set frozen_die {{{width:.3f} {height_less:.3f}}}"], "die"),
    # rooms for a later change that the layout does not keep
    (["set eco_reserve_pct 3.0"], "keep-outs"),
])
def test_floorplan_fails_on_a_derivative_setting(tmp_path, lines, failing):
    width, height = good_die()
    derivative = tmp_path / "derivative.tcl"
    derivative.write_text("\n".join(line.format(width=width, height_less=height - 0.27) for line in lines) + "\n")
    code, output = floorplan(settings=[case("settings.tcl"), str(derivative)])
    assert code == 1, output
    assert failed_checks(output) == [failing], output


def test_floorplan_passes_on_the_derivative_settings_that_it_meets(tmp_path):
    width, height = good_die()
    derivative = tmp_path / "derivative.tcl"
    derivative.write_text(f"set aspect_ratio_range {{1.2 1.4}}\nset frozen_die {{{width:.3f} {height:.3f}}}\n"
                          "set eco_reserve_pct 0\n")
    code, output = floorplan(settings=[case("settings.tcl"), str(derivative)])
    assert code == 0, output
    assert "PASS die:" in output and "range 1.2 to 1.4" in output


def test_bumps_from_the_edges_give_rsd_pattern_on_rsd_die(tmp_path):
    # On rsd's die of 211.464 x 162.540 um, the lattices measured from the edges fall where the centred ones do.
    layout = tmp_path / "rsd.def"
    layout.write_text(BUMP_DEF.replace("( 100000 100000 )", "( 211464 162540 )").replace("* 100000", "* 162540")
                      .replace("( 75000 0 )", "( 80732 0 )").replace("( 25000 0 )", "( 30732 0 )")
                      .replace("( 50000 0 )", "( 55732 0 )"))
    config = tmp_path / "config.toml"
    config.write_text(BUMP_CONFIG)
    script = os.path.join(ROOT, "flow", "bumps.py")
    result = subprocess.run([sys.executable, script, str(layout), "--write", str(config)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    result = subprocess.run([sys.executable, script, str(layout), "--origin", "edges", "--check", str(config)],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr
    # and on a 100 um die they do not
    code, output = bumps(tmp_path, "--write", str(config))
    assert code == 0, output
    code, output = bumps(tmp_path, "--origin", "edges", "--check", str(config))
    assert code == 1, output


def test_bumps_band_depth_fails_over_the_limit(tmp_path):
    code, output = bumps(tmp_path, "--origin", "edges", "--max-band", "30")
    assert code == 0, output
    assert "VDD bands from the edges: west 25.00 um" in output
    code, output = bumps(tmp_path, "--origin", "edges", "--max-band", "20")
    assert code == 1, output
    assert "bands deeper than 20 um: VDD west 25.00 um" in output


def test_bumps_from_the_edges_differ_from_the_centre_on_another_die(tmp_path):
    # 137 um high: from the centre the VSS rows leave 43 um bands (design review C5), from the edges no more than 31.
    layout = tmp_path / "tall.def"
    layout.write_text(BUMP_DEF.replace("( 100000 100000 )", "( 100000 137000 )").replace("* 100000", "* 137000"))
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "bumps.py"), str(layout), "--max-band", "31.3"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VSS south 43.50 um" in result.stdout + result.stderr
    result = subprocess.run([sys.executable, os.path.join(ROOT, "flow", "bumps.py"), str(layout), "--origin", "edges",
                             "--max-band", "31.3"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout + result.stderr


# metal-only change: held layers, spliced nets and blockages on free tracks

ROUTED_DEF = """VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
TRACKS Y 16 DO 31 STEP 64 LAYER M6 ;
TRACKS X 16 DO 31 STEP 64 LAYER M7 ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 900 100 )
      NEW M6 ( 100 208 ) ( 900 208 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED M3 ( 500 100 ) ( 500 900 ) ;
END NETS
END DESIGN
"""

TECH_LEF = """LAYER M6
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 0.032 ;
END M6
LAYER M7
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 0.032 ;
END M7
"""


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return str(path)


def test_layer_diff_passes_when_held_layers_keep_their_shapes(tmp_path):
    before = write(tmp_path, "before.def", ROUTED_DEF)
    after = write(tmp_path, "after.def", ROUTED_DEF.replace("( 500 100 ) ( 500 900 )", "( 500 100 ) ( 500 700 )"))
    lef = write(tmp_path, "tech.lef", TECH_LEF)
    code, output = run("layer_diff.py", before, after, "--lef", lef, "--keep", "M6", "M7")
    assert code == 0, output
    assert "M3: 1 shapes removed, 1 added, on 1 nets" in output


def test_layer_diff_fails_when_a_held_layer_changes(tmp_path):
    before = write(tmp_path, "before.def", ROUTED_DEF)
    after = write(tmp_path, "after.def", ROUTED_DEF.replace("NEW M6 ( 100 208 ) ( 900 208 )",
                                                             "NEW M6 ( 100 208 ) ( 700 208 )"))
    lef = write(tmp_path, "tech.lef", TECH_LEF)
    code, output = run("layer_diff.py", before, after, "--lef", lef, "--keep", "M6", "M7")
    assert code == 1 and "held layers changed: M6" in output, output


def test_splice_takes_the_listed_nets_alone(tmp_path):
    base = write(tmp_path, "base.def", ROUTED_DEF)
    routed = write(tmp_path, "routed.def", ROUTED_DEF.replace("( 500 100 ) ( 500 900 )", "( 500 100 ) ( 500 800 )")
                   .replace("( 100 100 ) ( 900 100 )", "( 100 100 ) ( 800 100 )"))
    nets = write(tmp_path, "nets.txt", "b\n")
    out = str(tmp_path / "out.def")
    code, output = run("splice_nets.py", base, routed, "--nets", nets, "--out", out)
    assert code == 0, output
    text = open(out).read()
    assert "( 500 100 ) ( 500 800 )" in text and "( 100 100 ) ( 900 100 )" in text


def test_splice_fails_on_a_net_that_is_not_routed(tmp_path):
    base = write(tmp_path, "base.def", ROUTED_DEF)
    routed = write(tmp_path, "routed.def", ROUTED_DEF.replace("    - b ( u3 Y ) ( u4 A ) + USE SIGNAL\n"
                                                              "      + ROUTED M3 ( 500 100 ) ( 500 900 ) ;\n", ""))
    nets = write(tmp_path, "nets.txt", "b\n")
    code, output = run("splice_nets.py", base, routed, "--nets", nets, "--out", str(tmp_path / "out.def"))
    assert code == 1 and "1 not routed" in output, output


def test_blockages_cover_free_tracks_and_clear_the_wires(tmp_path):
    layout = write(tmp_path, "layout.def", ROUTED_DEF)
    lef = write(tmp_path, "tech.lef", TECH_LEF)
    out = str(tmp_path / "blockages.tcl")
    users = str(tmp_path / "users.txt")
    code, output = run("metal_blockages.py", layout, "--lef", lef, "--layers", "M6", "M7", "--out", out,
                       "--users", users)
    assert code == 0, output
    boxes = [tuple(int(value) for value in line.split("]")[-2].split()[-4:])
             for line in open(out) if "findLayer M6" in line]
    # the wire of net a on the track at y = 208 stays clear, with room ahead of its ends
    for x1, y1, x2, y2 in boxes:
        if y1 <= 208 <= y2:
            assert x2 <= 100 - 16 - 80 or x1 >= 900 + 16 + 80
    assert any(y1 <= 16 <= y2 and x1 == 0 and x2 == 2000 for x1, y1, x2, y2 in boxes)
    assert open(users).read() == "a\n"


ABSTRACT = """VERSION 5.8 ;
MACRO rsd
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0 1 0.2 1.1 ;
    END
  END a
  PIN VDD
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1 0 2 10 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END rsd
"""


def test_abstracts_compare_by_content_not_order(tmp_path):
    reference = write(tmp_path, "a.lef", ABSTRACT)
    pin_a = ABSTRACT[ABSTRACT.index("  PIN a"):ABSTRACT.index("  PIN VDD")]
    pin_vdd = ABSTRACT[ABSTRACT.index("  PIN VDD"):ABSTRACT.index("  OBS")]
    reordered = write(tmp_path, "b.lef", ABSTRACT.replace(pin_a + pin_vdd, pin_vdd + pin_a))
    code, output = run("compare_abstracts.py", reference, reordered)
    assert code == 0, output


def test_abstracts_differ_on_a_moved_pin(tmp_path):
    reference = write(tmp_path, "a.lef", ABSTRACT)
    moved = write(tmp_path, "b.lef", ABSTRACT.replace("RECT 0 1 0.2 1.1", "RECT 0 2 0.2 2.1"))
    code, output = run("compare_abstracts.py", reference, moved)
    assert code == 1 and "pin a differs" in output, output


def cross_clock_tables(tmp_path, slacks, drop=None):
    """Tables of flow/cross_clock.tcl at SS and FF in func, with slack (setup, hold) by launch clock."""
    paths = []
    for corner in ("ss", "ff"):
        path = tmp_path / f"cross_clock_{corner}_func.tsv"
        lines = ["# generated by flow/cross_clock.tcl: kind, corner, mode, then the row's fields"]
        for launch, capture in (("core_clk", "cfg_clk"), ("cfg_clk", "core_clk")):
            for analysis, slack in zip(("max", "min"), slacks[corner][launch]):
                if (corner, launch, analysis) == drop:
                    continue
                lines.append("\t".join(["worst", corner, "func", launch, capture, analysis, f"{slack:.2f}", "12",
                                        "u_a/CLK", "u_b/D"]))
        path.write_text("\n".join(lines) + "\n")
        paths.append(str(path))
    return paths


CROSS_SLACKS = {"ss": {"core_clk": (400.0, 60.0), "cfg_clk": (300.0, 70.0)},
                "ff": {"core_clk": (700.0, 25.0), "cfg_clk": (650.0, 30.0)}}


def test_cross_clock_gives_each_way_from_the_worst_bound(tmp_path):
    code, output = run("cross_clock.py", *cross_clock_tables(tmp_path, CROSS_SLACKS), "--corners", "ss", "ff",
                       "--modes", "func", "--name", "rsd", "--min-ps", "20")
    assert code == 0, output
    # late: core-to-cfg hold at FF (25); early: cfg-to-core hold at FF (30)
    assert "cfg_clk late up to 25.00 ps, bound by hold core_clk -> cfg_clk at ff func" in output
    assert "cfg_clk early up to 30.00 ps, bound by hold cfg_clk -> core_clk at ff func" in output


def test_cross_clock_fails_under_the_allowed_skew(tmp_path):
    code, output = run("cross_clock.py", *cross_clock_tables(tmp_path, CROSS_SLACKS), "--corners", "ss", "ff",
                       "--modes", "func", "--name", "rsd", "--min-ps", "28")
    assert code == 1
    assert "late up to 25.00 ps" in output and "FAIL" in output


def test_cross_clock_fails_on_a_missing_row_or_table(tmp_path):
    tables = cross_clock_tables(tmp_path, CROSS_SLACKS, drop=("ff", "cfg_clk", "max"))
    code, output = run("cross_clock.py", *tables, "--corners", "ss", "ff", "--modes", "func", "--name", "rsd")
    assert code == 1 and "no row for ff func cfg_clk core_clk max" in output
    code, output = run("cross_clock.py", str(tmp_path / "absent.tsv"), "--corners", "ss", "--modes", "func",
                       "--name", "rsd")
    assert code == 1 and "FAIL" in output
