#!/usr/bin/env python3
"""Writes the small faulty inputs on which each of the project's own checks must fail.

Run from the repository root: python3 tests/cases/make_check_cases.py
"""
import os
import re
import tomllib

import klayout.db as db

FOLDER = os.path.dirname(os.path.abspath(__file__))
HEADER = "# Written by tests/cases/make_check_cases.py; a faulty input for the {} check\n"


def def_head(check, die):
    return (HEADER.format(check) + "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n"
            "DESIGN lemon_ipf ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;\n")


def rows(x, y, sites, count):
    return "".join(f"ROW ROW_{row} asap7sc7p5t {x} {y + 270 * row} {'FS' if row % 2 else 'N'} "
                   f"DO {sites} BY 1 STEP 54 0 ;\n" for row in range(count))


# Ten standard cells, four of them SLVT (40%), beside a tap and a filler that do not count
def slvt_case():
    masters = ["INVx1_ASAP7_75t_SL", "NAND2xp5_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL", "DFFHQNx1_ASAP7_75t_SL",
               "INVx1_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R", "BUFx2_ASAP7_75t_L", "NOR2xp33_ASAP7_75t_L",
               "DFFHQNx1_ASAP7_75t_L", "AND2x2_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R", "FILLER_ASAP7_75t_R"]
    text = def_head("SLVT share", (12000, 3240)) + rows(1080, 1080, 180, 4)
    text += f"COMPONENTS {len(masters)} ;\n"
    for index, master in enumerate(masters):
        text += f"- u_cell{index} {master} + PLACED ( {1080 + 1080 * index} {1080 + 270 * (index % 4)} ) N ;\n"
    text += "END COMPONENTS\nEND DESIGN\n"
    return text


# A 17.82 x 5.4 um core whose M6 carries VDD straps of 0.544 um every 1.6 um (about 40%
# of the tracks blocked) and whose M7 carries two VSS straps (under 5%)
def grid_case():
    core = (1080, 1080, 18900, 6480)
    text = def_head("power-grid track share", (19980, 7560)) + rows(1080, 1080, 330, 20)
    text += "TRACKS Y 16 DO 118 STEP 64 LAYER M6 ;\nTRACKS X 16 DO 312 STEP 64 LAYER M6 ;\n"
    text += "TRACKS X 16 DO 312 STEP 64 LAYER M7 ;\nTRACKS Y 16 DO 118 STEP 64 LAYER M7 ;\n"
    text += "SPECIALNETS 2 ;\n- VDD ( * VDD ) + USE POWER\n"
    straps = [f"M6 544 + SHAPE STRIPE ( {core[0]} {y} ) ( {core[2]} {y} )" for y in range(1600, core[3] - 200, 1600)]
    text += "  + ROUTED " + "\n    NEW ".join(straps) + " ;\n"
    text += "- VSS ( * VSS ) + USE GROUND\n"
    straps = [f"M7 288 + SHAPE STRIPE ( {x} {core[1]} ) ( {x} {core[3]} )" for x in (6000, 14000)]
    text += "  + ROUTED " + "\n    NEW ".join(straps) + " ;\nEND SPECIALNETS\nEND DESIGN\n"
    return text


# A top cell with wires on M1 and M7 and one shape each on M8 and V7, layer numbers taken
# from the kit's layer map
def gds_case(path):
    technology = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "KLayout", "asap7.lyt")
    with open(technology) as source:
        layer_map = {name: (int(layer), int(datatype))
                     for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", source.read())}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lemon_ipf")
    for name, box in (("M1", (0, 0, 2000, 18)), ("M7", (0, 0, 32, 4000)), ("M8", (0, 0, 4000, 40)),
                      ("V7", (0, 0, 32, 32))):
        layer = layout.layer(*layer_map[name])
        top.shapes(layer).insert(db.Box(*box))
    layout.write(path)


