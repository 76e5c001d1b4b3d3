# Floorplan check case, written for make floorplan-cases: plants one floorplan fault in a copy of the placed
# database, for scripts/check_floorplan.py to catch. Run with openroad -python -no_init -exit.
#   macro_flip: the west hint macro of the first facing pair is turned to R0 in the same place, so that its pins face
#               away from its partner (the check's "hint pairs" item must fail)
#   clock_pin:  the core_clk pin is moved 30 um north along the west edge, away from the middle (the check's
#               "pins core_clk" item must fail)

import argparse
import sys

import odb
from openroad import Design, Tech


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["macro_flip", "clock_pin"])
    parser.add_argument("--hint-macro", default="fakeram7_256x34")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.db)
    block = design.getBlock()
    dbu = block.getDefUnits()
    if args.fault == "macro_flip":
        hint = [inst for inst in block.getInsts() if inst.getMaster().getName() == args.hint_macro]
        west = sorted((inst for inst in hint if inst.getOrient() == "MY"),
                      key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
        if not west:
            sys.exit(f"floorplan fault: no {args.hint_macro} in MY to turn")
        inst = west[0]
        x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("R0")
        inst.setLocation(x, y)
        inst.setPlacementStatus("FIRM")
        print(f"floorplan fault: {inst.getName()} turned from MY to R0")
    else:
        term = block.findBTerm("core_clk")
        if term is None or not term.getBPins():
            sys.exit("floorplan fault: no placed core_clk pin")
        moved = 0
        for bpin in term.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
                bpin.setPlacementStatus("PLACED")
                odb.dbBox_destroy(box)
                odb.dbBox_create(bpin, layer, x0, y0 + 30 * dbu, x1, y1 + 30 * dbu)
                bpin.setPlacementStatus("FIRM")
                moved += 1
        print(f"floorplan fault: core_clk moved 30 um north ({moved} shapes)")
    design.writeDb(args.out)


main()
