"""Tests of the own checks' options, on small made-up inputs."""

import hashlib
import json
import os
import subprocess
from pathlib import Path

import pytest

HERE = Path(__file__).parent
ROOT = HERE.parent

# Arguments of the own checks


@pytest.mark.parametrize("arguments, message", [
    (["--top", "eco1"], "own_checks: unknown argument --top"),
    (["--out"], "own_checks: --out needs a value"),
    (["--out", ""], "own_checks: --out needs a value"),
    (["--chain", "16"], "own_checks: unknown argument --chain"),
])
def test_bad_arguments_fail(arguments, message):
    result = subprocess.run([str(HERE / "own_checks.sh"), *arguments], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert message in result.stdout


# RTL folder and testbench of the four-state check


def xcheck(tmp_path, *arguments):
    return subprocess.run([str(HERE / "xcheck.sh"), *arguments], capture_output=True, text=True, timeout=60,
                          env=dict(os.environ, XCHECK_OUT=str(tmp_path / "out")))


def test_missing_rtl_folder_fails(tmp_path):
    result = xcheck(tmp_path, "--rtl", str(tmp_path / "no_rtl"))
    assert result.returncode == 1
    assert f"no RTL folder {tmp_path / 'no_rtl'}" in result.stderr
    assert "xcheck: FAILED" in result.stdout


def test_rtl_folder_without_the_config_header_fails(tmp_path):
    (tmp_path / "rtl").mkdir()
    result = xcheck(tmp_path, "--rtl", str(tmp_path / "rtl"))
    assert result.returncode == 1
    assert "no wge_config.vh in the RTL folder" in result.stderr


def test_missing_testbench_fails(tmp_path):
    result = xcheck(tmp_path, "--tb", str(tmp_path / "absent_tb.v"))
    assert result.returncode == 1
    assert f"no testbench {tmp_path / 'absent_tb.v'}" in result.stderr


def test_swap_outside_the_rtl_folder_fails(tmp_path):
    rtl = tmp_path / "rtl"
    rtl.mkdir()
    (rtl / "wge_config.vh").write_text("`define WGE_DEPTH 8\n")
    (tmp_path / "replacement.v").write_text("module wge_top_apb; endmodule\n")
    result = xcheck(tmp_path, "--rtl", str(rtl), "--swap",
                    f"{ROOT / 'rtl' / 'top' / 'wge_top_apb.v'}={tmp_path / 'replacement.v'}")
    assert result.returncode == 1
    assert f"is not under the RTL folder {rtl.resolve()}" in result.stderr


# Build and sign-off folders of the flat timing

FAKE_STA = """\
#!/usr/bin/env bash
echo "fake sta ran" >> "$FAKE_STA_CALLS"
exit 1
"""


def flat_inputs(tmp_path, listed=True, same=True):
    build = tmp_path / "build" / "top"
    signoff = tmp_path / "signoff" / "top"
    for folder in (build, signoff / "layout", signoff / "parasitics"):
        folder.mkdir(parents=True)
    (build / "1_synth.platform.tcl").write_text("set platform(ADDITIONAL_LIBS) {}\n")
    (build / "6_final.odb").write_bytes(b"top database")
    for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef"):
        (signoff / name).write_text("made up\n")
    digest = hashlib.sha256(b"top database" if same else b"another database").hexdigest()
    inputs = {str(build / "6_final.odb"): digest} if listed else {"build/rata_wge/6_final.odb": digest}
    (signoff / "report.json").write_text(json.dumps({"inputs": inputs}))
    tools = tmp_path / "tools"
    tools.mkdir()
    (tools / "sta").write_text(FAKE_STA)
    (tools / "sta").chmod(0o755)
    environment = dict(os.environ, PATH=f"{tools}:{os.environ['PATH']}", FAKE_STA_CALLS=str(tmp_path / "calls"),
                       FLAT_TOP_BUILD=str(build), FLAT_PART_BUILD=str(build), FLAT_TOP_SIGNOFF=str(signoff),
                       FLAT_PART_SIGNOFF=str(signoff), FLAT_OUT=str(tmp_path / "out"))
    return subprocess.run([str(HERE / "flat_timing.sh")], capture_output=True, text=True, env=environment,
                          timeout=120)


def test_sign_off_of_another_top_fails_before_timing(tmp_path):
    result = flat_inputs(tmp_path, listed=False)
    assert result.returncode == 1
    assert "so it judged another top" in result.stderr
    assert not (tmp_path / "calls").exists()


def test_database_changed_since_sign_off_fails_before_timing(tmp_path):
    result = flat_inputs(tmp_path, same=False)
    assert result.returncode == 1
    assert "6_final.odb changed since the sign-off in" in result.stderr
    assert not (tmp_path / "calls").exists()


def test_matching_database_goes_on_to_time(tmp_path):
    result = flat_inputs(tmp_path)
    assert "judged another top" not in result.stderr and "changed since" not in result.stderr
    assert (tmp_path / "calls").read_text().count("fake sta ran") == 4
    assert result.returncode == 1 and "flat_timing: FAILED" in result.stdout
