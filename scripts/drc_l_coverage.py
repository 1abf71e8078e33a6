#!/usr/bin/env python3
"""Windows of the L drawn by drc draws, counted from drc_windows.py reports.

    drc_l_coverage.py REPORT [REPORT ...]

Each REPORT is a file written by scripts/drc_windows.py. Every line
'draw NAME: N windows: C,R C,R ...' adds its windows; the union of all
reports is counted over the die's 23 x 20 windows. The L is the corner
square (columns 0 to 8, rows 0 to 9), the west arm north of it (columns 0
to 8, rows 10 to 19) and the south arm east of it (columns 9 to 22, rows 0
to 9): 320 windows. A report with no draw line, or a window outside the
grid, stops the script with an error.
"""
import re
import sys

COLUMNS = 23
ROWS = 20
PARTS = (
    ("corner square", lambda c, r: c <= 8 and r <= 9),
    ("west arm", lambda c, r: c <= 8 and r >= 10),
    ("south arm", lambda c, r: c >= 9 and r <= 9),
)
DRAW = re.compile(r"^draw (\S+): (\d+) windows: (.*)$")


def read(path):
    windows = set()
    draws = 0
    with open(path) as report:
        for line in report:
            found = DRAW.match(line.rstrip("\n"))
            if not found:
                continue
            draws += 1
            cells = found.group(3).split()
            if len(cells) != int(found.group(2)):
                sys.exit(f"{path}: draw {found.group(1)} names {len(cells)} windows, not {found.group(2)}")
            for cell in cells:
                column, row = (int(value) for value in cell.split(","))
                if not (0 <= column < COLUMNS and 0 <= row < ROWS):
                    sys.exit(f"{path}: window {cell} lies outside the {COLUMNS} x {ROWS} grid")
                windows.add((column, row))
    if draws == 0:
        sys.exit(f"{path}: no draw line")
    return draws, windows


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    drawn = set()
    for path in sys.argv[1:]:
        draws, windows = read(path)
        print(f"{path}: {draws} draws, {len(windows)} windows")
        drawn |= windows
    in_l = 0
    parts = []
    for name, inside in PARTS:
        total = sum(1 for c in range(COLUMNS) for r in range(ROWS) if inside(c, r))
        hit = sum(1 for c, r in drawn if inside(c, r))
        in_l += hit
        parts.append(f"{hit} of {total} in the {name}")
    outside = len(drawn) - in_l
    print(f"windows of the L drawn: {in_l} of 320 ({', '.join(parts)}); {outside} drawn outside the L")


if __name__ == "__main__":
    main()
