# Routed-pin check
#
# Every pin of every signal net must touch a wire or via of its net on the pin's
# layer. Run with: openroad -exit -no_init -python scripts/check_routed.py DB
import argparse
import sys

import odb
from openroad import Design, Tech


def wire_boxes(net):
    boxes = []
    wire = net.getWire()
    if wire is None:
        return boxes
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            # The shape object is reused by the iterator, so take its figures now
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {shape.getTechLayer().getName()}
            boxes.append((layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


def iterm_boxes(iterm):
    shapes = odb.dbITermShapeItr()
    shapes.begin(iterm)
    shape = odb.dbShape()
    while shapes.next(shape):
        if not shape.isVia():
            yield shape.getTechLayer().getName(), shape.getBox()


def bterm_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box.getTechLayer().getName(), box


def touches(pin_shapes, boxes):
    for layer, rect in pin_shapes:
        for layers, x0, y0, x1, y1 in boxes:
            if layer in layers and x0 <= rect.xMax() and x1 >= rect.xMin() and y0 <= rect.yMax() and y1 >= rect.yMin():
                return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--destroy-wire", help="take the wire off this net first, to show the check failing")
    args = parser.parse_args()

    # Keep the technology object alive for as long as the design
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if args.destroy_wire:
        net = block.findNet(args.destroy_wire)
        if net is None or net.getWire() is None:
            print(f"check_routed: no routed net {args.destroy_wire}")
            sys.exit(2)
        odb.dbWire_destroy(net.getWire())
        print(f"check_routed: wire of {args.destroy_wire} taken off")

    # Check every pin of every signal net with two or more pins
    nets = 0
    open_nets = 0
    open_pins = 0
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK", "RESET", "SCAN"):
            continue
        pins = [(f"{it.getInst().getName()}/{it.getMTerm().getName()}", list(iterm_boxes(it))) for it in net.getITerms()]
        pins += [(bt.getName(), list(bterm_boxes(bt))) for bt in net.getBTerms()]
        if len(pins) < 2:
            continue
        nets += 1
        boxes = wire_boxes(net)
        missing = [name for name, shapes in pins if not touches(shapes, boxes)]
        if missing:
            open_nets += 1
            open_pins += len(missing)
            if open_nets <= 20:
                print(f"check_routed: open {net.getName()}: {' '.join(missing)}")
    print(f"check_routed: {nets} nets, {open_nets} with open pins, {open_pins} pins")
    if nets == 0:
        print("check_routed: FAIL, no nets read")
        sys.exit(1)
    if open_nets:
        print("check_routed: FAIL")
        sys.exit(1)
    print("check_routed: PASS")


main()
