import json
import pathlib

design = pathlib.Path("design.json")
if design.exists():
    print(" ".join(json.loads(design.read_text())["files"]))
else:
    files = sorted(str(path) for path in pathlib.Path("rtl").glob("*.sv"))
    print(" ".join(sorted(files, key=lambda name: not name.endswith("_pkg.sv"))))
