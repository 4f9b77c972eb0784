from pathlib import Path

ROWS = 10
SITES = 100
SITE_WIDTH = 480
ROW_HEIGHT = 3780


def layout(components):
    lines = ["# written by tests/cases/layout_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN krabi_rlic ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {SITES * SITE_WIDTH} {ROWS * ROW_HEIGHT} ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 0 {row * ROW_HEIGHT} {orient} DO {SITES} BY 1 STEP {SITE_WIDTH} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += [f"- {name} {master} + UNPLACED ;" for name, master in components]
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def cells(prefix, master, count):
    return [(f"{prefix}_{index}", master) for index in range(count)]


# logic of 795 um2 in a core of 1,814 um2, with fill and decap that no
# figure counts
logic = cells("register", "sg13g2_dfrbpq_1", 10) + cells("gate", "sg13g2_nand2_1", 40)
logic += cells("rebuffer", "sg13g2_buf_1", 2)
spare = cells("decap", "sg13g2_decap_8", 50) + cells("fill", "sg13g2_fill_1", 20)

# hold buffers: two repair buffers and one delay cell are 3.7% of the cells,
# and two more delay cells make 7.4%, over the base's 6% and within the ECO's 8%
hold = [("hold1", "sg13g2_buf_1"), ("hold2", "sg13g2_buf_1"), ("delay_0", "sg13g2_dlygate4sd3_1")]
more_hold = cells("delay_more", "sg13g2_dlygate4sd3_1", 2)

here = Path(__file__).resolve().parent
(here / "utilization_fits.def").write_text(layout(logic + spare))
(here / "utilization_over.def").write_text(layout(logic + cells("more", "sg13g2_dfrbpq_1", 10) + spare))
(here / "hold_buffers_fit.def").write_text(layout(logic + hold + spare))
(here / "hold_buffers_over.def").write_text(layout(logic + hold + more_hold + spare))