# A scan-stitched netlist with two SDFH flops on each of the 16 chains. Chain 3 is broken
# (its second flop has SE tied low) and chain 14 is clocked by clk instead of ring_clk.
def scan_case():
    inputs = ["clk", "rst_n", "ring_clk", "ring_rst_n", "retire_line_valid", "ring_in_valid", "scan_en"]
    buses_in = [("pred_valid", 2), ("pred_target_0", 48), ("pred_target_1", 48), ("pf_ready", 2),
                ("retire_valid", 2), ("retire_target_0", 48), ("retire_target_1", 48), ("retire_line", 42),
                ("ring_in_packet", 48), ("scan_in", 16)]
    buses_out = [("pf_valid", 2), ("pf_line_0", 42), ("pf_line_1", 42), ("ring_out_packet", 48), ("scan_out", 16)]
    ports = inputs + ["ring_out_valid"] + [name for name, _ in buses_in + buses_out]
    text = HEADER.replace("#", "//").format("scan shift") + f"module lemon_ipf ({', '.join(ports)});\n"
    text += "".join(f"  input {name};\n" for name in inputs) + "  output ring_out_valid;\n"
    text += "".join(f"  input [{width - 1}:0] {name};\n" for name, width in buses_in)
    text += "".join(f"  output [{width - 1}:0] {name};\n" for name, width in buses_out)
    text += "  assign ring_out_valid = 1'b0;\n  assign ring_out_packet = 48'h0;\n"
    text += "  assign pf_valid = 2'b0;\n  assign pf_line_0 = 42'h0;\n  assign pf_line_1 = 42'h0;\n"
    for chain in range(16):
        clock = "ring_clk" if chain == 15 else "clk"
        text += f"  wire chain{chain}_middle;\n"
        text += (f"  SDFHx1_ASAP7_75t_R flop{chain}_0 (.QN(chain{chain}_middle), .D(1'b0), .SE(scan_en), "
                 f".SI(scan_in[{chain}]), .CLK({clock}));\n")
        enable = "1'b0" if chain == 3 else "scan_en"
        text += (f"  SDFHx1_ASAP7_75t_R flop{chain}_1 (.QN(scan_out[{chain}]), .D(1'b0), .SE({enable}), "
                 f".SI(chain{chain}_middle), .CLK({clock}));\n")
    text += "endmodule\n"
    return text


# The feed points of the sign-off configuration with the VDD point at (43.984, 68.040)
# moved one M7 track east and the VSS point at (135.312, 128.040) removed
def feed_points_case():
    with open(os.path.join(FOLDER, "..", "..", "signoff", "lemon_ipf.toml"), "rb") as source:
        sources = tomllib.load(source)["power"]["sources"]
    sources["VDD"] = [[layer, x + 0.064 if (x, y) == (43.984, 68.040) else x, y] for layer, x, y in sources["VDD"]]
    sources["VSS"] = [point for point in sources["VSS"] if point[1:] != [135.312, 128.040]]
    text = HEADER.format("feed-point") + "[power]\n"
    for rail in ("VDD", "VSS"):
        text += f"sources.{rail} = [\n"
        text += "".join(f'    ["{layer}", {x:.3f}, {y:.3f}],\n' for layer, x, y in sources[rail])
        text += "]\n"
    return text


# A one-rectangle lemon_ipf, as DEF and GDS, that is not release 1.0's layout
def checksum_case(def_path, gds_path):
    with open(def_path, "w") as output:
        output.write(HEADER.format("layout checksum") + "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\n"
                     "DESIGN lemon_ipf ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 1000 540 ) ;\n"
                     "END DESIGN\n")
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lemon_ipf")
    top.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 540))
    layout.write(gds_path)


# Two abstracts of one block: the second moves one pin shape and changes the obstructions,
# of which only the pin is a fault
def abstract_case(moved):
    shift = 0.048 if moved else 0.0
    obstruction = "      RECT 1.000 1.000 19.000 9.000 ;\n" + ("      RECT 2.000 2.000 3.000 3.000 ;\n" if moved else "")
    return ("# Written by tests/cases/make_check_cases.py; "
            f"{'a faulty input' if moved else 'the reference'} for the abstract check\n"
            "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
            "MACRO lemon_ipf\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 20.000 BY 10.000 ;\n"
            "  PIN clk\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n"
            "        RECT 0.000 4.976 0.500 5.024 ;\n    END\n  END clk\n"
            "  PIN pf_ready[0]\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n"
            f"        RECT {10.000 + shift:.3f} 0.000 {10.048 + shift:.3f} 0.500 ;\n    END\n  END pf_ready[0]\n"
            "  OBS\n    LAYER M1 ;\n" + obstruction + "  END\nEND lemon_ipf\n\nEND LIBRARY\n")


def main():
    for name, text in (("slvt_bad.def", slvt_case()), ("grid_bad.def", grid_case()), ("scan_bad.v", scan_case()),
                       ("power_sources_bad.toml", feed_points_case()),
                       ("abstract_reference.lef", abstract_case(False)), ("abstract_bad.lef", abstract_case(True))):
        with open(os.path.join(FOLDER, name), "w") as output:
            output.write(text)
    gds_case(os.path.join(FOLDER, "upper_layers_bad.gds"))
    checksum_case(os.path.join(FOLDER, "layout_checksums_bad.def"), os.path.join(FOLDER, "layout_checksums_bad.gds"))
    print("cases: slvt_bad.def, grid_bad.def, scan_bad.v, power_sources_bad.toml, abstract_reference.lef, "
          "abstract_bad.lef, upper_layers_bad.gds, layout_checksums_bad.def, layout_checksums_bad.gds")


if __name__ == "__main__":
    main()
