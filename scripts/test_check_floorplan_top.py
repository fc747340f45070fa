"""Tests of check_floorplan.tcl on a small top database built from hand-written LEF and DEF."""

import os
import re
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_floorplan.tcl"


def tech_lef():
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;",
             "UNITS", "  DATABASE MICRONS 1000 ;", "END UNITS", "",
             "SITE toysite", "  CLASS CORE ;", "  SIZE 0.2 BY 1.0 ;", "END toysite", ""]
    for level in range(1, 10):
        direction = "HORIZONTAL" if level % 2 else "VERTICAL"
        lines += [f"LAYER M{level}", "  TYPE ROUTING ;", f"  DIRECTION {direction} ;",
                  "  PITCH 0.048 ;", "  WIDTH 0.024 ;", "  SPACING 0.024 ;", f"END M{level}", ""]
        if level < 9:
            lines += [f"LAYER V{level}", "  TYPE CUT ;", f"END V{level}", ""]
    return "\n".join(lines) + "\n"


def pin(name, direction, layer, rect, use="SIGNAL"):
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n"
            f"    PORT\n      LAYER {layer} ;\n        RECT {rect} ;\n    END\n  END {name}\n")


def macro(name, size, pins, block=True):
    width, height = size
    text = f"MACRO {name}\n  CLASS {'BLOCK' if block else 'CORE'} ;\n  ORIGIN 0 0 ;\n  SIZE {width} BY {height} ;\n"
    if not block:
        text += "  SITE toysite ;\n"
    for name_, direction, layer, rect, use in pins:
        text += pin(name_, direction, layer, rect, use)
    return text + f"END {name}\n\n"


def cells_lef():
    supplies = [("VDD", "INOUT", "M1", "0 0.9 {w} 1.0", "POWER"), ("VSS", "INOUT", "M1", "0 0 {w} 0.1", "GROUND")]

    def cell(name, width, pins):
        rails = [(n, d, l, r.format(w=width), u) for n, d, l, r, u in supplies]
        return macro(name, (width, 1.0), pins + rails, block=False)

    text = cell("BUFx2_TOY", 0.6, [("A", "INPUT", "M1", "0.1 0.3 0.2 0.7", "SIGNAL"),
                                   ("Y", "OUTPUT", "M1", "0.4 0.3 0.5 0.7", "SIGNAL")])
    text += cell("SDFHx1_TOY", 1.6, [("CLK", "INPUT", "M1", "0.1 0.3 0.2 0.7", "SIGNAL"),
                                     ("D", "INPUT", "M1", "0.3 0.3 0.4 0.7", "SIGNAL"),
                                     ("SE", "INPUT", "M1", "0.5 0.3 0.6 0.7", "SIGNAL"),
                                     ("SI", "INPUT", "M1", "0.7 0.3 0.8 0.7", "SIGNAL"),
                                     ("QN", "OUTPUT", "M1", "1.3 0.3 1.4 0.7", "SIGNAL")])
    text += cell("DFFHQNx1_TOY", 1.2, [("CLK", "INPUT", "M1", "0.1 0.3 0.2 0.7", "SIGNAL"),
                                       ("D", "INPUT", "M1", "0.3 0.3 0.4 0.7", "SIGNAL"),
                                       ("QN", "OUTPUT", "M1", "0.9 0.3 1.0 0.7", "SIGNAL")])
    part_pins = [(f"scan_in[{k}]", "INPUT", "M5", f"{1.0 + k} 0 {1.024 + k} 0.3", "SIGNAL") for k in (0, 1)]
    part_pins += [(f"scan_out[{k}]", "OUTPUT", "M5", f"{3.0 + k} 0 {3.024 + k} 0.3", "SIGNAL") for k in (0, 1)]
    part_pins += [("clk", "INPUT", "M5", "5.0 0 5.024 0.3", "SIGNAL"),
                  ("VDD", "INOUT", "M6", "0 4 20 4.2", "POWER"), ("VSS", "INOUT", "M6", "0 6 20 6.2", "GROUND")]
    text += macro("wge_part", (20, 10), part_pins)
    for name, size in (("fakeram_256x128", (5, 15)), ("fakeram7_64x28", (3, 5))):
        text += macro(name, size, [("clk", "INPUT", "M4", "0 1 0.3 1.024", "SIGNAL"),
                                   ("VDD", "INOUT", "M4", "1 2 2 2.1", "POWER"),
                                   ("VSS", "INOUT", "M4", "1 3 2 3.1", "GROUND")])
    return text


