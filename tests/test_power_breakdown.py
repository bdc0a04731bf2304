import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_breakdown.py"

# instance, cell, internal, switching and leakage in W
INSTANCES = [
    ("u_buf.u_ram", "fakeram_256x128", 2.1e-3, 1e-5, 1.29e-4),
    ("u_core.count_q[0]$_DFF_P_", "SDFHx1_ASAP7_75t_L", 20e-6, 2e-6, 1e-6),
    ("u_core.hold_q$_DFF_P_", "SDFHx1_ASAP7_75t_L", 6e-6, 1e-6, 1e-6),
    ("u_core.u_gate.u_icg", "ICGx1_ASAP7_75t_L", 3e-6, 1e-6, 1e-6),
    ("clkbuf_0_clk_core", "BUFx12f_ASAP7_75t_SL", 20e-6, 30e-6, 2e-6),
    ("_10_", "NAND2xp33_ASAP7_75t_L", 1e-6, 2e-6, 1e-6),
    ("FILLER_0_1", "FILLER_ASAP7_75t_L", 0.0, 0.0, 0.0),
]

# density in transitions per second and duty, clk_core at 1 GHz
ACTIVITY = {
    "clk_core": (2e9, 0.5),
    "u_buf.u_ram.clk": (2e9, 0.5),
    "u_buf.u_ram.ce_in": (1e8, 0.1),
    "u_core.count_q[0]$_DFF_P_.CLK": (2e9, 0.5),
    "u_core.count_q[0]$_DFF_P_.D": (1.5e8, 0.3),
    "u_core.hold_q$_DFF_P_.CLK": (5e8, 0.125),
    "u_core.hold_q$_DFF_P_.D": (1e7, 0.1),
    "u_core.u_gate.u_icg.CLK": (2e9, 0.5),
    "u_core.u_gate.u_icg.ENA": (1.2e8, 0.25),
    "u_core.u_gate.u_icg.GCLK": (5e8, 0.125),
    "clkbuf_0_clk_core.A": (2e9, 0.5),
    "clkbuf_0_clk_core.Y": (2e9, 0.5),
    "_10_.A": (1e8, 0.5),
    "_10_.Y": (1e8, 0.5),
}

# 1 pJ a clock transition, so 2 mW on the clock pin at 2e9 transitions per second
LIBERTY = """library(fakeram_256x128) {
    voltage_unit : "1V";
    capacitive_load_unit (1,pf);
    cell(fakeram_256x128) {
        pin(clk) {
            direction : input;
            clock : true;
            internal_power() {
                rise_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
                fall_power(energy) {
                    index_1 ("0.009, 0.227");
                    values ("1.0, 1.0")
                }
            }
        }
        pin(ce_in) {
            direction : input;
            internal_power() {
                rise_power(energy) { values ("0.5, 0.5") }
                fall_power(energy) { values ("0.5, 0.5") }
            }
        }
    }
}
"""

LIMITS = """[power]
macro_mw.fakeram_256x128 = 3.83

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.0
"""

# table 2.331 mW and 3.83 mW stated for the RAM
TOTAL_MW = 6.161


