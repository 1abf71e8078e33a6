"""Windows that sign-off's drc check drew, and the die's windows never drawn.

Usage: $PYTHON_EXE scripts/drc_windows.py REPORT DRC_FOLDER [DRC_FOLDER ...]

Each DRC_FOLDER is the drc/ folder of one `signoff run --only drc` (one
draw, one --seed). Sign-off's deck runs on clips of the die, windowN.gds,
each with its markers in windowN.lyrdb; the output does not say which
window a clip is. The die is cut into ceil(width / 10 um) columns and
ceil(height / 10 um) rows of equal windows (23 x 20 = 460 for the L's
225.13 x 191.70 um box). A clip holds what lies in its window and about
0.6 um around it, and only inside the L (the die boundary, layer 235/0 of
the clip). Its points are its markers' coordinates, or, for a clip with no
marker, the centres of its shapes under 2 um. Among the window that holds
their median and its eight neighbours, the clip is placed in the one whose
part of the L, grown by 0.6 um, best matches the box of the points (largest
overlap over union): a window at the notch's edge holds only a strip of the
L, which a median alone would put in the window next to it. The script
fails when a marker lies more than 1.5 um outside that window's grown part
of the L, when two clips of one draw fall in one window, when a folder
holds no clip, or when a clip cannot be read: the window would then not be
known.

REPORT gets one line per draw (the windows it drew), the windows drawn by
none, and the markers of violations.txt by rule for each draw.
"""
import collections
import glob
import math
import os
import re
import statistics
import sys

import klayout.db as db

WINDOW_UM = 10.0
SLACK_UM = 1.5
HALO_UM = 0.6
SMALL_SHAPE_UM = 2.0
BOUNDARY_LAYER = (235, 0)
COORDINATE = re.compile(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)")
VALUE = re.compile(r"<value>(.*?)</value>", re.S)


def clip_number(path):
    return int(re.search(r"window(\d+)\.", os.path.basename(path)).group(1))


def marker_points(lyrdb):
    points = []
    with open(lyrdb) as stream:
        text = stream.read()
    for value in VALUE.findall(text):
        for x, y in COORDINATE.findall(value):
            points.append((float(x), float(y)))
    return points


def shape_points(gds):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    points = []
    for layer in layout.layer_indexes():
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().dbbox().transformed(shapes.dtrans())
            if box.width() < SMALL_SHAPE_UM and box.height() < SMALL_SHAPE_UM:
                points.append((box.center().x, box.center().y))
            shapes.next()
    return points, top.dbbox()


def die_grid(gds):
    """The die's box, its L (the boundary polygon) and the window grid"""
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    layer = layout.find_layer(*BOUNDARY_LAYER)
    if layer is None:
        sys.exit("drc windows: %s has no die boundary on layer %d/%d" % ((gds,) + BOUNDARY_LAYER))
    # The polygons are copied, so that the region outlives the layout
    outline = db.Region()
    shapes = top.begin_shapes_rec(layer)
    while not shapes.at_end():
        outline.insert(shapes.shape().polygon.transformed(shapes.trans()))
        shapes.next()
    if outline.is_empty():
        sys.exit("drc windows: the die boundary of %s is empty" % gds)
    die = outline.bbox().to_dtype(layout.dbu)
    columns = math.ceil(round(die.width(), 3) / WINDOW_UM)
    rows = math.ceil(round(die.height(), 3) / WINDOW_UM)
    return die, outline, layout.dbu, columns, rows


def overlap_over_union(a, b):
    common = a & b
    if common.empty():
        return 0.0
    union_area = a.area() + b.area() - common.area()
    return common.area() / union_area


