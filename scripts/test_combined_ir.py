"""Tests of combined_ir.py on small hand-made sign-off folders."""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("combined_ir.py")
GDS = "build/wge_part/6_final.gds"

LEF = """\
MACRO wge_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
END wge_part
"""

DEF = """\
VERSION 5.8 ;
DESIGN rata_wge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 3 ;
    - u_part0 wge_part + FIXED ( 10000 25000 ) N ;
    - u_part1 wge_part + FIXED ( 40000 5000 ) {orientation} ;
    - u_top_buf BUFx2_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
END COMPONENTS
END DESIGN
"""

BUMPS = """\
net,x_um,y_um,pad_um
VDD,20.0,10.0,20.0
VSS,60.0,10.0,20.0
VSS,20.0,30.0,20.0
VDD,60.0,30.0,20.0
"""

LOG = """\
[INFO PSM-0040] All shapes on net {net} are connected.
########## IR report #################
Net              : {net}
Corner           : default
Total power      : {watts:.2e} W
Supply voltage   : {supply:.2e} V
Worstcase IR drop: 1.00e-02 V
######################################
SCRIPT FINISHED
"""


def report(power_mw, run="workload", gds="abc123", part_note=2.0, feed=True):
    notes = [f"each wge_part counts with the {part_note:.2f} mW of its own run"] if part_note else []
    ir_notes = ["static, with ideal supplies: VDD at the 4 points of power.sources; "
                "VSS at the 4 points of power.sources"] if feed else \
        ["static, with ideal supplies: VDD over its 32 pin shapes on M6"]
    return {
        "inputs": {GDS: gds},
        "checks": {
            "power": {"items": [{"name": "total", "status": "pass",
                                 "text": f"{power_mw:.2f} mW on the run test={run}, mode func, corner TT"}],
                      "notes": notes},
            "ir": {"notes": ir_notes},
        },
    }


def voltages(net, rows):
    """Rows of (instance, x, y, drop in mV) as a PSM voltage file."""
    lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
    for instance, x, y, drop_mv in rows:
        volts = drop_mv / 1000 if net == "VSS" else 0.7 - drop_mv / 1000
        lines.append(f"{instance},{net},M1,{x:.4f},{y:.4f},{volts:.6f}")
    return "\n".join(lines) + "\n"


def make_inputs(tmp_path, orientation="FS", pin_mv=(4.0, 10.0), part_mv=2.0, top_cell_mv=3.0,
                top=None, part=None):
    """Two sign-off folders: partition 1's pins sit at pin_mv[1] and a partition cell at part_mv."""
    top_folder = tmp_path / "top"
    part_folder = tmp_path / "part"
    for folder in (top_folder, part_folder):
        (folder / "ir").mkdir(parents=True)
    database = tmp_path / "6_final.odb"
    database.write_bytes(b"top database")
    top = top or report(10.0)
    top["inputs"][str(database)] = hashlib.sha256(database.read_bytes()).hexdigest()
    (top_folder / "report.json").write_text(json.dumps(top))
    (part_folder / "report.json").write_text(json.dumps(part or report(2.0, part_note=None, feed=False)))
    for net in ("VDD", "VSS"):
        supply = 0.7 if net == "VDD" else 0.0
        (top_folder / "ir" / f"{net}.log").write_text(LOG.format(net=net, watts=0.010, supply=supply))
        (part_folder / "ir" / f"{net}.log").write_text(LOG.format(net=net, watts=0.002, supply=supply))
        (top_folder / "ir" / f"{net}.voltage.csv").write_text(voltages(net, [
            ("u_top_buf", 70.0, 30.0, top_cell_mv),
            ("u_part0", 20.0, 30.0, pin_mv[0]),
            ("u_part1", 50.0, 10.0, pin_mv[1]),
        ]))
        (part_folder / "ir" / f"{net}.voltage.csv").write_text(voltages(net, [
            ("cell_a", 1.0, 2.0, part_mv),
            ("cell_b", 15.0, 8.0, part_mv / 4),
        ]))
    (tmp_path / "top.def").write_text(DEF.format(orientation=orientation))
    (tmp_path / "wge_part.lef").write_text(LEF)
    (tmp_path / "bumps.csv").write_text(BUMPS)
    return top_folder, part_folder


def run(tmp_path):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"), "--part", str(tmp_path / "part"),
         "--top-def", str(tmp_path / "top.def"), "--part-lef", str(tmp_path / "wge_part.lef"),
         "--bumps", str(tmp_path / "bumps.csv"), "--out", str(tmp_path / "out")],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_adds_both_levels_at_the_mirrored_point(tmp_path):
    make_inputs(tmp_path)
    code, output = run(tmp_path)
    assert code == 0, output

    # 1.25 x (10 + 2) mV at partition 1's cell_a, mirrored about x: (40 + 1, 5 + 10 - 2)
    assert "VDD: pass  combined 15.00 mV, 2.143% of 0.7 V" in output
    assert "at u_part1/cell_a (41.000, 13.000)" in output
    assert "VSS: pass  combined 15.00 mV" in output
    assert "VDD: worst bump (20.000, 10.000): 15.00 mV" in output
    assert "VSS: worst bump (60.000, 10.000): 15.00 mV" in output
    summary = (tmp_path / "out" / "combined_ir.txt").read_text()
    assert summary.splitlines()[-1].startswith("combined_ir: passed")
    table = (tmp_path / "out" / "combined_ir_VDD.csv").read_text().splitlines()
    assert table[0] == "bump_x_um,bump_y_um,points,worst_mv,worst_pct,worst_at"
    assert table[1].startswith("20.000,10.000,")


