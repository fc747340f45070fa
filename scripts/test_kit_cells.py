"""Tests of tb/gate/kit_cells.py on small model files written here"""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "tb" / "gate" / "kit_cells.py"

PRIMITIVE = """primitive demo_dff (q, clk, d);
\toutput q; reg q;
\tinput clk, d;
\ttable
\t(01) 0 : ? : 0;
\t(01) 1 : ? : 1;
\tendtable
endprimitive
"""

FLOP = """module DEMOFFx1_ASAP7_75t_R (QN, D, CLK);
\toutput QN;
\tinput D, CLK;
\treg notifier;
\twire delayed_D, delayed_CLK, delayed_D__bar, int_q;
\tnot (delayed_D__bar, delayed_D);
\tdemo_dff (int_q, delayed_CLK, delayed_D__bar);
\tbuf (QN, int_q);
\tspecify
\t\t(posedge CLK => (QN+:!D)) = 0;
\t\t$setuphold (posedge CLK, posedge D, 0, 0, notifier,,, delayed_CLK, delayed_D);
\tendspecify
endmodule
"""

GATE = """module DEMOINVx1_ASAP7_75t_R (Y, A);
\toutput Y;
\tinput A;
\tnot (Y, A);
\tspecify
\t\t(A => Y) = 0;
\tendspecify
endmodule
"""


def run(tmp_path, seq_text, netlist_text):
    models = tmp_path / "models"
    models.mkdir()
    (models / "asap7sc7p5t_SEQ_DEMO.v").write_text(PRIMITIVE + seq_text)
    (models / "asap7sc7p5t_SIMPLE_DEMO.v").write_text(PRIMITIVE + GATE)
    (models / "empty.v").write_text("module TAPCELL_ASAP7_75t_R;\nendmodule\n")
    netlist = tmp_path / "netlist.v"
    netlist.write_text(netlist_text)
    out = tmp_path / "cells.v"
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--models", str(models), "--netlist", str(netlist), "--out", str(out)],
        capture_output=True, text=True)
    return result, out


def test_models_for_each_flavour(tmp_path):
    netlist = "module top;\n DEMOFFx1_ASAP7_75t_L u1 ();\n DEMOINVx1_ASAP7_75t_SL u2 ();\nendmodule\n"
    result, out = run(tmp_path, FLOP, netlist)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.count("primitive demo_dff") == 1
    assert "specify" not in text
    for flavour in ("L", "SL"):
        assert f"module DEMOFFx1_ASAP7_75t_{flavour} " in text
        assert f"module DEMOINVx1_ASAP7_75t_{flavour} " in text
    assert "_ASAP7_75t_R " not in text
    flop = text[text.index("module DEMOFFx1_ASAP7_75t_L"):]
    flop = flop[:flop.index("endmodule")]
    assert "assign delayed_D = D;" in flop
    assert "assign delayed_CLK = CLK;" in flop
    assert "assign delayed_D__bar" not in flop


def test_delayed_net_without_pin_fails(tmp_path):
    broken = FLOP.replace("delayed_CLK, delayed_D);", "delayed_CK, delayed_D);").replace(
        "demo_dff (int_q, delayed_CLK,", "demo_dff (int_q, delayed_CK,").replace(
        "wire delayed_D, delayed_CLK,", "wire delayed_D, delayed_CK,")
    result, _ = run(tmp_path, broken, "module top;\n DEMOFFx1_ASAP7_75t_R u1 ();\nendmodule\n")
    assert result.returncode == 1
    assert "delayed_CK has no pin CK" in result.stderr


def test_netlist_without_kit_cells_fails(tmp_path):
    result, _ = run(tmp_path, FLOP, "module top;\nendmodule\n")
    assert result.returncode == 1
    assert "no kit cells" in result.stderr
