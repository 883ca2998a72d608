"""The layout checks pass on a good layout and fail, each for its own reason, on the bad cases."""

import filecmp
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


def floorplan(def_name="good.def", chains="good_chains.txt", cells="cells.lef"):
    return run("check_floorplan.py", case(def_name), "--chains", case(chains),
               "--settings", case("settings.tcl"), "--lef", case("tech.lef"), case(cells))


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
