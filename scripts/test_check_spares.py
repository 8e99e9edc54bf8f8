import os
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(__file__))
import check_spares  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(__file__), "check_spares.py")

# Cell views
# Sizes and pins as in the sky130 high-density library, without shapes

CELLS = {
    "dfrtp_1": (9.2, {"CLK": ("INPUT", "CLOCK"), "D": "INPUT", "RESET_B": "INPUT", "Q": "OUTPUT"}),
    "nand2_1": (1.38, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "nor2_1": (1.38, {"A": "INPUT", "B": "INPUT", "Y": "OUTPUT"}),
    "xor2_1": (3.22, {"A": "INPUT", "B": "INPUT", "X": "OUTPUT"}),
    "mux2_1": (4.14, {"A0": "INPUT", "A1": "INPUT", "S": "INPUT", "X": "OUTPUT"}),
    "a21oi_1": (1.84, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "Y": "OUTPUT"}),
    "o21ai_1": (1.84, {"A1": "INPUT", "A2": "INPUT", "B1": "INPUT", "Y": "OUTPUT"}),
    "inv_2": (1.38, {"A": "INPUT", "Y": "OUTPUT"}),
    "inv_4": (2.3, {"A": "INPUT", "Y": "OUTPUT"}),
    "buf_2": (1.84, {"A": "INPUT", "X": "OUTPUT"}),
    "buf_4": (2.76, {"A": "INPUT", "X": "OUTPUT"}),
    "conb_1": (1.38, {"HI": "OUTPUT", "LO": "OUTPUT"}),
    "clkbuf_4": (2.76, {"A": "INPUT", "X": "OUTPUT"}),
    "sdlclkp_1": (6.9, {"CLK": ("INPUT", "CLOCK"), "GATE": "INPUT", "SCE": "INPUT", "GCLK": "OUTPUT"}),
    "and2_1": (2.3, {"A": "INPUT", "B": "INPUT", "X": "OUTPUT"}),
    "tapvpwrvgnd_1": (0.46, {}),
}


