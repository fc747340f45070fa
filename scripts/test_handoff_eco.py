"""Tests of the hand-off of a release made by an ECO, on small made-up inputs."""

import csv
import os
import subprocess
import sys
import time
from pathlib import Path

import pytest

HERE = Path(__file__).parent
sys.path.insert(0, str(HERE))
import handoff  # noqa: E402

ECO = dict(handoff.ECOS["eco1"], patches="eco", build="build/eco1")


def git(root, *arguments):
    subprocess.run(["git", "-C", str(root), *arguments], check=True, capture_output=True,
                   env=dict(os.environ, GIT_AUTHOR_NAME="flow", GIT_AUTHOR_EMAIL="flow@localhost",
                            GIT_COMMITTER_NAME="flow", GIT_COMMITTER_EMAIL="flow@localhost"))


@pytest.fixture
def checkout(tmp_path):
    root = tmp_path / "checkout"
    (root / "eco").mkdir(parents=True)
    (root / "eco" / "01-rtl.patch").write_text("--- a/rtl/top.v\n+++ b/rtl/top.v\n")
    (root / "rtl.v").write_text("module top; endmodule\n")
    git(root, "init", "-q")
    git(root, "add", ".")
    git(root, "commit", "-q", "-m", "Release 1.0 and ECO 1")
    return root


# Release row


def test_committed_eco_has_no_changes(checkout):
    assert handoff.eco_changes(str(checkout), ["eco"]) == []


def test_untracked_or_edited_eco_files_are_listed(checkout):
    (checkout / "eco" / "02-model.patch").write_text("--- a/model.py\n")
    (checkout / "eco" / "01-rtl.patch").write_text("--- a/rtl/top.v\n+++ b/rtl/top.v\n@@\n")
    assert sorted(handoff.eco_changes(str(checkout), ["eco"])) == ["eco/01-rtl.patch", "eco/02-model.patch"]


def test_release_row_names_the_eco_and_the_commit(checkout):
    out = checkout / "handoff"
    out.mkdir()
    collection = handoff.Collection(str(checkout), str(out), "0123abc")
    handoff.write_release(collection, ECO, "0123abc", [], str(checkout / "build/signoff/rata_wge_eco1"))
    collection.write_manifest()
    rows = list(csv.DictReader((out / "manifest.csv").open()))
    assert rows[0]["file"] == "release.txt" and rows[0]["status"] == "ok"
    assert rows[0]["note"] == "release 1.1 = release 1.0 + ECO 1, commit 0123abc"
    assert rows[0]["source"] == "eco/01-rtl.patch"
    text = (out / "release.txt").read_text()
    assert text.startswith("Rata-WGE release 1.1\n")
    assert "release 1.0 with ECO 1 on the top rata_wge" in text
    assert "top sign-off build/signoff/rata_wge_eco1" in text
    patch_hash = handoff.sha256(str(checkout / "eco" / "01-rtl.patch"))
    assert f"  eco/01-rtl.patch {patch_hash}" in text


def test_release_row_counts_uncommitted_eco_files(checkout):
    out = checkout / "handoff"
    out.mkdir()
    collection = handoff.Collection(str(checkout), str(out), "0123abc-dirty")
    handoff.write_release(collection, ECO, "0123abc-dirty", ["eco/02-model.patch"], str(checkout))
    assert collection.rows[0]["note"].endswith("; 1 ECO files not committed")
    assert "  eco/02-model.patch\n" in (out / "release.txt").read_text()


def test_release_without_patches_fails(checkout, tmp_path):
    out = tmp_path / "handoff"
    out.mkdir()
    collection = handoff.Collection(str(checkout), str(out), "0123abc")
    handoff.write_release(collection, dict(ECO, patches="no_such_folder"), "0123abc", [], str(checkout))
    assert [row["status"] for row in collection.failures()] == ["MISSING"]


# Inputs of the ECO's set


