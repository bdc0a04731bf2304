import json
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "levels.py"
LEVELS = ["signoff/osmanthus_mhp.toml", "signoff/osmanthus_mhp_1300.toml"]


def run(*args, cwd):
    return subprocess.run([sys.executable, str(SCRIPT), *args], cwd=cwd, capture_output=True, text=True)


@pytest.fixture
def project(tmp_path):
    for path in ["design.json", "designs/osmanthus_mhp.json", "signoff/osmanthus_mhp.limits.toml", *LEVELS]:
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, tmp_path / path)
    return tmp_path


def test_committed_levels_pass(project):
    result = run("check", *LEVELS, cwd=project)
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("LEVELS PASS") == 2


def test_written_description_is_committed(project):
    result = run("describe", "--limits", "signoff/osmanthus_mhp.limits.toml", "--out", "written.json", cwd=project)
    assert result.returncode == 0, result.stdout
    assert (project / "written.json").read_text() == (project / "designs/osmanthus_mhp.json").read_text()


def test_periods(project):
    assert run("period", LEVELS[0], cwd=project).stdout.strip() == "841.75"
    assert run("period", LEVELS[1], cwd=project).stdout.strip() == "769.23"


def test_drifted_description_fails(project):
    path = project / "designs/osmanthus_mhp.json"
    description = json.loads(path.read_text())
    description["bench"]["plusargs"].pop()
    path.write_text(json.dumps(description, indent=2) + "\n")
    result = run("check", *LEVELS, cwd=project)
    assert result.returncode == 1
    assert "LEVELS FAIL osmanthus_mhp: designs/osmanthus_mhp.json is not design.json" in result.stdout


def test_grade_period_in_chip_description_fails(project):
    path = project / "signoff/osmanthus_mhp.toml"
    path.write_text(path.read_text().replace('core_period_ps = "841.75"', 'core_period_ps = "769.23"'))
    result = run("check", *LEVELS, cwd=project)
    assert result.returncode == 1
    assert "differs in clocks" in result.stdout


def test_modes_that_differ_fail(project):
    path = project / "signoff/osmanthus_mhp.toml"
    text = path.read_text()
    last = text.rindex('CLK_CORE_PERIOD_PS = "$core_period_ps"')
    path.write_text(text[:last] + 'CLK_CORE_PERIOD_PS = "769.23"' + text[last + len('CLK_CORE_PERIOD_PS = "$core_period_ps"'):])
    result = run("check", *LEVELS, cwd=project)
    assert result.returncode == 1
    assert "LEVELS FAIL osmanthus_mhp: mode shift reads 769.23 ps, func 841.75 ps" in result.stdout
