import json
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "power_report.py")

# Cell views
# Pin directions and classes alone, as the power report reads them

LIBERTY = """library (cells) {
  cell ("buf_1") {
    pin ("A") { direction : input; }
    pin ("X") { direction : output; function : "A"; }
  }
  cell ("dff_1") {
    ff ("IQ", "IQ_N") { clocked_on : "CLK"; next_state : "D"; }
    pin ("CLK") { direction : input; clock : true; }
    pin ("D") { direction : input; }
    pin ("Q") { direction : output; function : "IQ"; }
  }
  cell ("gate_1") {
    clock_gating_integrated_cell : "latch_posedge";
    pin ("CLK") { direction : input; clock : true; }
    pin ("GATE") { direction : input; clock_gate_enable_pin : true; }
    pin ("GCLK") { direction : output; }
  }
  cell ("memory_1") {
    memory () { type : ram; }
    pin ("clk0") { direction : input; clock : true; }
    bus ("din0") { direction : input; }
    bus ("dout0") { direction : output; }
  }
}
"""

PART_LIBERTY = """library (part) {
  cell ("stc_part") {
    is_macro_cell : true;
    pin ("core_clk") { direction : input; clock : true; }
    pin ("d") { direction : input; }
    pin ("q") { direction : output; }
  }
}
"""

# A partition of one gated register, one free register and a buffer into each

PART_NETLIST = """module stc_part (core_clk, d, enable, q, r);
 input core_clk;
 input d;
 input enable;
 output q;
 output r;
 wire clock_leaf;
 wire gated;
 wire data;
 wire enable_buffered;
 buf_1 clkbuf_0 (.A(core_clk), .X(clock_leaf));
 gate_1 \\sums.hold_gate.u_cell  (.CLK(clock_leaf), .GATE(enable_buffered), .GCLK(gated));
 buf_1 _1_ (.A(enable), .X(enable_buffered));
 buf_1 _2_ (.A(d), .X(data));
 dff_1 \\sums.held[0]$_DFF_P_  (.CLK(gated), .D(data), .Q(q));
 dff_1 \\divider.remainder[0]$_DFF_P_  (.CLK(clock_leaf), .D(data), .Q(r));
endmodule
"""

PART_POWER = {
    "clkbuf_0": ("buf_1", 2e-6),
    "sums.hold_gate.u_cell": ("gate_1", 1e-6),
    "_1_": ("buf_1", 0.5e-6),
    "_2_": ("buf_1", 3e-6),
    "sums.held[0]$_DFF_P_": ("dff_1", 4e-6),
    "divider.remainder[0]$_DFF_P_": ("dff_1", 5e-6),
    "FILLER_0": ("fill_1", 0.0),
}

TOP_NETLIST = """module stc_top (core_clk, d, q);
 input core_clk;
 input [1:0] d;
 output q;
 wire leaf;
 wire [1:0] data;
 wire [1:0] out;
 buf_1 clkbuf_0 (.A(core_clk), .X(leaf));
 buf_1 _1_ (.A(d[0]), .X(data[0]));
 dff_1 \\u_regs.word[0]$_DFF_P_  (.CLK(leaf), .D(data[0]), .Q(data[1]));
 memory_1 \\g_memory[0].u_sram.u_macro  (.clk0(leaf), .din0(data), .dout0(out));
 stc_part \\g_part[0].u_part  (.core_clk(leaf), .d(out[0]), .q(q));
endmodule
"""

TOP_POWER = {
    "clkbuf_0": ("buf_1", 6e-6),
    "_1_": ("buf_1", 1e-6),
    "u_regs.word[0]$_DFF_P_": ("dff_1", 2e-6),
    "g_memory[0].u_sram.u_macro": ("memory_1", 3e-3),
    "g_part[0].u_part": ("stc_part", 0.0),
}

SRAM_MW = 6.0


