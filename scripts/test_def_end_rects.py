"""Tests of def_end_rects.py on small hand-written DEF nets."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("def_end_rects.py")

TECH_LEF = """\
LAYER M1
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
  WIDTH 0.018 ;
END M3
"""

HEAD = """\
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
"""
TAIL = """\
END NETS
END DESIGN
"""


def rewrite(tmp_path, routing):
    lef = tmp_path / "tech.lef"
    lef.write_text(TECH_LEF)
    source = tmp_path / "in.def"
    source.write_text(HEAD + routing + TAIL)
    target = tmp_path / "out.def"
    run = subprocess.run([sys.executable, str(SCRIPT), str(lef), str(source), str(target)],
                         capture_output=True, text=True, check=True)
    return target.read_text(), run.stdout


def test_stub_at_the_end_becomes_its_rectangle(tmp_path):
    # A 3 nm stub with no extension after a via: the sixth top's form
    text, out = rewrite(tmp_path,
        "      + ROUTED M1 ( 1000 2000 ) VIA12 VIA23 ( * 1500 ) VIA23 ( 900 * ) ( 897 * 0 ) ;\n")
    assert "( 900 * 0 ) RECT ( -3 -9 0 9 ) ;" in text
    assert "( 897 * 0 )" not in text
    assert "1 wire ends rewritten" in out


def test_stub_going_east_and_a_wrapped_path(tmp_path):
    text, out = rewrite(tmp_path,
        "      + ROUTED M1 ( 1000 2000 ) VIA12 ( 1200 * )\n"
        "     ( 1300 * ) ( 1315 * 0 ) ;\n")
    assert "( 1300 * 0 ) RECT ( 0 -9 15 9 ) ;" in text
    assert "1 wire ends rewritten" in out


def test_vertical_stub(tmp_path):
    text, _ = rewrite(tmp_path, "      + ROUTED M3 ( 500 700 ) ( * 900 ) ( * 910 0 ) ;\n")
    assert "( * 900 0 ) RECT ( -9 0 9 10 ) ;" in text


def test_what_is_left_alone(tmp_path):
    routing = (
        # a stub as long as the wire is wide
        "      + ROUTED M2 ( 100 200 ) ( 300 * ) ( 318 * 0 )\n"
        # a short end with the default extension
        "      NEW M2 ( 100 400 ) ( 300 * ) ( 303 * )\n"
        # a via this script does not know
        "      NEW M2 ( 100 600 ) VIAX ( 300 * ) ( 303 * 0 )\n"
        # a path that ends on a via
        "      NEW M2 ( 100 800 ) ( 300 * ) VIA23 ;\n")
    text, out = rewrite(tmp_path, routing)
    assert text == HEAD + routing + TAIL
    assert "0 wire ends rewritten" in out


def test_a_lef_without_widths_fails(tmp_path):
    lef = tmp_path / "tech.lef"
    lef.write_text("LAYER V1\n  TYPE CUT ;\nEND V1\n")
    source = tmp_path / "in.def"
    source.write_text(HEAD + TAIL)
    run = subprocess.run([sys.executable, str(SCRIPT), str(lef), str(source), str(tmp_path / "o.def")],
                         capture_output=True, text=True)
    assert run.returncode != 0
    assert "no routing layer widths" in run.stderr
