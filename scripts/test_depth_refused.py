"""Lane depth refusal at elaboration"""

import os
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
RTL = Path(os.environ.get("RTL_DIR", ROOT / "rtl")).resolve()
MESSAGE = "WGE_DEPTH must be 2"

# Empty macros and kit cells with the ports that the RTL connects
STUBS = """\
module fakeram_256x128 (input clk, input ce_in, input we_in, input [7:0] addr_in, input [127:0] wd_in,
                        output [127:0] rd_out);
endmodule

module fakeram7_64x28 (input clk, input ce_in, input we_in, input [5:0] addr_in, input [27:0] wd_in,
                       output [27:0] rd_out);
endmodule

module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in, output [63:0] rdata_out, input wclk,
                           input wen_in, input [6:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

module fakeregfile_64x64 (input rclk, input ren_in, input [5:0] raddr_in, output [63:0] rdata_out, input wclk,
                          input wen_in, input [5:0] waddr_in, input [63:0] wdata_in, input [63:0] wmask_in);
endmodule

module ICGx2_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not on PATH"
    return path


def sources_at_depth(folder, depth):
    """Copy the RTL with WGE_DEPTH set to depth and return its include folder and source files."""
    rtl = folder / "rtl"
    shutil.copytree(RTL, rtl)
    config = rtl / "wge_config.vh"
    text, count = re.subn(r"(`define\s+WGE_DEPTH\s+)\d+", rf"\g<1>{depth}", config.read_text())
    assert count == 1, f"{config} defines WGE_DEPTH {count} times"
    config.write_text(text)

    sources = sorted(path for level in ("common", "part", "top") for path in (rtl / level).glob("*.v"))
    assert rtl / "top" / "rata_wge.v" in sources, f"no top/rata_wge.v in {RTL}"
    stubs = folder / "stubs.v"
    stubs.write_text(STUBS)
    return rtl, [str(path) for path in sources + [stubs]]


def run(command, folder):
    print(f"running {Path(command[0]).name} in {folder}", flush=True)
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def verilator(folder, depth):
    rtl, sources = sources_at_depth(folder, depth)
    return run([tool("verilator"), "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "rata_wge",
                f"-I{rtl}", *sources], folder)


def yosys(folder, depth):
    rtl, sources = sources_at_depth(folder, depth)
    script = f"read_slang -I {rtl} --top rata_wge {' '.join(sources)}; hierarchy -check -top rata_wge"
    return run([tool("yosys"), "-p", script], folder)


ELABORATORS = {"verilator": verilator, "yosys": yosys}


@pytest.mark.parametrize("name", ELABORATORS)
def test_depth_2_elaborates(tmp_path, name):
    code, log = ELABORATORS[name](tmp_path, 2)
    assert code == 0, f"{name} failed at WGE_DEPTH 2:\n{log}"
    assert MESSAGE not in log
    assert not re.search(r"%Error|ERROR|error:", log), f"{name} reported an error at WGE_DEPTH 2:\n{log}"


@pytest.mark.parametrize("depth", (4, 8))
@pytest.mark.parametrize("name", ELABORATORS)
def test_other_depths_refused(tmp_path, name, depth):
    code, log = ELABORATORS[name](tmp_path, depth)
    assert code != 0, f"{name} elaborated the top at WGE_DEPTH {depth}:\n{log[-3000:]}"
    assert MESSAGE in log, f"{name} stopped at WGE_DEPTH {depth} without '{MESSAGE}':\n{log[-3000:]}"