def lef_text():
    lines = ["VERSION 5.7 ;", "SITE unithd", "  CLASS CORE ;", "  SIZE 0.46 BY 2.72 ;", "END unithd"]
    for cell, (width, pins) in CELLS.items():
        name = f"sky130_fd_sc_hd__{cell}"
        kind = "CORE WELLTAP" if cell.startswith("tap") else "CORE"
        lines += [f"MACRO {name}", f"  CLASS {kind} ;", "  ORIGIN 0 0 ;", f"  SIZE {width} BY 2.72 ;"]
        supplies = {"VGND": ("INOUT", "GROUND"), "VPWR": ("INOUT", "POWER")}
        for pin, view in {**pins, **supplies}.items():
            direction, use = view if isinstance(view, tuple) else (view, "SIGNAL")
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                      "    PORT", "      LAYER li1 ;", "        RECT 0 0 0.1 0.1 ;", "    END", f"  END {pin}"]
        lines += [f"END {name}"]
    lines += ["MACRO memory", "  CLASS BLOCK ;", "  SIZE 100 BY 50 ;",
              "  PIN dout", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "  END dout", "END memory", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# Layouts

KIND_CELLS = ["dfrtp_1", "nand2_1", "nor2_1", "xor2_1", "mux2_1", "a21oi_1", "o21ai_1",
              "inv_2", "inv_4", "buf_2", "buf_4"]


class Design:
    """A partition of 400 x 400 um with one spare cluster at (100, 100) and logic around it."""

    def __init__(self):
        self.components = {}
        self.nets = {}
        self.blockages = []
        self.ports = {"core_clk": "INPUT", "data_out": "OUTPUT"}
        self.add("spare_0_tie", "conb_1", 100, 100)
        low = [("spare_0_tie", "LO")]
        for index, cell in enumerate(KIND_CELLS):
            name = f"spare_0_{check_spares.KINDS['sky130_fd_sc_hd__' + cell]}"
            self.add(name, cell, 102 + 5 * index, 100)
            for pin, view in CELLS[cell][1].items():
                if "INPUT" in view:
                    low.append((name, pin))
        self.nets["spare_0_low"] = low
        self.connect("core_clk", ("PIN", "core_clk"))
        for index, (x, y) in enumerate([(80, 80), (150, 130), (120, 70)]):
            self.add(f"logic_{index}", "and2_1", x, y)
        self.add("TAP_0", "tapvpwrvgnd_1", 390, 390)

    def add(self, name, cell, x, y, orient="N"):
        self.components[name] = (cell, x, y, orient)

    def connect(self, net, pin):
        self.nets.setdefault(net, []).append(pin)

    def disconnect(self, pin):
        for pins in self.nets.values():
            if pin in pins:
                pins.remove(pin)

    def text(self, routed=False):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN stc_part ;",
                 "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
                 f"COMPONENTS {len(self.components)} ;"]
        for name, (cell, x, y, orient) in self.components.items():
            master = cell if cell == "memory" else f"sky130_fd_sc_hd__{cell}"
            lines.append(f"    - {name} {master} + PLACED ( {int(x * 1000)} {int(y * 1000)} ) {orient} ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports.items():
            lines += [f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL",
                      "      + PORT", "        + LAYER met2 ( -70 -400 ) ( 70 400 )",
                      "        + PLACED ( 200000 399600 ) N ;"]
        lines.append("END PINS")
        if self.blockages:
            lines.append(f"BLOCKAGES {len(self.blockages)} ;")
            lines += [f"    - PLACEMENT + SOFT {shape} ;" for shape in self.blockages]
            lines.append("END BLOCKAGES")
        lines += ["SPECIALNETS 1 ;", "    - VPWR ( * VPWR ) + USE POWER", "      + ROUTED met1 0 ( 0 0 ) ( 400000 * ) ;",
                  "END SPECIALNETS", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            connections = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
            if routed:
                lines += [f"    - {net} {connections} + USE SIGNAL",
                          "      + ROUTED met2 ( 1000 2000 ) ( * 5000 )",
                          "      NEW met1 ( 1000 5000 ) ( 3000 * ) ;"]
            else:
                lines.append(f"    - {net} {connections} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"


@pytest.fixture
def lef(tmp_path):
    path = tmp_path / "cells.lef"
    path.write_text(lef_text())
    return path


def run(tmp_path, lef, design, *options, routed=False):
    path = tmp_path / "level.def"
    path.write_text(design.text(routed) if isinstance(design, Design) else design)
    result = subprocess.run([sys.executable, SCRIPT, "--def", str(path), "--lef", str(lef), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def line(output, rule):
    return next(text for text in output.splitlines() if text.split()[1:2] == [rule + ":"])


# Clean layouts

@pytest.mark.parametrize("routed", [False, True])
def test_clean_cluster_passes(tmp_path, lef, routed):
    status, output = run(tmp_path, lef, Design(), routed=routed)
    assert status == 0, output
    assert "in 1 cluster," in output
    assert output.count("PASS") == 4


def test_orientation_moves_centre(tmp_path, lef):
    macros = {}
    check_spares.read_lef(str(lef), macros)
    words = "- cell sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1000 2000 ) {} ".split()
    for orient, centre in (("N", (5.6, 3.36)), ("FS", (5.6, 3.36)), ("E", (2.36, 6.6)), ("FW", (2.36, 6.6))):
        component = check_spares.read_component(words[:-1] + [orient], 1000.0, macros)
        assert component.centre() == pytest.approx(centre)


# Faults

def test_no_spare_fails(tmp_path, lef):
    design = Design()
    for name in [name for name in design.components if name.startswith("spare_")]:
        del design.components[name]
    design.nets.pop("spare_0_low")
    design.nets["core_clk"] = [("PIN", "core_clk")]
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "FAIL spares: no spare cell in stc_part" in output


def test_missing_kind_fails(tmp_path, lef):
    design = Design()
    del design.components["spare_0_xor2"]
    design.disconnect(("spare_0_xor2", "A"))
    design.disconnect(("spare_0_xor2", "B"))
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "no xor2" in line(output, "kinds")


def test_kind_comes_from_master(tmp_path, lef):
    design = Design()
    cell, x, y, orient = design.components["spare_0_xor2"]
    design.components["spare_0_xor2"] = ("and2_1", x, y, orient)
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_xor2 (sky130_fd_sc_hd__and2_1) is of no kind" in line(output, "kinds")


def test_far_logic_fails_reach(tmp_path, lef):
    design = Design()
    design.add("far_away", "and2_1", 300, 300)
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert line(output, "reach").startswith("FAIL reach")
    assert "from far_away" in line(output, "reach")
    status, output = run(tmp_path, lef, design, "--reach", "500")
    assert status == 0, output


def test_reach_is_straight_line(tmp_path, lef):
    design = Design()
    design.add("diagonal", "and2_1", 175, 160)
    status, output = run(tmp_path, lef, design)
    assert status == 0, output
    design.add("further", "and2_1", 200, 180)
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "from further" in line(output, "reach")


def test_blocked_logic_is_reported_not_held(tmp_path, lef):
    design = Design()
    design.add("in_channel", "and2_1", 300, 300)
    design.blockages.append("RECT ( 290000 290000 ) ( 320000 320000 )")
    status, output = run(tmp_path, lef, design)
    assert status == 0, output
    assert "1 logic cell in blocked areas" in output
    assert "in_channel" in output


def test_output_on_logic_net_fails(tmp_path, lef):
    design = Design()
    design.nets["logic_net"] = [("logic_0", "X"), ("logic_1", "A"), ("spare_0_nand2", "Y")]
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_nand2/Y not open" in line(output, "ties")


def test_untied_input_fails(tmp_path, lef):
    design = Design()
    design.disconnect(("spare_0_mux2", "S"))
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_mux2/S not tied (no net)" in line(output, "ties")


def test_input_on_logic_tie_fails(tmp_path, lef):
    design = Design()
    design.add("logic_tie", "conb_1", 90, 90)
    design.disconnect(("spare_0_nor2", "B"))
    design.nets["logic_low"] = [("logic_tie", "LO"), ("spare_0_nor2", "B")]
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_nor2/B not tied (net logic_low, driven by logic_tie/LO)" in line(output, "ties")


def test_high_tie_is_accepted(tmp_path, lef):
    design = Design()
    design.disconnect(("spare_0_inv2", "A"))
    design.nets["spare_0_high"] = [("spare_0_tie", "HI"), ("spare_0_inv2", "A")]
    status, output = run(tmp_path, lef, design)
    assert status == 0, output


def test_tie_driving_logic_fails(tmp_path, lef):
    design = Design()
    design.connect("spare_0_low", ("logic_2", "B"))
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_tie/LO drives logic_2/B" in line(output, "ties")


def test_clock_on_tree_fails(tmp_path, lef):
    design = Design()
    design.disconnect(("spare_0_flop", "CLK"))
    design.add("clock_buffer", "clkbuf_4", 140, 120)
    design.connect("core_clk", ("clock_buffer", "A"))
    design.nets["clock_leaf"] = [("clock_buffer", "X"), ("spare_0_flop", "CLK")]
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_flop/CLK not tied (net clock_leaf, driven by clock_buffer/X)" in line(output, "ties")


def test_spare_in_blockage_fails(tmp_path, lef):
    design = Design()
    design.blockages.append("RECT ( 123000 99000 ) ( 125000 105000 )")
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert line(output, "channels") == "FAIL channels: 1 spare in blocked areas: spare_0_mux2 in a placement blockage"


def test_polygon_blockage(tmp_path, lef):
    design = Design()
    design.blockages.append("POLYGON ( 150000 90000 ) ( 170000 90000 ) ( 170000 110000 ) ( 160000 110000 ) "
                            "( 160000 95000 ) ( 150000 95000 )")
    status, output = run(tmp_path, lef, design)
    assert status == 0, output
    design.blockages[0] = ("POLYGON ( 150000 90000 ) ( 170000 90000 ) ( 170000 95000 ) ( 160000 95000 ) "
                           "( 160000 110000 ) ( 150000 110000 )")
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert line(output, "channels") == "FAIL channels: 1 spare in blocked areas: spare_0_buf4 in a placement blockage"


def test_spare_between_macros(tmp_path, lef):
    design = Design()
    design.add("memory_west", "memory", 10, 80)
    design.add("memory_east", "memory", 152, 90)
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "spare_0_flop in a channel between macros" in line(output, "channels")
    assert "spare_0_nand2" not in line(output, "channels")
    status, output = run(tmp_path, lef, design, "--channel", "40")
    assert status == 0, output


def test_unknown_master_fails(tmp_path, lef):
    design = Design()
    design.components["logic_0"] = ("nand3_1", 60, 60, "N")
    status, output = run(tmp_path, lef, design)
    assert status == 1
    assert "FAIL read: unknown master sky130_fd_sc_hd__nand3_1 of logic_0" in output


def test_truncated_def_fails(tmp_path, lef):
    text = Design().text(routed=True)
    status, output = run(tmp_path, lef, text[: text.index("NEW met1")])
    assert status == 1
    assert "FAIL read: file ends inside NETS" in output


def test_connections_over_several_lines(tmp_path, lef):
    text = Design().text(routed=True).replace(" ( spare_0_flop D )", "\n      ( spare_0_flop D )")
    status, output = run(tmp_path, lef, text)
    assert status == 0, output
