"""Tests of the router's violation report reader (flow/scripts/drc_report.tcl)."""

import subprocess
from pathlib import Path

import pytest

READER = Path(__file__).resolve().parent.parent / "flow" / "scripts" / "drc_report.tcl"

REPORT = """\
violation type: Short
\tsrcs: net:VDD net:net13899
\tbbox = (286.6560, 110.5920) - (286.6990, 110.6240) on Layer M6
violation type: Short
\tsrcs: inst:u_part2 net:net13899
\tbbox = (286.6560, 110.5920) - (286.6990, 110.6240) on Layer M6
violation type: Short
\tsrcs: obstruction:  obstruction:  net:net13899
\tbbox = (286.6560, 110.5920) - (286.6990, 110.6240) on Layer M6
violation type: Metal Spacing
\tsrcs: net:VDD net:net14959
\tbbox = (4.4720, 100.2770) - (4.4800, 100.3680) on Layer M7
"""


def read(tmp_path, text):
    report = tmp_path / "drc.rpt"
    report.write_text(text)
    script = tmp_path / "read.tcl"
    script.write_text(f"source {READER}\n"
                      f"lassign [drc_report_nets {report}] count nets\n"
                      "puts $count\nforeach net $nets {puts $net}\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True)


def test_counts_violations_and_names_each_net_once(tmp_path):
    result = read(tmp_path, REPORT)
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["4", "VDD", "net13899", "net14959"]


def test_empty_report_is_clean(tmp_path):
    result = read(tmp_path, "")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["0"]


def test_escaped_net_names_are_kept(tmp_path):
    result = read(tmp_path, "violation type: Short\n\tsrcs: net:u_a\\[3\\] net:VSS\n"
                            "\tbbox = (1.0, 1.0) - (2.0, 2.0) on Layer M2\n")
    assert result.returncode == 0, result.stderr
    assert result.stdout.split() == ["1", "u_a\\[3\\]", "VSS"]


@pytest.mark.parametrize("line", [
    "Number of violations = 4",
    "violation type:",
    "\tbbox 1 2 3 4",
])
def test_unknown_line_stops_the_reader(tmp_path, line):
    result = read(tmp_path, REPORT + line + "\n")
    assert result.returncode != 0
    assert "unparsed line" in result.stderr