NORTH = ["desc_valid", "ing_valid", "drn_valid", "drn_data[0]"]
SOUTH = ([f"scan_in[{n}]" for n in range(18)] + ["scan_en", "clk", "pclk", "apb_psel"]
         + [f"scan_out[{n}]" for n in range(18)])
PITCH = {"north": 0.240, "south": 0.096}


def pin_order(swap=None):
    """Pin order in the format of flow/rata_wge/pin_order.txt, optionally with two ports swapped."""
    lines = ["# edge, position, port, offset of the pin centre from the die's centre line (um)"]
    for edge, ports in (("north", NORTH), ("south", SOUTH)):
        ports = list(ports)
        if swap and swap[0] in ports:
            first, second = ports.index(swap[0]), ports.index(swap[1])
            ports[first], ports[second] = ports[second], ports[first]
        middle = (len(ports) - 1) / 2
        for position, port in enumerate(ports):
            lines.append(f"{edge} {position} {port} {(position - middle) * PITCH[edge]:.3f}")
    return "\n".join(lines) + "\n"


def top_def(height=57.0, orient=None, place=None, pin_edge=None, pin_shift=None, pin_layer=None,
            nets=None, high_wire=False, drop=()):
    """A 114 x 57 um top: two rows of four 20 x 10 um partitions with 10 um channels."""
    width = 114.0
    orient = orient or {}
    place = dict(place or {})
    components = []
    for index in range(8):
        column = index % 4
        x, y = 2.0 + 30.0 * column, (22.0 if index < 4 else 2.0)
        x, y = place.get(f"u_part{index}", (x, y))
        components.append((f"u_part{index}", "wge_part", x, y, orient.get(f"u_part{index}",
                                                                        "N" if index < 4 else "FS")))
    components.append(("u_residue", "fakeram_256x128", 50.0, 38.0, orient.get("u_residue", "FN")))
    components.append(("u_table", "fakeram7_64x28", 44.0, 48.0, orient.get("u_table", "FN")))
    for name, master, x in (("clkbuf", "BUFx2_TOY", 10.0), ("chain_buf", "BUFx2_TOY", 12.0),
                            ("flop0", "SDFHx1_TOY", 14.0), ("flop1", "SDFHx1_TOY", 17.0),
                            ("flop2", "SDFHx1_TOY", 20.0), ("u_core_reset.stage1", "DFFHQNx1_TOY", 23.0),
                            ("loose", "DFFHQNx1_TOY", 26.0)):
        components.append((name, master, x, 40.0, "N"))
    components = [entry for entry in components if entry[0] not in drop]

    rows = [f"ROW ROW_{row} toysite 2000 {2000 + 1000 * row} {'FS' if row % 2 else 'N'} DO 550 BY 1 STEP 200 0 ;"
            for row in range(53)]
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rata_wge ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {int(width * 1000)} {int(height * 1000)} ) ;",
             *rows,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orientation in components:
        status = "FIXED" if master in ("wge_part", "fakeram_256x128", "fakeram7_64x28") else "PLACED"
        lines.append(f"- {name} {master} + {status} ( {int(x * 1000)} {int(y * 1000)} ) {orientation} ;")
    lines.append("END COMPONENTS")

    # Pins at their offsets from the die's centre line
    lines.append(f"PINS {len(NORTH) + len(SOUTH) + 2} ;")
    pin_edge = pin_edge or {}
    pin_shift = pin_shift or {}
    for edge, ports in (("north", NORTH), ("south", SOUTH)):
        middle = (len(ports) - 1) / 2
        for position, port in enumerate(ports):
            side = pin_edge.get(port, edge)
            x = int(round((width / 2 + (position - middle) * PITCH[edge]) * 1000)) + pin_shift.get(port, 0)
            y = int(height * 1000) - 150 if side == "north" else 150
            direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
            layer = (pin_layer or {}).get(port, "M5")
            lines.append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL "
                         f"+ LAYER {layer} ( -12 -150 ) ( 12 150 ) + FIXED ( {x} {y} ) N ;")
    lines.append("- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;")
    lines.append("- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;")
    lines.append("END PINS")

    lines += ["SPECIALNETS 2 ;", "- VDD ( * VDD ) + USE POWER ;", "- VSS ( * VSS ) + USE GROUND ;",
              "END SPECIALNETS"]

    # Chains 2p and 2p+1 through partition p, chain 16 on clk and chain 17 on pclk
    connections = {}
    for index in range(8):
        for side in (0, 1):
            chain = 2 * index + side
            connections[f"scan_in[{chain}]"] = [("PIN", f"scan_in[{chain}]"), (f"u_part{index}", f"scan_in[{side}]")]
            connections[f"scan_out[{chain}]"] = [("PIN", f"scan_out[{chain}]"), (f"u_part{index}", f"scan_out[{side}]")]
    connections.update({
        "scan_in[16]": [("PIN", "scan_in[16]"), ("chain_buf", "A")],
        "chain_in": [("chain_buf", "Y"), ("flop0", "SI")],
        "chain_mid": [("flop0", "QN"), ("flop1", "SI")],
        "scan_out[16]": [("PIN", "scan_out[16]"), ("flop1", "QN")],
        "scan_in[17]": [("PIN", "scan_in[17]"), ("flop2", "SI")],
        "scan_out[17]": [("PIN", "scan_out[17]"), ("flop2", "QN")],
        "clk": [("PIN", "clk"), ("clkbuf", "A")] + [(f"u_part{index}", "clk") for index in range(8)],
        "clk_tree": [("clkbuf", "Y"), ("flop0", "CLK"), ("flop1", "CLK"), ("u_core_reset.stage1", "CLK"),
                     ("loose", "CLK")],
        "pclk": [("PIN", "pclk"), ("flop2", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("flop0", "SE"), ("flop1", "SE"), ("flop2", "SE")],
        "desc_valid": [("PIN", "desc_valid")],
    })
    for name in ("ing_valid", "drn_valid", "drn_data[0]", "apb_psel"):
        connections[name] = [("PIN", name)]
    for name, terms in (nets or {}).items():
        connections[name] = terms
    present = {entry[0] for entry in components}
    lines.append(f"NETS {len(connections)} ;")
    for name, terms in connections.items():
        text = f"- {name} " + " ".join(f"( {inst} {term} )" for inst, term in terms
                                        if inst == "PIN" or inst in present)
        if name == "desc_valid":
            x = int(round((width / 2 - 1.5 * PITCH["north"]) * 1000))
            layer = "M8" if high_wire else "M5"
            text += f" + ROUTED {layer} ( {x} {int(height * 1000) - 300} ) ( {x} {int(height * 1000) - 2000} )"
        lines.append(text + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def run_check(tmp_path, order=None, **changes):
    (tmp_path / "tech.lef").write_text(tech_lef())
    (tmp_path / "cells.lef").write_text(cells_lef())
    (tmp_path / "top.def").write_text(top_def(**changes))
    (tmp_path / "pin_order.txt").write_text(order if order is not None else pin_order())
    build = tmp_path / "build.tcl"
    build.write_text(f"read_lef {tmp_path / 'tech.lef'}\nread_lef {tmp_path / 'cells.lef'}\n"
                     f"read_def {tmp_path / 'top.def'}\nwrite_db {tmp_path / 'top.odb'}\n")
    made = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(build)],
                          capture_output=True, text=True, timeout=120)
    assert made.returncode == 0 and (tmp_path / "top.odb").exists(), made.stdout + made.stderr
    environment = {"CHECK_ODB": str(tmp_path / "top.odb"), "CHECK_PIN_ORDER": str(tmp_path / "pin_order.txt")}
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(CHECK)],
                            capture_output=True, text=True, timeout=120,
                            env={**os.environ, **environment})
    return result.returncode, result.stdout + result.stderr