@pytest.mark.parametrize("orientation, where", [
    ("N", "(41.000, 7.000)"),
    ("FN", "(59.000, 7.000)"),
    ("S", "(59.000, 13.000)"),
])
def test_each_legal_orientation_places_the_point(tmp_path, orientation, where):
    make_inputs(tmp_path, orientation=orientation)
    code, output = run(tmp_path)
    assert code == 0, output
    assert f"at u_part1/cell_a {where}" in output


def test_over_three_percent_fails(tmp_path):
    # 1.25 x (15 + 2) = 21.25 mV, 3.04% of 0.7 V
    make_inputs(tmp_path, pin_mv=(4.0, 15.0))
    code, output = run(tmp_path)
    assert code == 1
    assert "VDD: FAIL  combined 21.25 mV, 3.036%" in output
    assert "combined_ir: FAILED: VDD, VSS" in output


def test_just_under_three_percent_passes(tmp_path):
    # 1.25 x (14.7 + 2) = 20.875 mV, 2.98% of 0.7 V
    make_inputs(tmp_path, pin_mv=(4.0, 14.7))
    code, output = run(tmp_path)
    assert code == 0, output


def test_partition_power_above_the_tops_share_raises_the_top(tmp_path):
    # The partition now draws 3 mW and the top drew it at 2 mW, so the top's map is raised 1.5 times.
    make_inputs(tmp_path, pin_mv=(4.0, 8.0), part=report(3.0, part_note=None, feed=False))
    for net in ("VDD", "VSS"):
        supply = 0.7 if net == "VDD" else 0.0
        (tmp_path / "part" / "ir" / f"{net}.log").write_text(LOG.format(net=net, watts=0.003, supply=supply))
    code, output = run(tmp_path)
    assert code == 0, output
    assert "scale top 1.8750, partition 1.2500" in output
    assert "combined 17.50 mV" in output


@pytest.mark.parametrize("change, message", [
    (lambda path: (path / "part" / "ir" / "VSS.voltage.csv").unlink(), "VSS.voltage.csv unread"),
    (lambda path: (path / "top" / "ir" / "VDD.voltage.csv").write_text(
        "Instance,Terminal,Layer,X location,Y location,Voltage\nu_part0,VDD,M1,20.0,thirty,0.69\n"),
     "line 2 unread"),
    (lambda path: (path / "top" / "ir" / "VDD.log").write_text("Error: solver failed\n"),
     "no finished IR report"),
    (lambda path: (path / "top" / "report.json").write_text(json.dumps(report(10.0, run="apb"))),
     "not the peak-power run"),
    (lambda path: (path / "part" / "report.json").write_text(
        json.dumps(report(2.0, gds="def456", part_note=None, feed=False))), "read build/wge_part/6_final.gds"),
    (lambda path: (path / "top" / "report.json").write_text(json.dumps(report(10.0, feed=False))),
     "not fed at the bumps"),
    (lambda path: (path / "top" / "report.json").write_text(json.dumps(report(10.0, part_note=None))),
     "no power note"),
    (lambda path: (path / "top.def").write_text(DEF.format(orientation="E")), "90 degree turn"),
    (lambda path: (path / "bumps.csv").write_text("net,x,y\n"), "header"),
])
def test_a_bad_or_missing_input_fails(tmp_path, change, message):
    make_inputs(tmp_path)
    change(tmp_path)
    code, output = run(tmp_path)
    assert code == 1
    assert message in output
    assert "combined_ir: FAILED" in (tmp_path / "out" / "combined_ir.txt").read_text()


def test_database_that_sign_off_did_not_read_fails(tmp_path):
    make_inputs(tmp_path)
    (tmp_path / "6_final.odb").write_bytes(b"another top database")
    code, output = run(tmp_path)
    assert code == 1
    assert f"{tmp_path / '6_final.odb'} changed since {tmp_path / 'top'} read it" in output


def test_def_of_another_top_fails(tmp_path):
    make_inputs(tmp_path)
    other = tmp_path / "eco"
    other.mkdir()
    (other / "6_final.odb").write_bytes(b"top database")
    (other / "6_final.def").write_text(DEF.format(orientation="FS"))
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top"), "--part", str(tmp_path / "part"),
         "--top-def", str(other / "6_final.def"), "--part-lef", str(tmp_path / "wge_part.lef"),
         "--bumps", str(tmp_path / "bumps.csv"), "--out", str(tmp_path / "out")],
        capture_output=True, text=True)
    assert result.returncode == 1
    assert f"did not read {other / '6_final.odb'}, the database beside" in result.stdout


def test_partition_missing_from_the_tops_map_fails(tmp_path):
    make_inputs(tmp_path)
    path = tmp_path / "top" / "ir" / "VSS.voltage.csv"
    path.write_text("".join(line for line in path.read_text().splitlines(True) if not line.startswith("u_part1,")))
    code, output = run(tmp_path)
    assert code == 1
    assert "0 rows for u_part1" in output
