"""The integration figures script on a small layout of its own, and on broken copies of it."""

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "integration_figures.py"

TECH_LEF = """VERSION 5.8 ;
LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.42 ;
END Metal3
LAYER Via3
  TYPE CUT ;
END Via3
LAYER Metal4
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.48 ;
END Metal4
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
END TopMetal1
LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PROPERTY LEF58_NOTE "a string with ; and END TopMetal2 inside" ;
END TopMetal2
VIA Via3_XY DEFAULT
  LAYER Metal3 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via3 ;
    RECT -0.05 -0.05 0.05 0.05 ;
  LAYER Metal4 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via3_XY
SITE CoreSite
  SIZE 0.48 BY 3.78 ;
END CoreSite
END LIBRARY
"""

# name, edge, along (dbu)
SIDE_PINS = [
    ("clk", "W", 10080), ("rst_n", "W", 12600), ("ring_clk", "W", 15120), ("ring_rst_n", "W", 17640),
    ("ring_in_data", "W", 20160), ("ring_in_frame", "W", 22680), ("scan_in[0]", "W", 25200),
    ("ring_out_data", "E", 10080), ("ring_out_frame", "E", 12600), ("scan_out[0]", "E", 15120),
]
BUS = ["data[0]", "data[1]", "valid", "tag[0]"]
DIE = (60000, 40320)


def pin_shapes(north_shift=0):
    shapes = []
    for name, edge, along in SIDE_PINS:
        x = 360 if edge == "W" else DIE[0] - 360
        shapes.append((name, "Metal3", (x, along), (-360, -100, 360, 100)))
    for index, bit in enumerate(BUS):
        x = 20160 + 960 * index
        shapes.append((f"pt_in_{bit}", "Metal4", (x, 360), (-100, -360, 100, 360)))
        shift = north_shift if bit == "valid" else 0
        shapes.append((f"pt_out_{bit}", "Metal4", (x + shift, DIE[1] - 360), (-100, -360, 100, 360)))
    return shapes