def windows_of_draw(folder):
    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")), key=clip_number)
    if not clips:
        sys.exit("drc windows: no window clip in %s" % folder)
    die, outline, dbu, columns, rows = die_grid(clips[0])
    width = die.width() / columns
    height = die.height() / rows

    def grown_part(column, row):
        window = db.DBox(die.left + column * width, die.bottom + row * height,
                         die.left + (column + 1) * width, die.bottom + (row + 1) * height)
        part = outline & db.Region(window.to_itype(dbu))
        if part.is_empty():
            return None
        return part.bbox().to_dtype(dbu).enlarged(HALO_UM, HALO_UM)

    drawn = {}
    for clip in clips:
        lyrdb = clip[: -len(".gds")] + ".lyrdb"
        if not os.path.exists(lyrdb):
            sys.exit("drc windows: %s has no marker database %s" % (clip, lyrdb))
        points = marker_points(lyrdb)
        source = "markers"
        if not points:
            points, unused = shape_points(clip)
            source = "shapes"
        if not points:
            sys.exit("drc windows: %s has neither markers nor small shapes" % clip)
        x = statistics.median(point[0] for point in points)
        y = statistics.median(point[1] for point in points)
        points_box = db.DBox(min(p[0] for p in points), min(p[1] for p in points),
                             max(p[0] for p in points), max(p[1] for p in points))
        median_column = int((x - die.left) // width)
        median_row = int((y - die.bottom) // height)
        candidates = []
        for column in range(median_column - 1, median_column + 2):
            for row in range(median_row - 1, median_row + 2):
                if not (0 <= column < columns and 0 <= row < rows):
                    continue
                part = grown_part(column, row)
                if part is None:
                    continue
                candidates.append((overlap_over_union(points_box, part), column, row, part))
        if not candidates:
            sys.exit("drc windows: %s lies in no window of the L" % clip)
        candidates.sort(key=lambda candidate: -candidate[0])
        score, column, row, part = candidates[0]
        reach = part.enlarged(SLACK_UM, SLACK_UM)
        outside = [p for p in points if not reach.contains(db.DPoint(p[0], p[1]))]
        if source == "markers" and outside:
            sys.exit("drc windows: %s: %d of %d markers lie outside window (%d, %d), first at %s"
                     % (clip, len(outside), len(points), column, row, outside[0]))
        drawn[os.path.basename(clip)] = (column, row, len(points), points_box)
    return resolve_shared(drawn, die, columns, rows, width, height), columns, rows


def resolve_shared(drawn, die, columns, rows, width, height):
    """Two clips of one draw in one window: the one with fewer points moves
    to the neighbouring window, in the L or in the notch, that is free and
    whose box grown by 2.5 um holds all of them (route-5, seed 2: a clip
    holding one cell 1.9 um west of a notch window). A clip that no such
    window holds fails the script."""
    placed = {}
    moved = []
    for name in sorted(drawn, key=lambda n: -drawn[n][2]):
        column, row, count, points_box = drawn[name]
        if (column, row) not in placed.values():
            placed[name] = (column, row)
            continue
        free = []
        for other_column in range(column - 1, column + 2):
            for other_row in range(row - 1, row + 2):
                if not (0 <= other_column < columns and 0 <= other_row < rows):
                    continue
                if (other_column, other_row) in placed.values():
                    continue
                window = db.DBox(die.left + other_column * width, die.bottom + other_row * height,
                                 die.left + (other_column + 1) * width, die.bottom + (other_row + 1) * height)
                if window.enlarged(2.5, 2.5).contains(points_box.p1) and window.enlarged(2.5, 2.5).contains(points_box.p2):
                    free.append((other_column, other_row))
        if len(free) != 1:
            sys.exit("drc windows: %s falls in window (%d, %d), as another clip of the same draw, and %d free windows "
                     "next to it hold its %d points" % (name, column, row, len(free), count))
        placed[name] = free[0]
        moved.append("%s from %d,%d to %d,%d" % (name, column, row, free[0][0], free[0][1]))
    return placed, moved


def markers_by_rule(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        sys.exit("drc windows: %s is missing" % path)
    rules = collections.Counter()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) != 5:
                sys.exit("drc windows: line not understood in %s: %s" % (path, line.rstrip()))
            rules[fields[0]] += 1
    return rules


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    report_path = sys.argv[1]
    folders = sys.argv[2:]
    lines = []
    union = set()
    grid = None
    for folder in folders:
        (drawn, moved), columns, rows = windows_of_draw(folder)
        if grid is None:
            grid = (columns, rows)
        elif grid != (columns, rows):
            sys.exit("drc windows: %s has a %d x %d grid, the first draw %d x %d" % ((folder, columns, rows) + grid))
        windows = sorted(set(drawn.values()))
        union |= set(windows)
        rules = markers_by_rule(folder)
        lines.append("draw %s: %d windows: %s" % (folder, len(windows), " ".join("%d,%d" % w for w in windows)))
        lines.append("draw %s: clips moved off a shared window: %s" % (folder, ", ".join(moved) or "none"))
        lines.append("draw %s: markers by rule: %s" % (folder, " ".join("%s=%d" % r for r in sorted(rules.items())) or "none"))
    columns, rows = grid
    never = [(c, r) for r in range(rows) for c in range(columns) if (c, r) not in union]
    lines.append("windows: %d x %d = %d; drawn at least once: %d; never drawn: %d"
                 % (columns, rows, columns * rows, len(union), len(never)))
    lines.append("never drawn (column,row): %s" % (" ".join("%d,%d" % w for w in never) or "none"))
    with open(report_path, "w") as stream:
        stream.write("# Generated by scripts/drc_windows.py from %d drc draws\n" % len(folders))
        stream.write("\n".join(lines) + "\n")
    print(lines[-2])


if __name__ == "__main__":
    main()
