import pathlib
import re
import shutil
import sys

# Each fault deletes one assignment from a reset branch.
FAULTS = {
    "ingress_ready": ("cre_ingress.sv", "ready <= 1'b0;"),
    "egress_valid": ("cre_egress.sv", "output_valid <= 1'b0;"),
    "ring_out_valid": ("cre_ring_node.sv", "ring_out_valid <= 1'b0;"),
}


def in_reset_branch(lines, index):
    for line in reversed(lines[:index]):
        if "if (" in line or "else" in line:
            return re.fullmatch(r"if \((ring_)?rst\) begin", line.strip()) is not None
    return False


def main(fault, source, target):
    if fault not in FAULTS:
        sys.exit(f"unknown fault {fault}")
    source, target = pathlib.Path(source), pathlib.Path(target)
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target)

    name, statement = FAULTS[fault]
    path = target / name
    lines = path.read_text().splitlines(keepends=True)
    hits = [index for index, line in enumerate(lines) if line.strip() == statement and in_reset_branch(lines, index)]
    if len(hits) != 1:
        sys.exit(f"{name}: {len(hits)} reset branches hold '{statement}', expected exactly one")
    del lines[hits[0]]
    path.write_text("".join(lines))
    print(f"{fault}: removed '{statement}' from line {hits[0] + 1} of {path}")


if __name__ == "__main__":
    main(*sys.argv[1:])
