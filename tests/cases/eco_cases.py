from pathlib import Path

ROWS = 10
PER_ROW = 10
PITCH = 4800
ROW_HEIGHT = 3780


def layout(components, nets):
    lines = ["# written by tests/cases/eco_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN krabi_rlic ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {PER_ROW * PITCH} {ROWS * ROW_HEIGHT} ) ;"]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"- {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in components]
    lines += ["END COMPONENTS", "PINS 2 ;"]
    lines += [f"- {port} + NET {port} + DIRECTION INPUT + USE CLOCK ;" for port in ("clk_core", "clk_fe")]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets:
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def placed(names):
    return [(name, master, (index % PER_ROW) * PITCH, (index // PER_ROW) * ROW_HEIGHT)
            for index, (name, master) in enumerate(names)]


# 100 cells: two clock buffers, ten registers on them and 88 gates
cells = [("clock_buffer_0", "sg13g2_buf_4"), ("clock_buffer_1", "sg13g2_buf_4")]
cells += [(f"register_{index}", "sg13g2_dfrbpq_1") for index in range(10)]
cells += [(f"gate_{index}", "sg13g2_nand2_1") for index in range(88)]
nets = [("clk_core", [("PIN", "clk_core"), ("clock_buffer_0", "A")]),
        ("clk_fe", [("PIN", "clk_fe"), ("clock_buffer_1", "A")]),
        ("core_leaf", [("clock_buffer_0", "X")] + [(f"register_{index}", "CLK") for index in range(9)]),
        ("fe_leaf", [("clock_buffer_1", "X"), ("register_9", "CLK")])]
base = placed(cells)


def changed(extra, resize=(), move=()):
    result = [(name, "sg13g2_nand2_2" if name in resize else master, x + (480 if name in move else 0), y)
              for name, master, x, y in base]
    return result + [(name, master, 0, ROWS * ROW_HEIGHT - ROW_HEIGHT) for name, master in extra]


# Three touched cells of 100 are exactly the 3% limit, and a fourth is over
# it. A flop added, or a clock buffer moved, fails on its own.
hold = [(f"hold_delay_{index}", "sg13g2_dlygate4sd3_1") for index in range(3)]
here = Path(__file__).resolve().parent
(here / "eco_base.def").write_text(layout(base, nets))
(here / "eco_good.def").write_text(layout(changed(hold[:2], resize={"gate_0"}), nets))
(here / "eco_over.def").write_text(layout(changed(hold, resize={"gate_0"}), nets))
(here / "eco_flop_added.def").write_text(layout(changed([("spare_register", "sg13g2_dfrbpq_1")]), nets))
(here / "eco_tree_moved.def").write_text(layout(changed([], move={"clock_buffer_0"}), nets))
