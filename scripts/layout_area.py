import os
import re
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LEFS = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
        KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_2048x64_c2_bm_bist.lef",
        KIT / "sg13g2_sram" / "lef" / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]
UNCOUNTED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
UNCOUNTED_NAMES = re.compile(r"^sg13g2_(fill|decap)_")


class LayoutError(Exception):
    pass


# The block is freed with its Tech and Design, so they stay referenced here.
sessions = []


def read_block(path):
    """The block of a database, or of a DEF read with the kit's LEF."""
    from openroad import Design, Tech

    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path} is missing")
    tech = Tech()
    design = Design(tech)
    if path.suffix == ".def":
        for lef in LEFS:
            if not lef.is_file():
                raise LayoutError(f"kit LEF {lef} is missing")
            tech.readLef(str(lef))
        design.readDef(str(path))
    else:
        design.readDb(str(path))
    sessions.append((tech, design))
    block = design.getBlock()
    if block is None:
        raise LayoutError(f"{path} holds no block")
    return block


def uncounted(master):
    """Fill, decap and tap cells, which no area figure of the plan counts."""
    return master.getType() in UNCOUNTED_TYPES or bool(UNCOUNTED_NAMES.match(master.getName()))


def area_um2(master, block):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() * master.getHeight() / scale ** 2
