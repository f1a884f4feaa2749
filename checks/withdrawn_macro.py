import gzip
import pathlib
import sys

WITHDRAWN = b"fakeram7_256x256"
KINDS = {".v", ".sv", ".vg", ".odb", ".def", ".gds", ".oas", ".lef", ".lib", ".spef", ".sdc", ".json"}
CHUNK = 1 << 24


def kind(path):
    suffixes = path.suffixes
    if suffixes and suffixes[-1] == ".gz":
        suffixes = suffixes[:-1]
    return suffixes[-1] if suffixes else ""


def mentions(path):
    opener = gzip.open if path.suffix == ".gz" else open
    tail = b""
    with opener(path, "rb") as stream:
        while block := stream.read(CHUNK):
            if WITHDRAWN in tail + block:
                return True
            tail = block[-len(WITHDRAWN):]
    return False


def main(roots):
    if not roots:
        roots = ["build/platform", "build/rosefish_cre"]
    scanned, found = 0, []
    for root in map(pathlib.Path, roots):
        if not root.is_dir():
            print(f"FAIL {root} is not a folder")
            return 1
        for path in sorted(root.rglob("*")):
            if path.is_file() and not path.is_symlink() and kind(path) in KINDS:
                scanned += 1
                if mentions(path):
                    found.append(path)
    for path in found:
        print(f"FAIL {path} contains {WITHDRAWN.decode()}")
    if not scanned:
        print("FAIL no netlist, database or view found to scan")
        return 1
    print(f"withdrawn macro: {scanned} files scanned, {len(found)} contain it")
    print(f"{int(not found)} passed, {int(bool(found))} failed")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