def write_def(path, off_edge=None, north_shift=0, cut=False):
    lines = ["VERSION 5.8 ;", "DESIGN hte_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(8):
        lines.append(f"ROW ROW_{row} CoreSite 2400 {2520 + row * 3780} {'N' if row % 2 == 0 else 'FS'} "
                     f"DO 110 BY 1 STEP 480 0 ;")
    lines += ["TRACKS Y 420 DO 96 STEP 420 LAYER Metal3 ;", "TRACKS X 480 DO 125 STEP 480 LAYER Metal4 ;",
              "COMPONENTS 1 ;", "    - u_flop sg13g2_dfrbpq_1 + PLACED ( 24000 6300 ) N ;", "END COMPONENTS"]
    shapes = pin_shapes(north_shift)
    lines.append(f"PINS {len(shapes) + 2} ;")
    for net, x in (("VDD", 12000), ("VSS", 4000)):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {use}",
                  "      + PORT", "        + LAYER TopMetal1 ( -1100 -15000 ) ( 1100 15000 )",
                  "        + LAYER TopMetal1 ( 14020 -15000 ) ( 16220 15000 )",
                  f"        + FIXED ( {x} 20160 ) N ;"]
    for name, layer, (x, y), (x1, y1, x2, y2) in shapes:
        if name == off_edge:
            x, y = x + 2000, y + 2000
        direction = "OUTPUT" if name.startswith(("ring_out", "scan_out", "pt_out")) else "INPUT"
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( {x1} {y1} ) ( {x2} {y2} )", f"        + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 12000 5160 ) ( 12000 35160 )",
              "      NEW TopMetal1 2200 + SHAPE STRIPE ( 27120 5160 ) ( 27120 35160 ) ;",
              "    - VSS ( * VSS ) + USE GROUND",
              "      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 4000 5160 ) ( 4000 35160 )",
              "      NEW TopMetal1 2200 + SHAPE STRIPE ( 19120 5160 ) ( 19120 35160 ) ;",
              "END SPECIALNETS", "NETS 1 ;",
              "    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL",
              "      + ROUTED Metal3 ( 360 10080 ) ( 24000 * )",
              "      NEW Metal3 ( 24000 10080 ) Via3_XY",
              "      NEW Metal4 ( 24000 10080 ) ( * 6300 ) ;",
              "END NETS", "END DESIGN"]
    text = "\n".join(lines) + "\n"
    if cut:
        text = text[:len(text) * 2 // 3]
    path.write_text(text)


def write_lef(path, moved=None):
    lines = ["VERSION 5.8 ;", "MACRO hte_slice", "  CLASS BLOCK ;", "  FOREIGN hte_slice 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {DIE[0] / 1000} BY {DIE[1] / 1000} ;"]
    for name, layer, (x, y), (x1, y1, x2, y2) in pin_shapes():
        if name == moved:
            y += 420
        lines += [f"  PIN {name}", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {(x + x1) / 1000} {(y + y1) / 1000} {(x + x2) / 1000} {(y + y2) / 1000} ;",
                  "    END", f"  END {name}"]
    for net, x in (("VDD", 12000), ("VSS", 4000)):
        lines += [f"  PIN {net}", "    USE POWER ;", "    PORT", "      LAYER TopMetal1 ;"]
        for offset in (0, 15120):
            lines.append(f"        RECT {(x + offset - 1100) / 1000} 5.16 {(x + offset + 1100) / 1000} 35.16 ;")
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS", "    LAYER Metal3 ;", f"      RECT 0 0 {DIE[0] / 1000} {DIE[1] / 1000} ;",
              "    LAYER TopMetal1 ;", f"      RECT 0 0 {DIE[0] / 1000} {DIE[1] / 1000} ;", "  END",
              "END hte_slice", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_chains(path, gap=False):
    rows = ["chain,scan_in,scan_out,clock,length,position,flop,inverted"]
    for position in (1, 3) if gap else (1, 2):
        rows.append(f"0,scan_in[0],scan_out[0],clk,2,{position},u_flop{position},0")
    path.write_text("\n".join(rows) + "\n")


def run(tmp_path, against=None, **broken):
    write_def(tmp_path / "layout.def", off_edge=broken.get("off_edge"), north_shift=broken.get("north_shift", 0),
              cut=broken.get("cut", False))
    write_lef(tmp_path / "block.lef", moved=broken.get("lef_moved"))
    write_chains(tmp_path / "chains.csv", gap=broken.get("gap", False))
    (tmp_path / "tech.lef").write_text(TECH_LEF)
    out = tmp_path / "figures.rst"
    command = [sys.executable, str(SCRIPT), "--def", str(tmp_path / "layout.def"), "--lef",
               str(tmp_path / "block.lef"), "--scan-chains", str(tmp_path / "chains.csv"),
               "--tech-lef", str(tmp_path / "tech.lef"), "--out", str(out)]
    if against:
        command += ["--against", str(against), "--against-name", "the copy"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result, out


def test_figures_of_a_good_layout(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    flat = " ".join(text.split())
    assert text.startswith(".. Generated by flow/integration_figures.py from layout.def (SHA-256 ")
    assert "Die   0.00, 0.00  60.00, 40.32  60.00 x 40.32" in text
    assert "Core  2.40, 2.52  55.20, 32.76  52.80 x 30.24" in text
    assert "It holds 8 rows of 3.78 um in 8 row segments." in flat
    assert "Size equal to the DEF's die  yes" in text
    assert "Routing layers with no obstruction: Metal4, TopMetal2." in flat
    assert "West   7      clk, ring_clk" in text and "y = 10.08 to 25.20  2.52" in text
    assert "ring_out_frame  East  Metal3  59.64  12.60" in text
    assert "data 0 to 1, valid, tag 0 to 0" in text
    assert "Bit 0 (pt_in_data[0], pt_out_data[0]) x  20.16" in text
    assert "VSS  2           2        4.00            19.12          2.20   15.12  5.16 to 35.16 (2)" in text
    assert "a VSS strap is followed by a VDD strap 8.00 um to its east" in flat
    assert "The DEF holds no blockages and no instance halos." in flat
    assert "Metal3     horizontal  1             0.0               1         0               10" in text
    assert "Layers with no wire, via, special shape or pin: TopMetal2." in flat
    assert "0      clk    2      scan_in[0] (West, y = 25.20)  scan_out[0] (East, y = 15.12)" in text
    assert "Against" not in text


def test_against_itself_moves_nothing(tmp_path):
    write_def(tmp_path / "copy.def")
    result, out = run(tmp_path, against=tmp_path / "copy.def")
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert "Against the copy" in text
    assert "West   7            7         yes         yes         7        0      10.08 to 25.20" in text
    assert "Pins in one layout only: none. Pins whose direction or use changed: none." in text
    assert "clk             0.36, 10.08   0.36, 10.08   0.00, 0.00" in text


def broken_run(tmp_path, message, **broken):
    result, out = run(tmp_path, **broken)
    assert result.returncode != 0
    assert message in result.stderr
    assert not out.exists()


def test_pin_off_its_edge_fails(tmp_path):
    broken_run(tmp_path, "pin ring_in_frame reaches no die edge", off_edge="ring_in_frame")


def test_truncated_def_fails(tmp_path):
    broken_run(tmp_path, "no END DESIGN", cut=True)


def test_pass_through_bit_off_its_column_fails(tmp_path):
    broken_run(tmp_path, "pt_in_valid and pt_out_valid are at different x", north_shift=960)


def test_abstract_that_disagrees_with_the_def_fails(tmp_path):
    broken_run(tmp_path, "pin clk has other shapes in the abstract LEF", lef_moved="clk")


def test_chain_with_a_gap_fails(tmp_path):
    broken_run(tmp_path, "does not hold positions 1 to 2", gap=True)
