"""Gives the abstract LEF written by OpenROAD the L outline: clips its obstructions to the L and adds OVERLAP rectangles."""
import re
import sys


def clip(box, notch_x, notch_y):
    """The parts of box outside the notch, the upper-right corner from (notch_x, notch_y)."""
    x0, y0, x1, y1 = box
    if x1 <= notch_x or y1 <= notch_y:
        return [box]
    pieces = []
    if y0 < notch_y:
        pieces.append((x0, y0, x1, notch_y))
    if x0 < notch_x:
        pieces.append((x0, max(y0, notch_y), notch_x, y1))
    return pieces


def main(path, notch_x, notch_y):
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    width, height = float(size.group(1)), float(size.group(2))
    start = text.index("  OBS")
    end = text.index("  END", start)
    lines = []
    for line in text[start:end].splitlines()[1:]:
        rect = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
        if not rect:
            lines.append(line)
            continue
        for piece in clip(tuple(float(value) for value in rect.groups()), notch_x, notch_y):
            lines.append("     RECT  %g %g %g %g ;" % piece)
    lines.append("    LAYER OVERLAP ;")
    lines.append("     RECT  0 0 %g %g ;" % (width, notch_y))
    lines.append("     RECT  0 %g %g %g ;" % (notch_y, notch_x, height))
    text = text[:start] + "  OBS\n" + "\n".join(lines) + "\n" + text[end:]
    open(path, "w").write(text)
    print(f"LEF {path}: obstructions clipped to the L, notch from ({notch_x}, {notch_y}) to ({width}, {height})")


if __name__ == "__main__":
    main(sys.argv[1], float(sys.argv[2]), float(sys.argv[3]))
