#!/usr/bin/env python3
# ==============================================================================
#  make_case.py  Floorplan DEF with a spare in a store pin channel
# ==============================================================================

import sys

# The frozen die and the store banks as the floorplan places them (um), as
# facing pairs with a 10 um pin channel in each pair.
DIE = (308.88, 154.44)
BANKS = [
    ("u_store.u_bank_0.u_macro", 57.456, "MY"),
    ("u_store.u_bank_1.u_macro", 84.186, "R0"),
    ("u_store.u_bank_2.u_macro", 102.006, "MY"),
    ("u_store.u_bank_3.u_macro", 128.736, "R0"),
]
BANK_Y = 67.248
ORIENT = {"R0": "N", "MY": "FN"}

# An inverter and its tie cell in the channel between banks 0 and 1, in the
# grid cell whose name they carry.
SPARES = [
    ("spare_2_3_inv0", "INVx1_ASAP7_75t_R", 78.84, 100.17),
    ("spare_2_3_tie0", "TIELOx1_ASAP7_75t_R", 79.02, 100.17),
]


def dbu(value):
    return round(value * 1000)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else "floorplan.def"
    lines = [
        "# Written by tests/cases/spare_in_channel/make_case.py: the spare",
        "# spare_2_3_inv0 stands in the pin channel of store banks 0 and 1.",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN rca ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        f"DIEAREA ( 0 0 ) ( {dbu(DIE[0])} {dbu(DIE[1])} ) ;",
        f"COMPONENTS {len(BANKS) + len(SPARES)} ;",
    ]
    for name, x, orient in BANKS:
        lines.append(f"    - {name} fakeram_256x128 + FIXED ( {dbu(x)} {dbu(BANK_Y)} ) {ORIENT[orient]} ;")
    for name, master, x, y in SPARES:
        lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
    lines += [
        "END COMPONENTS",
        "NETS 1 ;",
        "    - spare_2_3_tie0_low ( spare_2_3_tie0 L ) ( spare_2_3_inv0 A ) ;",
        "END NETS",
        "END DESIGN",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
