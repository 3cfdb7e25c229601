#!/usr/bin/env python3
"""Fill shapes that break the fill width or spacing rules"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 4:
        sys.exit("fill_clean: give the rule file, the fill file and the output file")
    rules = {}
    with open(sys.argv[1]) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"fill_clean: cannot read the rule line '{line.rstrip()}'")
            rules[words[0]] = (int(words[1]), int(words[2]))

    # Read every fill rectangle, in database units, by layer
    boxes = {}
    with open(sys.argv[2]) as stream:
        for number, line in enumerate(stream):
            words = line.split()
            if len(words) != 5 or words[0] not in rules:
                sys.exit(f"fill_clean: cannot read the fill line '{line.rstrip()}'")
            boxes.setdefault(words[0], []).append((number, db.Box(*map(int, words[1:]))))

    # Check each layer's merged fill as the kit's deck does, and take every rectangle that a
    # marker touches
    removed = []
    for layer, entries in boxes.items():
        width, space = rules[layer]
        region = db.Region()
        for _, box in entries:
            region.insert(box)
        region.merge()
        markers = db.Region()
        for pair in region.width_check(width).each():
            markers.insert(pair.bbox().enlarged(1, 1))
        for pair in region.space_check(space).each():
            markers.insert(pair.bbox().enlarged(1, 1))
        markers.merge()
        grid = {}
        step = 10000
        for number, box in entries:
            for column in range(box.left // step, box.right // step + 1):
                for row in range(box.bottom // step, box.top // step + 1):
                    grid.setdefault((column, row), []).append((number, box))
        taken = set()
        for marker in markers.each():
            area = marker.bbox()
            for column in range(area.left // step, area.right // step + 1):
                for row in range(area.bottom // step, area.top // step + 1):
                    for number, box in grid.get((column, row), ()):
                        if box.overlaps(area) or box.touches(area):
                            taken.add(number)
        removed.extend(taken)
        found = len(taken)
        print(f"fill_clean: {layer} {len(entries)} shapes, {markers.count()} markers, {found} shapes taken out")

    with open(sys.argv[3], "w") as stream:
        stream.write("\n".join(str(number) for number in sorted(removed)) + ("\n" if removed else ""))


if __name__ == "__main__":
    main()
