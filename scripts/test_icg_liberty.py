"""Tests of scripts/icg_liberty.tcl on small Liberty files written here"""

import gzip
import subprocess
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "icg_liberty.tcl"

LIBRARY = """library (demo) {
  cell (ICGx1_ASAP7_75t_R) {
    pin (GCLK) {
      timing () {
        related_pin : "CLK";
        when : "(ENA) + (!ENA * SE)";
        timing_type : combinational;
      }
    }
  }
  cell (DFFHQNx1_ASAP7_75t_R) {
    pin (QN) {
      timing () {
        when : "D";
      }
    }
  }
}
"""


def run(path, folder):
    script = Path(folder).parent / "call.tcl"
    script.write_text(f"source {SCRIPT}\nputs [icg_liberty {path} {folder}]\n")
    return subprocess.run(["tclsh", str(script)], capture_output=True, text=True)


def test_removes_the_clock_gate_condition_from_a_compressed_view(tmp_path):
    source = tmp_path / "demo_SEQ_RVT_FF.lib.gz"
    source.write_bytes(gzip.compress(LIBRARY.encode()))
    done = run(source, tmp_path / "work")
    assert done.returncode == 0, done.stderr
    copy = Path(done.stdout.strip())
    assert copy == tmp_path / "work" / "demo_SEQ_RVT_FF.lib"
    text = copy.read_text()
    assert "(ENA) + (!ENA * SE)" not in text
    # every other line stays, the flop's own condition too
    assert text.splitlines() == [line for line in LIBRARY.splitlines() if "(ENA)" not in line]
    assert 'when : "D";' in text


def test_leaves_other_views_alone(tmp_path):
    source = tmp_path / "demo_INVBUF_RVT_FF.lib"
    source.write_text(LIBRARY)
    done = run(source, tmp_path / "work")
    assert done.returncode == 0, done.stderr
    assert Path(done.stdout.strip()) == source
    assert not (tmp_path / "work").exists()


def test_stops_on_a_sequential_view_without_the_condition(tmp_path):
    source = tmp_path / "demo_SEQ_RVT_FF.lib"
    source.write_text(LIBRARY.replace('when : "(ENA) + (!ENA * SE)";', 'when : "ENA";'))
    done = run(source, tmp_path / "work")
    assert done.returncode != 0
    assert "no clock-gate condition" in done.stderr