def failures(output):
    return [line.strip()[6:] for line in output.splitlines() if line.strip().startswith("FAIL  ")]


def test_good_top_passes(tmp_path):
    code, output = run_check(tmp_path, drop=("loose",))
    assert code == 0, output
    assert "Floorplan check passed" in output
    for line in ["10 macros placed", "partitions in two rows of four", "channel u_part0 to u_part1 10.000 um",
                 "spine u_part4 to u_part0 10.000 um", "u_part4 (MX) has its pins toward the spine",
                 "outline 114.000 x 57.000 um, aspect 2.0000", "4 descriptor, ingress and drain pins on the north edge",
                 "north pins west to east in the pin order's sequence", "every pin at its pin order offset",
                 "no signal pin or wire above M7", "chain scan_in[3]: through {u_part1/scan_in[1]}",
                 "chain scan_in[16]: 2 flops on clk, ends on scan_out[16]",
                 "chain scan_in[17]: 1 flops on pclk, ends on scan_out[17]", "3 of 3 scan flops on the chains"]:
        assert f"pass  {line}" in output, line


@pytest.mark.parametrize("changes, expected", [
    ({"orient": {"u_part3": "W"}}, "u_part3 orientation R90"),
    ({"orient": {"u_residue": "E"}}, "u_residue orientation R270"),
    ({"orient": {"u_part1": "FS"}}, "u_part1 (MX) has its pins toward the spine"),
    ({"drop": ("loose", "u_table")}, "9 macros placed"),
    ({"place": {"u_part1": (35.0, 22.0)}}, "channel u_part0 to u_part1 13.000 um"),
    ({"place": {f"u_part{index}": (2.0 + 30.0 * index, 25.0) for index in range(4)}},
     "spine u_part4 to u_part0 13.000 um"),
    ({"height": 60.0}, "outline 114.000 x 60.000 um, aspect 1.9000"),
    ({"pin_shift": {"ing_valid": 240}}, "every pin at its pin order offset from the centre line: {ing_valid"),
    ({"pin_shift": {"ing_valid": 480}}, "north pins west to east in the pin order's sequence: drn_valid"),
    ({"pin_edge": {"drn_data[0]": "south"}}, "others on the south edge: not {drn_data[0]}"),
    ({"pin_edge": {"apb_psel": "north"}}, "others on the south edge: not apb_psel"),
    ({"pin_layer": {"scan_en": "M4"}}, "every signal pin on M5: not scan_en"),
    ({"high_wire": True}, "no signal pin or wire above M7: desc_valid"),
    ({"nets": {"scan_in[2]": [("PIN", "scan_in[2]"), ("u_part2", "scan_in[0]")],
               "scan_in[4]": [("PIN", "scan_in[4]"), ("u_part1", "scan_in[0]")]}},
     "chain scan_in[2]: through {u_part2/scan_in[0]}"),
    ({"nets": {"chain_mid": [("flop0", "QN")], "scan_out[16]": [("PIN", "scan_out[16]")]}},
     "chain scan_in[16]: 1 flops on clk, ends on a fork or dead end"),
    ({"nets": {"pclk": [("PIN", "pclk")],
               "clk_tree": [("clkbuf", "Y"), ("flop0", "CLK"), ("flop1", "CLK"), ("flop2", "CLK"),
                            ("u_core_reset.stage1", "CLK"), ("loose", "CLK")]}},
     "chain scan_in[17]: 1 flops on pclk, ends on scan_out[17], clocked elsewhere: {flop2 on clk}"),
    ({}, "1 flops left unscanned outside the listed synchronizers"),
])
def test_bad_top_fails(tmp_path, changes, expected):
    changes.setdefault("drop", ("loose",))
    if expected.startswith("1 flops left"):
        changes["drop"] = ()
    code, output = run_check(tmp_path, **changes)
    assert code == 1, output
    assert any(expected in line for line in failures(output)), output
    assert re.search(r"Floorplan check FAILED: \d+ problems", output)


@pytest.mark.parametrize("order, expected", [
    (pin_order(swap=("ing_valid", "drn_valid")), "north pins west to east in the pin order's sequence"),
    (pin_order().replace("south 3 scan_in[3] ", "south 3 scan_in[3]"), "pin order"),
    (re.sub(r"^south 21 apb_psel .*\n", "", pin_order(), flags=re.M),
     "pin order lists each of the 44 signal ports once"),
    (pin_order().replace("north 2 drn_valid 0.120", "north 2 drn_valid -0.200"), "north edge: 4 pins"),
    ("", "pin order"),
])
def test_bad_pin_order_fails(tmp_path, order, expected):
    code, output = run_check(tmp_path, order=order, drop=("loose",))
    assert code == 1, output
    assert any(line.startswith(expected) for line in failures(output)), output