def write_run(folder, name, netlist, power, libraries, activity, notes):
    for part in ("power", "activity", "layout"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    with open(os.path.join(folder, "layout", "final.v"), "w") as file:
        file.write(netlist)
    paths = []
    for index, text in enumerate(libraries):
        path = os.path.join(folder, "power", f"cells{index}.lib")
        with open(path, "w") as file:
            file.write(text)
        paths.append(f'"{path}"')
    here = os.path.join(folder, "power")
    with open(os.path.join(folder, "power", "power.tcl"), "w") as file:
        file.write(f'set ::so::here "{here}"\nset ::so::libs [list {" ".join(paths)}]\n')
    with open(os.path.join(folder, "power", "mode.sdc"), "w") as file:
        file.write("create_clock -name core_clk -period 12.5 [get_ports {core_clk}]\n")
    with open(os.path.join(folder, "power", "instances.tsv"), "w") as file:
        file.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for instance, (cell, watts) in power.items():
            file.write(f"{instance}\t{cell}\t{watts / 2}\t{watts / 2}\t0.0\t{watts}\n")
    with open(os.path.join(folder, "activity", "activity.tcl"), "w") as file:
        for key, (rate, probability) in activity.items():
            escaped = key.replace("[", "\\[").replace("]", "\\]").replace("$", "\\$")
            file.write(f'set "::so::activity({escaped})" {{{rate} {probability}}}\n')
        file.write("foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n}\n")
    return here


def figures(power, clock, registers, macros, added):
    total = sum(watts for _, watts in power.values()) * 1e3 + added
    sums = {"clock": 0.0, "registers": 0.0}
    for instance, (_, watts) in power.items():
        if instance in clock:
            sums["clock"] += watts * 1e3
        elif instance in registers:
            sums["registers"] += watts * 1e3
    logic = total - sums["clock"] - sums["registers"] - macros
    return {"power_mw": total, "clock_power_mw": sums["clock"], "sequential_power_mw": sums["registers"],
            "combinational_power_mw": logic, "macro_power_mw": macros, "period_ns": 12.5}


def write_report(folder, name, values, notes):
    report = {"name": name, "top": name, "figures": values,
              "checks": {"power": {"items": [{"name": "total", "text": "on the run test=workload"}],
                                   "notes": notes}}}
    with open(os.path.join(folder, "report.json"), "w") as file:
        json.dump(report, file)


def make_runs(root):
    part = os.path.join(root, "signoff", "stc_part")
    top = os.path.join(root, "signoff", "stc_top")
    activity = {"sums.hold_gate.u_cell.GATE": (1e6, 0.25), "sums.hold_gate.u_cell.CLK": (1.6e8, 0.5),
                "sums.hold_gate.u_cell.GCLK": (4e7, 0.125), "_2_.X": (8e7, 0.5), "_1_.X": (1e6, 0.25)}
    write_run(part, "stc_part", PART_NETLIST, PART_POWER, [LIBERTY], activity, [])
    part_figures = figures(PART_POWER, {"clkbuf_0", "sums.hold_gate.u_cell"},
                           {"sums.held[0]$_DFF_P_", "divider.remainder[0]$_DFF_P_"}, 0.0, 0.0)
    write_report(part, "stc_part", part_figures, [])
    part_mw = part_figures["power_mw"]
    write_run(top, "stc_top", TOP_NETLIST, TOP_POWER, [LIBERTY, PART_LIBERTY], {"_1_.X": (1e6, 0.5)}, [])
    macros = 3.0 + SRAM_MW + part_mw
    write_report(top, "stc_top", figures(TOP_POWER, {"clkbuf_0"}, {"u_regs.word[0]$_DFF_P_"}, macros,
                                         SRAM_MW + part_mw),
                 [f"each stc_part counts with the {part_mw:.2f} mW of its own run"])
    os.makedirs(os.path.join(root, "signoff", "limits"), exist_ok=True)
    with open(os.path.join(root, "signoff", "stc_top.toml"), "w") as file:
        file.write('include = "signoff/limits/stc_top.toml"\n')
    with open(os.path.join(root, "signoff", "limits", "stc_top.toml"), "w") as file:
        file.write(f"[power]\nmacro_mw.memory_1 = {SRAM_MW}\n")
    return part, top


def run(root, part, top):
    out = os.path.join(root, "power", "report.txt")
    result = subprocess.run([sys.executable, SCRIPT, "--part", part, "--top", top, "--root", str(root),
                             "--config", "signoff/stc_top.toml", "--out", out],
                            capture_output=True, text=True)
    return result, out


def test_report(tmp_path):
    part, top = make_runs(str(tmp_path))
    result, out = run(tmp_path, part, top)
    assert result.returncode == 0, result.stdout + result.stderr
    with open(out) as file:
        text = file.read()
    assert "sums.hold_gate.u_cell" in text
    # The gated register loads in a quarter of the cycles, by its gate's GATE pin
    held = next(line for line in text.splitlines() if line.startswith("sums.held "))
    assert held.split()[-2:] == ["0.250", "0.250"]
    # The data buffer reaches both registers, so half of its 3 uW goes to sums
    sums = next(line for line in text.splitlines() if line.startswith("sums "))
    assert sums.split()[1:4] == ["0.004", "0.002", "0.001"]


def test_truncated_instances(tmp_path):
    part, top = make_runs(str(tmp_path))
    path = os.path.join(part, "power", "instances.tsv")
    with open(path) as file:
        text = file.read()
    with open(path, "w") as file:
        file.write(text[:len(text) - 20])
    result, out = run(tmp_path, part, top)
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL power report:")
    assert "instances.tsv" in result.stdout
    assert not os.path.exists(out)


def test_total_differs(tmp_path):
    part, top = make_runs(str(tmp_path))
    with open(os.path.join(top, "report.json")) as file:
        report = json.load(file)
    report["figures"]["power_mw"] *= 1.01
    with open(os.path.join(top, "report.json"), "w") as file:
        json.dump(report, file)
    result, _ = run(tmp_path, part, top)
    assert result.returncode == 1
    assert "FAIL power report: stc_top" in result.stdout and "difference" in result.stdout


def test_activity_cut_short(tmp_path):
    part, top = make_runs(str(tmp_path))
    path = os.path.join(part, "activity", "activity.tcl")
    with open(path) as file:
        lines = file.readlines()
    with open(path, "w") as file:
        file.writelines(lines[:2])
    result, _ = run(tmp_path, part, top)
    assert result.returncode == 1
    assert "activity.tcl is cut short" in result.stdout
