import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "select_banks.py"
CORE_DENSITY = 2.6e9
WIDTH = 8

LIBERTY = """library (bank_cells) {
  cell (INVx1_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (AND2x2_ASAP7_75t_L) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "(A * B)"; }
  }
  cell (AO22x1_ASAP7_75t_L) {
    pin (A1) { direction : input; }
    pin (A2) { direction : input; }
    pin (B1) { direction : input; }
    pin (B2) { direction : input; }
    pin (Y) { direction : output; function : "(A1 * A2) + (B1 * B2)"; }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    ff (IQN,IQNN) { clocked_on : "CLK"; next_state : "!D"; }
    pin (CLK) { direction : input; clock : true; }
    pin (D) { direction : input; }
    pin (QN) { direction : output; function : "IQN"; }
  }
  cell (ICGx1_ASAP7_75t_L) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (CLK) { direction : input; clock : true; }
    pin (ENA) { direction : input; }
    pin (SE) { direction : input; }
    pin (GCLK) { direction : output; function : "CLK * IQ"; }
  }
}
"""


class Design:
    def __init__(self):
        self.ports = ["clk_core", "clk_fabric", "rst_core_n", "test_mode", "gate_enable"]
        self.cells = []
        self.flops = []

    def cell(self, cell, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f"  {cell}_ASAP7_75t_L {name} ( {connections} );")

    def flop(self, name, clock, data, output, d_density=1e6, slack=0.2):
        self.cell("DFFHQNx1", f"\\{name} ", QN=output, CLK=clock, D=data)
        self.flops.append((name, clock, d_density, slack))

    def bank(self, name, kind, count=WIDTH, clock="clk_core", **options):
        load = f"{name}_load".replace(".", "_")
        if kind != "stage":
            self.ports.append(load)
        for bit in range(count):
            flop = f"{name}[{bit}]$_DFFE_PP_"
            net = f"{name}_{bit}".replace(".", "_")
            data = f"{net}_data"
            self.ports.append(data)
            if kind == "stage":
                self.cell("AND2x2", f"{net}_reset", Y=f"{net}_d", A="run", B=data)
                self.flop(flop, clock, f"{net}_d", f"{net}_qn", **options)
                continue
            enable = load
            if kind == "held":
                enable = f"{net}_enable"
                self.cell("AND2x2", f"{net}_enable_and", Y=enable, A=load, B="run")
            self.cell("INVx1", f"{net}_q", Y=f"{net}_q", A=f"{net}_qn")
            self.cell("INVx1", f"{net}_hold", Y=f"{net}_hold", A=enable)
            self.cell("AO22x1", f"{net}_mux", Y=f"{net}_mux", A1=enable, A2=data, B1=f"{net}_hold", B2=f"{net}_q")
            if kind == "held":
                self.flop(flop, clock, f"{net}_mux", f"{net}_qn", **options)
            else:
                self.cell("AND2x2", f"{net}_reset", Y=f"{net}_d", A="run", B=f"{net}_mux")
                self.flop(flop, clock, f"{net}_d", f"{net}_qn", **options)

    def write(self, folder, damage=None):
        signoff = folder / "signoff"
        for part in ("activity", "power", "timing/func/SS"):
            (signoff / part).mkdir(parents=True)
        (folder / "cells.lib").write_text(LIBERTY)

        port_list = ", ".join(self.ports)
        inputs = "\n".join(f"  input {port};" for port in self.ports)
        netlist = f"module top({port_list});\n{inputs}\n" + "\n".join(self.cells) + "\nendmodule\n"
        (folder / "top.v").write_text(netlist)

        activity = [f'set "::so::activity(clk_core)" {{{CORE_DENSITY:g} 0.5}}',
                    'set "::so::activity(clk_fabric)" {8e+08 0.5}']
        power = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
                 "spare_c000_dff0\tDFFHQNx1_ASAP7_75t_L\t0.0\t0.0\t2e-09\t2e-09",
                 "FILLER_0_1\tFILLER_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0"]
        timing = ["sdc\tcreate_clock\t-name\tclk_core\t-period\t0.769230\tports:clk_core"]
        for name, clock, d_density, slack in self.flops:
            escaped = name.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            clock_density = CORE_DENSITY if clock == "clk_core" else 1e9
            activity.append(f'set "::so::activity({escaped}.CLK)" {{{clock_density:g} 0.5}}')
            activity.append(f'set "::so::activity({escaped}.D)" {{{d_density:g} 0.1}}')
            power.append(f"{name}\tDFFHQNx1_ASAP7_75t_L\t1.6e-06\t1e-09\t2e-09\t1.603e-06")
            timing.append(f"slack\tmax\tsetup\t0\t{slack}\t{name}/D\tclk_core")
            timing.append(f"slack\tmin\thold\t0\t0.02\t{name}/D\tclk_core")
        activity += ["foreach {objects setter} [list [get_pins -hierarchical *] set_pin_activity] {", "}"]
        if damage:
            activity, power, timing = damage(activity, power, timing)
        (signoff / "activity" / "activity.tcl").write_text("\n".join(activity) + "\n")
        (signoff / "power" / "instances.tsv").write_text("\n".join(power) + "\n")
        (signoff / "timing" / "func" / "SS" / "sta.tsv").write_text("\n".join(timing) + "\n")


