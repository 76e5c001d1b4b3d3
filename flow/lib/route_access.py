# Repair route pin access

import argparse
import sys

import odb


# Map master coordinates to the die
def transform(inst):
    x0, y0 = inst.getLocation()
    width = inst.getMaster().getWidth()
    height = inst.getMaster().getHeight()
    orient = inst.getOrient()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    if orient not in ("R0", "MX", "MY", "R180"):
        sys.exit(f"route access: FAIL {inst.getName()} has orientation {orient}")

    def apply(x, y):
        return (x0 + (width - x if flip_x else x), y0 + (height - y if flip_y else y))

    def apply_box(box):
        ax, ay = apply(box[0], box[1])
        bx, by = apply(box[2], box[3])
        return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))

    return apply, apply_box


# Read a net's wire as boxes by layer
def wire_shapes(net):
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    shapes = []
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return shapes
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            last = None
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            half = layer.getWidth() // 2
            x, y = point[0], point[1]
            if last is not None:
                shapes.append((layer.getName(), min(x, last[0]) - half, min(y, last[1]) - half,
                               max(x, last[0]) + half, max(y, last[1]) + half))
            last = (x, y)
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                box_layer = box.getTechLayer()
                if box_layer is not None and box_layer.getType() == "ROUTING":
                    shapes.append((box_layer.getName(), last[0] + box.xMin(), last[1] + box.yMin(),
                                   last[0] + box.xMax(), last[1] + box.yMax()))
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.RECT:
            # The decoder gives no patch offsets through Python, so a patch counts as a box of twice the
            # layer's width around its point, which can only flag more nets
            half = layer.getWidth()
            shapes.append((layer.getName(), last[0] - half, last[1] - half, last[0] + half, last[1] + half))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--window-gcells", type=int, required=True)
    parser.add_argument("--window-offsets", type=int, nargs="+", required=True,
                        help="offsets of the router's passes, in global route cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the block and its global route grid
    db = odb.dbDatabase.create()
    if odb.read_db(db, args.db) is None or db.getChip() is None:
        sys.exit(f"route access: FAIL cannot read {args.db}")
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    x_grid = grid.getGridX() if grid else []
    y_grid = grid.getGridY() if grid else []
    if len(x_grid) < 2 or len(y_grid) < 2:
        sys.exit(f"route access: FAIL {args.db} has no global route grid")
    x_pitch = x_grid[1] - x_grid[0]
    y_pitch = y_grid[1] - y_grid[0]
    x_step = x_pitch * args.window_gcells
    y_step = y_pitch * args.window_gcells
    print(f"route access: windows of {x_step} x {y_step} dbu, offsets of {args.window_offsets} global route cells")

    # Give the windows of one pass that a box touches
    def windows(box, offset):
        x0 = x_grid[0] + offset * x_pitch
        y0 = y_grid[0] + offset * y_pitch
        return {(i, j)
                for i in range((box[0] - x0) // x_step, (box[2] - x0) // x_step + 1)
                for j in range((box[1] - y0) // y_step, (box[3] - y0) // y_step + 1)}

    tech = db.getTech()

    # Collect the access points of every master pin, of all its access patterns together. The database does not
    # say which pattern an instance uses, so a point counts for an instance only where it falls on the tracks there.
    master_points = {}
    for point in block.getAccessPoints():
        mpin = point.getMPin()
        if mpin is None:
            continue
        key = (mpin.getMTerm().getMaster().getName(), mpin.getMTerm().getName())
        master_points.setdefault(key, []).append((point.getLayer().getName(), *point.getPoint()))

    # Read the tracks that an access point on each layer sits on: the vertical and the horizontal tracks of the
    # layer and the one above it
    grids = {}
    for track_grid in block.getTrackGrids():
        grids[track_grid.getTechLayer().getName()] = track_grid
    track_cache = {}

    def tracks(layer_name):
        if layer_name not in track_cache:
            layer = tech.findLayer(layer_name)
            above = tech.findRoutingLayer(layer.getRoutingLevel() + 1)
            xs, ys = [], []
            for candidate in (layer, above):
                if candidate is None or candidate.getName() not in grids:
                    continue
                track_grid = grids[candidate.getName()]
                if candidate.getDirection() == "VERTICAL":
                    xs += [track_grid.getGridPatternX(i) for i in range(track_grid.getNumGridPatternsX())]
                else:
                    ys += [track_grid.getGridPatternY(i) for i in range(track_grid.getNumGridPatternsY())]
            if not xs or not ys:
                sys.exit(f"route access: FAIL no tracks found for access points on {layer_name}")
            track_cache[layer_name] = (xs, ys)
        return track_cache[layer_name]

    def on_tracks(layer_name, x, y):
        xs, ys = tracks(layer_name)
        return (any(x >= origin and (x - origin) % step == 0 for origin, count, step in xs)
                and any(y >= origin and (y - origin) % step == 0 for origin, count, step in ys))

    # Flag a net whose wire overlaps a pin in a window of any pass that holds none of the pin's access points. A
    # point of another access pattern can fall on this instance's tracks too, so a rare stop can remain.
    pin_cache = {}
    flagged = {}
    checked = 0

    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        shapes = None
        for iterm in net.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            key = (master.getName(), iterm.getMTerm().getName())
            if key not in pin_cache:
                pin_cache[key] = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                  for mpin in iterm.getMTerm().getMPins() for box in mpin.getGeometry()
                                  if box.getTechLayer() is not None
                                  and box.getTechLayer().getType() == "ROUTING"]
            apply, apply_box = transform(inst)
            points = []
            for layer_name, x, y in master_points.get(key, []):
                x, y = apply(x, y)
                if on_tracks(layer_name, x, y):
                    points.append((x, y))
            for point in iterm.getPrefAccessPoints():
                location = point.getPoint()
                points.append(apply(location[0], location[1]))
            if shapes is None:
                shapes = wire_shapes(net)
            checked += 1
            pin_boxes = [(layer, apply_box(box)) for layer, *box in pin_cache[key]]
            for layer, pin_box in pin_boxes:
                for shape_layer, *shape in shapes:
                    if shape_layer != layer:
                        continue
                    overlap = (max(pin_box[0], shape[0]), max(pin_box[1], shape[1]),
                               min(pin_box[2], shape[2]), min(pin_box[3], shape[3]))
                    if overlap[0] > overlap[2] or overlap[1] > overlap[3]:
                        continue
                    for offset in args.window_offsets:
                        access = set()
                        for x, y in points:
                            access |= windows((x, y, x, y), offset)
                        if windows(overlap, offset) - access:
                            flagged.setdefault(net.getName(), f"{inst.getName()}/{iterm.getMTerm().getName()}")
    print(f"route access: {checked} pins of routed nets read, {len(flagged)} nets join a pin away from its "
          f"access points across a window edge")
    # Write the nets with one such pin each
    with open(args.out, "w") as handle:
        for name, pin in sorted(flagged.items()):
            handle.write(f"{name} {pin}\n")


if __name__ == "__main__":
    main()
