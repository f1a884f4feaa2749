"""Places a dummy block in the notch beside the block's abstract LEF and fails if they overlap."""
import re
import sys

SITE = 0.054


def shapes(text):
    """Every RECT of the macro, by layer, pins and obstructions alike."""
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if rect:
            found.append((layer, tuple(float(value) for value in rect.groups())))
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(path, notch_x, notch_y):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    rects = shapes(text)
    dummy = (notch_x, notch_y, width, height)
    failures = []

    # DUMMY IN THE NOTCH
    for layer, rect in rects:
        if overlaps(rect, dummy):
            failures.append(f"{layer} shape {rect} lies in the notch")

    # OUTLINE
    outline = [rect for layer, rect in rects if layer == "OVERLAP"]
    area = sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in outline)
    expected = width * height - (width - notch_x) * (height - notch_y)
    if not outline:
        failures.append("no OVERLAP rectangles describe the outline")
    elif abs(area - expected) > 1e-3:
        failures.append(f"OVERLAP area {area:.3f} um2, the L is {expected:.3f} um2")

    # THE SAME DUMMY ONE SITE INTO THE L
    moved = (notch_x - SITE, notch_y, width, height)
    if outline and not any(overlaps(rect, moved) for rect in outline):
        failures.append("a dummy moved one site into the L does not overlap the outline")

    for failure in failures[:10]:
        print(f"FAIL lef_notch: {failure}")
    if failures:
        print(f"lef notch: 0 passed, 1 failed ({len(failures)} problems in {path})")
        sys.exit(1)
    print(f"PASS lef_notch: a {width - notch_x:.3f} x {height - notch_y:.3f} um dummy fits the notch of {path}")


if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]))