def make_run(folder, power_mw=TOTAL_MW):
    (folder / "power").mkdir(parents=True)
    (folder / "activity").mkdir()
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for instance, cell, internal, switching, leakage in INSTANCES:
        lines.append(f"{instance}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")
    (folder / "power" / "instances.tsv").write_text("\n".join(lines) + "\n")
    (folder / "power" / "macro0.lib").write_text(LIBERTY)

    # brackets and dollar signs escaped as sign-off writes them
    activity = []
    for name, (density, duty) in ACTIVITY.items():
        escaped = re.sub(r"([][$])", r"\\\1", name)
        activity.append(f'set "::so::activity({escaped})" {{{density:g} {duty:g}}}')
    activity += ["foreach {objects setter} [list] {", "}"]
    (folder / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")

    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": power_mw}}))
    limits = folder.parent / "limits.toml"
    limits.write_text(LIMITS)
    return folder, limits


def breakdown(folder, limits):
    return subprocess.run([sys.executable, str(SCRIPT), "--run", str(folder), "--limits", str(limits),
                           "--output", str(folder / "power_breakdown.txt")], capture_output=True, text=True)


def figure(output, label):
    match = re.search(rf"^{re.escape(label)}\s+(\d+)\s+(\d+\.\d+)\s", output, re.M)
    assert match, f"no line for {label}"
    return int(match.group(1)), float(match.group(2))


def test_good_run(tmp_path):
    folder, limits = make_run(tmp_path / "run")
    result = breakdown(folder, limits)
    assert result.returncode == 0, result.stderr
    output = result.stdout
    assert figure(output, "stated RAM power") == (1, 3.83)
    assert figure(output, "RAM clock pins") == (1, 2.0)
    assert figure(output, "RAM data pins and leakage") == (1, 0.239)
    assert figure(output, "registers, ungated clock, D under 10%") == (0, 0.0)
    assert figure(output, "registers, ungated clock, D 10% or more") == (1, 0.022)
    assert figure(output, "registers, gated clock, D under 10%") == (1, 0.007)
    assert figure(output, "registers, gated clock, D 10% or more") == (0, 0.0)
    assert figure(output, "clock gates") == (1, 0.004)
    assert figure(output, "clock tree buffers") == (1, 0.05)
    assert figure(output, "combinational") == (1, 0.003)
    assert figure(output, "filler, tap, tie and spare cells") == (1, 0.0)
    assert figure(output, "leakage of cells") == (6, 0.006)
    assert figure(output, "total") == (7, 6.161)
    assert re.search(r"^u_core\s+0\.029\s+0\.004\s+0\.000\s+0\.000\s+0\.000\s+0\.003\s+0\.036$", output, re.M)
    assert re.search(r"^clock tree\s+0\.000\s+0\.000\s+0\.050\s+0\.000\s+0\.000\s+0\.002\s+0\.052$", output, re.M)
    assert re.search(r"^u_buf\s+(0\.000\s+){4}6\.069\s+0\.000\s+6\.069$", output, re.M)
    assert re.search(r"^u_core\.u_gate\.u_icg\s+clk_core\s+0\.2500\s+0\.2500\s+5\.000\s+1\s+0$", output, re.M)
    assert output.endswith("POWER BREAKDOWN total 6.161 mW (report 6.161 mW)\n")
    assert (folder / "power_breakdown.txt").read_text() == output


def truncate_line(folder):
    table = folder / "power" / "instances.tsv"
    lines = table.read_text().splitlines(True)
    lines[3] = lines[3][:20] + "\n"
    table.write_text("".join(lines))


def text_field(folder):
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("\t2e-06\t", "\ttwo\t", 1))


def remove_activity(folder):
    (folder / "activity" / "activity.tcl").unlink()


def wrong_total(folder):
    (folder / "report.json").write_text(json.dumps({"figures": {"power_mw": TOTAL_MW + 0.1}}))


def rename_column(folder):
    table = folder / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("switching_w", "dynamic_w", 1))


def drop_register_pin(folder):
    activity = folder / "activity" / "activity.tcl"
    activity.write_text("".join(line for line in activity.read_text().splitlines(True) if "hold_q" not in line))


def cut_activity_line(folder):
    activity = folder / "activity" / "activity.tcl"
    lines = activity.read_text().splitlines(True)
    lines[4] = lines[4][:30] + "\n"
    activity.write_text("".join(lines))


def drop_clock_power(folder):
    liberty = folder / "power" / "macro0.lib"
    liberty.write_text(liberty.read_text().replace("clock : true;", ""))


@pytest.mark.parametrize("damage", [truncate_line, text_field, remove_activity, wrong_total, rename_column,
                                    drop_register_pin, cut_activity_line, drop_clock_power])
def test_damaged_run_fails(tmp_path, damage):
    folder, limits = make_run(tmp_path / "run")
    (folder / "power_breakdown.txt").write_text("earlier report\n")
    damage(folder)
    result = breakdown(folder, limits)
    assert result.returncode == 1
    assert result.stderr.startswith("power breakdown failed: ")
    assert result.stdout == ""
    assert not (folder / "power_breakdown.txt").exists()


def test_missing_folder(tmp_path):
    _, limits = make_run(tmp_path / "run")
    result = breakdown(tmp_path / "elsewhere", limits)
    assert result.returncode == 1
    assert "no run folder" in result.stderr