def design():
    result = Design()
    result.flop("u_core_reset.u_sync.g_bit[0].u_stage1", "clk_core", "rst_core_n", "stage1_n")
    result.flop("u_core_reset.u_sync.g_bit[0].u_stage2", "clk_core", "stage1_n", "sync_n")
    result.cell("INVx1", "reset_port", Y="port_reset", A="rst_core_n")
    result.cell("INVx1", "reset_sync", Y="sync_reset", A="sync_n")
    result.cell("INVx1", "functional", Y="functional", A="test_mode")
    result.cell("AO22x1", "reset_mux", Y="reset", A1="test_mode", A2="port_reset", B1="functional", B2="sync_reset")
    result.cell("INVx1", "run", Y="run", A="reset")
    result.cell("ICGx1", "\\u_lane.u_gate.u_icg ", GCLK="gated_clock", CLK="clk_core", ENA="gate_enable",
                SE="test_mode")

    result.bank("u_regs.scratch", "reset_hold")
    result.bank("u_bridge.held_wdata", "held")
    result.bank("u_blend.pipe_word", "stage")
    result.bank("u_sched.limit", "reset_hold", slack=0.03)
    result.bank("u_regs.ctrl", "reset_hold", count=4)
    result.bank("u_lane.coefficient", "reset_hold", clock="gated_clock")
    result.bank("u_stats.sum", "reset_hold", d_density=5e8)
    return result


def run(folder):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--netlist", str(folder / "top.v"), "--signoff", str(folder / "signoff"),
         "--out", str(folder / "bank_selection.txt"), str(folder / "cells.lib")],
        capture_output=True, text=True)


def verdicts(listing):
    rows = {}
    for line in listing.splitlines():
        fields = line.split(None, 7)
        if len(fields) == 8 and fields[6] in ("GATE", "LEAVE"):
            rows[fields[0]] = (fields[6], fields[7])
    return rows


def test_verdicts(tmp_path):
    design().write(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert (tmp_path / "bank_selection.txt").read_text() == result.stdout
    rows = verdicts(result.stdout)
    assert rows == {
        "u_regs.scratch": ("GATE", "reset and load condition"),
        "u_bridge.held_wdata": ("LEAVE", "no reset"),
        "u_blend.pipe_word": ("LEAVE", "no load condition"),
        "u_sched.limit": ("LEAVE", "D slack under 60 ps"),
    }
    assert list(rows)[0] == "u_regs.scratch"
    words = " ".join(result.stdout.split())
    assert "fewer than 8 flops 3 banks 6 flops" in words
    assert "gated clock 1 banks 8 flops" in words
    assert "D too busy 1 banks 8 flops" in words
    assert result.stdout.rstrip().endswith("gated 1 banks, 8 flops, 0.0128 mW")


def damage_activity(activity, power, timing):
    activity[3] = activity[3].replace(" 0.1}", "}")
    return activity, power, timing


def drop_clock_activity(activity, power, timing):
    return [line for line in activity if "scratch\\[3\\]\\$_DFFE_PP_.CLK" not in line], power, timing


def add_register(activity, power, timing):
    return activity, power + ["u_regs.extra[0]$_DFF_P_\tDFFHQNx1_ASAP7_75t_L\t0.0\t0.0\t0.0\t0.0"], timing


def damage_slack(activity, power, timing):
    return activity, power, timing + ["slack\tmax\tsetup\t0\t0.2"]


@pytest.mark.parametrize("damage, message", [
    (damage_activity, "cannot parse"),
    (drop_clock_activity, "no activity on u_regs.scratch[3]$_DFFE_PP_.CLK"),
    (add_register, "u_regs.extra[0]$_DFF_P_ of the power table is not in"),
    (damage_slack, "cannot parse"),
])
def test_bad_input_fails(tmp_path, damage, message):
    design().write(tmp_path, damage)
    result = run(tmp_path)
    assert result.returncode == 1
    assert message in result.stderr
    assert not (tmp_path / "bank_selection.txt").exists()


def test_unknown_cell_fails(tmp_path):
    broken = design()
    broken.cell("NAND2x1", "extra", Y="extra", A="run", B="run")
    broken.write(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no pin directions for cell NAND2x1_ASAP7_75t_L" in result.stderr


def test_missing_input_fails(tmp_path):
    design().write(tmp_path)
    (tmp_path / "signoff" / "power" / "instances.tsv").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "cannot read" in result.stderr
