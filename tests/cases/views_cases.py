import re
import sys
from pathlib import Path

here = Path(__file__).resolve().parent
WIDTH = 100.0
HEIGHT = 60.0

# a small block's pins: name, direction, use, layer and box in um
PINS = [
    ("clk_core", "INPUT", "SIGNAL", "Metal3", (0.0, 19.9, 1.2, 20.1)),
    ("rst_core_n", "INPUT", "SIGNAL", "Metal3", (0.0, 29.9, 1.2, 30.1)),
    ("sym_valid", "INPUT", "SIGNAL", "Metal2", (29.9, HEIGHT - 1.2, 30.1, HEIGHT)),
    ("sym_ready", "OUTPUT", "SIGNAL", "Metal2", (49.9, HEIGHT - 1.2, 50.1, HEIGHT)),
    ("fe_valid", "INPUT", "SIGNAL", "Metal2", (49.9, 0.0, 50.1, 1.2)),
    ("VDD", "INOUT", "POWER", "TopMetal2", (0.0, 13.6, WIDTH, 15.8)),
    ("VSS", "INOUT", "GROUND", "TopMetal2", (0.0, 51.4, WIDTH, 53.6)),
]
PIN_ORDER = """# written by tests/cases/views_cases.py
# edge   layer   from    to      pins in order
west     Metal3  10      50      clk_core rst_core_n
north    Metal2  20      80      sym_valid sym_ready
south    Metal2  40      60      fe_valid
"""


def block_def():
    lines = ["# written by tests/cases/views_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN krabi_rlic ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {WIDTH * 1000:.0f} {HEIGHT * 1000:.0f} ) ;", f"PINS {len(PINS)} ;"]
    for name, direction, use, layer, (x0, y0, x1, y1) in PINS:
        special = " + SPECIAL" if use != "SIGNAL" else ""
        lines.append(f"- {name} + NET {name}{special} + DIRECTION {direction} + USE {use}")
        lines.append(f"  + PORT + LAYER {layer} ( 0 0 ) ( {(x1 - x0) * 1000:.0f} {(y1 - y0) * 1000:.0f} )")
        lines.append(f"  + FIXED ( {x0 * 1000:.0f} {y0 * 1000:.0f} ) N ;")
    lines += ["END PINS", "END DESIGN", ""]
    return "\n".join(lines)


def block_lef(left_out=None):
    lines = ["# written by tests/cases/views_cases.py", "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;',
             "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "", "MACRO krabi_rlic", "  FOREIGN krabi_rlic 0 0 ;",
             "  CLASS BLOCK ;", f"  SIZE {WIDTH:g} BY {HEIGHT:g} ;"]
    for name, direction, use, layer, box in PINS:
        if name == left_out:
            continue
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  " + " ".join(f"{value:g}" for value in box) + " ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for layer in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        lines += [f"    LAYER {layer} ;", f"     RECT  0 0 {WIDTH:g} {HEIGHT:g} ;"]
    lines += ["  END", "END krabi_rlic", "END LIBRARY", ""]
    return "\n".join(lines)


# The stream of the small block, with a label on each pin. It is written at
# test time, since the repository keeps no GDS.
def block_gds(path):
    import klayout.db as db

    numbers = {"Metal2": 10, "Metal3": 30, "TopMetal2": 134}
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("krabi_rlic")
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    for name, direction, use, layer, (x0, y0, x1, y1) in PINS:
        top.shapes(layout.layer(numbers[layer], 2)).insert(db.DBox(x0, y0, x1, y1))
        top.shapes(layout.layer(numbers[layer], 25)).insert(db.DText(name, (x0 + x1) / 2, (y0 + y1) / 2))
    layout.write(str(path))


# Liberty of the block with every port of the clock-tree netlist, at typical
def block_liberty(left_out=None):
    netlist = (here / "clock_tree.v").read_text()
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", netlist, re.M):
        ports.append((name, direction, int(width[1:].split(":")[0]) + 1 if width else 0))
    lines = ["/* written by tests/cases/views_cases.py */", "library (krabi_rlic_func_typ_1p20V_25C) {",
             "  delay_model : table_lookup;", '  time_unit : "1ns";', '  voltage_unit : "1V";',
             '  current_unit : "1uA";', "  capacitive_load_unit (1,pF);", "  nom_process : 1.0;",
             "  nom_temperature : 25.0;", "  nom_voltage : 1.20;", "  voltage_map(VDD, 1.20);",
             "  voltage_map(VSS, 0.0);"]
    for name, direction, width in ports:
        if width:
            lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += ['  cell ("krabi_rlic") {', "    area : 6000;",
              '    pg_pin("VDD") {', "      pg_type : primary_power;", '      voltage_name : "VDD";', "    }",
              '    pg_pin("VSS") {', "      pg_type : primary_ground;", '      voltage_name : "VSS";', "    }"]
    for name, direction, width in ports:
        if name == left_out:
            continue
        clock = "      clock : true;\n" if name.startswith("clk_") else ""
        if width:
            lines.append(f'    bus("{name}") {{\n      bus_type : {name};\n      direction : {direction};')
            for bit in range(width):
                lines.append(f'      pin("{name}[{bit}]") {{\n        direction : {direction};\n      }}')
            lines.append("    }")
        else:
            lines.append(f'    pin("{name}") {{\n      direction : {direction};\n{clock}    }}')
    lines += ["  }", "}", ""]
    return "\n".join(lines)


# parasitics of the clock-tree netlist that name a buffer it does not have
def stale_parasitics():
    text = (here / "clock_tree.spef").read_text()
    return text.replace("*I clock_root:X O", "*I clock_root_old:X O")


if len(sys.argv) == 3 and sys.argv[1] == "--gds":
    block_gds(sys.argv[2])
else:
    (here / "views_block.def").write_text(block_def())
    (here / "views_block.lef").write_text(block_lef())
    (here / "views_pin_missing.lef").write_text(block_lef(left_out="sym_ready"))
    (here / "views_pin_order.cfg").write_text(PIN_ORDER)
    (here / "views_block.lib").write_text(block_liberty())
    (here / "views_pin_missing.lib").write_text(block_liberty(left_out="sts_ready"))
    (here / "views_stale.spef").write_text(stale_parasitics())