def test_missing_eco_inputs_are_listed(tmp_path):
    build = tmp_path / "build" / "eco1"
    signoff = tmp_path / "signoff" / "rata_wge_eco1"
    build.mkdir(parents=True)
    signoff.mkdir(parents=True)
    for name in ("6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"):
        (build / name).write_text(name)
    absent = handoff.missing_eco_inputs(str(build), str(signoff))
    assert absent == [str(build / "6_final.def"), str(signoff / "report.json")]
    (build / "6_final.def").write_text("DESIGN rata_wge ;\n")
    (signoff / "report.json").write_text("{}")
    assert handoff.missing_eco_inputs(str(build), str(signoff)) == []


def test_handoff_of_an_unbuilt_eco_fails_before_emptying(tmp_path):
    out = tmp_path / "handoff"
    out.mkdir()
    (out / "manifest.csv").write_text("file\n")
    result = subprocess.run([sys.executable, str(HERE / "handoff.py"), "--eco", "eco1", "--out", str(out),
                             "--signoff", str(tmp_path / "no_signoff")],
                            capture_output=True, text=True, env=dict(os.environ, FLOW_HOME=str(tmp_path)))
    assert result.returncode != 0
    assert f"handoff: missing {tmp_path / 'no_signoff' / 'rata_wge_eco1' / 'report.json'}" in result.stdout
    assert "ECO 1 is not built and signed off" in result.stderr
    assert (out / "manifest.csv").read_text() == "file\n"


# Own checks of the ECO's top

DIGEST = handoff.hashlib.sha256(b"database").hexdigest()
LOG = f"""\
own_checks: input 6_final.odb sha256 {DIGEST}
scan_shift: writing x.v from /cache/build/eco1/6_final.odb
scan_shift: rata_wge passed, 18 chains
"""


def own_log(tmp_path, text, after=10):
    """A log written after seconds past the database, or before it when negative."""
    handoff.present_digest.cache_clear()
    database = tmp_path / "6_final.odb"
    database.write_text("database")
    log = tmp_path / "scan_top.log"
    log.write_text(text)
    stamp = time.time() - 100
    os.utime(database, (stamp, stamp))
    os.utime(log, (stamp + after, stamp + after))
    return str(log), [str(database)]


def test_passing_log_of_the_eco_is_shipped(tmp_path):
    log, references = own_log(tmp_path, LOG)
    assert handoff.judge_own_log(log, r"scan_shift: rata_wge passed", references, ["build/eco1/"],
                                 str(tmp_path)) == ("ok", "scan_shift: rata_wge passed")


@pytest.mark.parametrize("text, after, status, message", [
    (LOG.replace("eco1", "rata_wge"), 10, "FAILED", "checked another top"),
    (LOG.replace("passed", "FAILED"), 10, "FAILED", "no line like"),
    (LOG, -10, "STALE", "older than"),
    (LOG.replace(DIGEST, "0" * 64), 10, "STALE", "6_final.odb changed since the check"),
    ("\n".join(LOG.splitlines()[1:]), 10, "FAILED", "records no digests of its inputs"),
])
def test_bad_log_of_the_eco_is_not_ok(tmp_path, text, after, status, message):
    log, references = own_log(tmp_path, text, after)
    result = handoff.judge_own_log(log, r"scan_shift: rata_wge passed", references, ["build/eco1/"], str(tmp_path))
    assert result[0] == status and message in result[1]


def test_database_rebuilt_during_a_long_check_is_stale(tmp_path):
    # The log is newer than the database, but records the digest of the one before the rebuild.
    log, references = own_log(tmp_path, LOG)
    (tmp_path / "6_final.odb").write_text("database after a rebuild")
    os.utime(tmp_path / "6_final.odb", (time.time() - 100, time.time() - 100))
    status, note = handoff.judge_own_log(log, r"scan_shift: rata_wge passed", references, ["build/eco1/"],
                                         str(tmp_path))
    assert status == "STALE" and note == "6_final.odb changed since the check"


def test_missing_log_of_the_eco(tmp_path):
    status, note = handoff.judge_own_log(str(tmp_path / "vt_share.log"), r"vt_share: passed", [], ["build/eco1/"],
                                         str(tmp_path))
    assert status == "MISSING" and "does not exist" in note
