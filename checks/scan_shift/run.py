import glob
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

LIBERTY = "build/platform/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"
MODELS = ["tb/cells/ICGx1_ASAP7_75t_L.sv", "checks/scan_shift/clock_gates.v", "checks/reset_xcheck/fakeram_256x128.v"]
BENCH = "checks/scan_shift/scan_shift_tb.sv"
RING_CHAIN = 8
THREADS = 4
BUILD_SECONDS = 900
RUN_SECONDS = 300


class CheckError(Exception):
    pass


# CHAIN RECORD
# The header must say how the chains invert, and every chain line must be
# followed by exactly as many flops as it states.
def read_record(path):
    chains = {}
    inverting = False
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#"):
            inverting |= "every SDFH stage inverts" in line
        elif match := re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line):
            index, port_in, port_out, length = map(int, match.groups())
            if index in chains or port_in != index or port_out != index or length == 0:
                raise CheckError(f"{path}:{number}: bad chain line '{line}'")
            current = chains[index] = {"length": length, "flops": []}
        elif line.startswith("  ") and current is not None and line.strip():
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
    if not inverting:
        raise CheckError(f"{path}: the header does not state the chain polarity")
    if sorted(chains) != list(range(len(chains))) or RING_CHAIN not in chains:
        raise CheckError(f"{path}: chains {sorted(chains)} are not numbered 0 to {RING_CHAIN}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} states {chain['length']} flops and lists {len(chain['flops'])}")
    return chains


# NETLIST CELLS
def read_cells(path):
    instances = re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\)|\s*\.)", path.read_text(),
                           re.MULTILINE)
    cells = {}
    for master, name, opening in instances:
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            cells.setdefault(master, []).append((name.lstrip("\\"), opening.strip() == ")"))
    return cells


def cell_models(out_dir, cells):
    # RVT cells come from the routed hold repair and the routed clock trim.
    libraries = sorted(glob.glob(LIBERTY.format(vt="LVT")) + glob.glob(LIBERTY.format(vt="SLVT"))
                       + glob.glob(LIBERTY.format(vt="RVT")))
    if len(libraries) < 10:
        raise CheckError(f"only {len(libraries)} SS Liberty files found, run make platform first")
    script = "".join(f"read_liberty -ignore_miss_func {library}\n" for library in libraries)
    # The clock gates come from their own models, so any that Yosys builds is dropped.
    script += f"delete ICG*\nwrite_verilog -noattr {out_dir}/cells.v\n"
    (out_dir / "cells.ys").write_text(script)
    run(["yosys", "-q", "-s", str(out_dir / "cells.ys")], out_dir / "cells.log", 300)

    defined = set()
    for model in [out_dir / "cells.v"] + [pathlib.Path(model) for model in MODELS]:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
        defined |= set(re.findall(r"^`CLOCK_GATE\((\w+)\)", model.read_text(), re.MULTILINE))

    # Physical cells without pins (tap, decap, filler) get empty modules.
    physical = []
    for master, instances in sorted(cells.items()):
        if master in defined:
            continue
        if not all(empty for name, empty in instances):
            raise CheckError(f"no simulation model for cell {master}")
        physical.append(f"module {master};\nendmodule\n")
    (out_dir / "physical_cells.v").write_text("".join(physical))
    return [out_dir / "cells.v", out_dir / "physical_cells.v"] + [pathlib.Path(model) for model in MODELS]


def run(command, log, seconds):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s (see {log})")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with status {result.returncode} (see {log})")


def main(netlist, record):
    out_dir = pathlib.Path(os.environ.get("SCAN_OUT", "build/scan_shift"))
    netlist = pathlib.Path(netlist)
    for path in [netlist, pathlib.Path(record), pathlib.Path(BENCH)] + [pathlib.Path(model) for model in MODELS]:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not installed")
    if out_dir.exists():
        shutil.rmtree(out_dir)
    out_dir.mkdir(parents=True)

    chains = read_record(record)
    cells = read_cells(netlist)
    scan_flops = {name for master, instances in cells.items() if master.startswith("SDFH") for name, empty in instances}
    listed = [flop for chain in chains.values() for flop in chain["flops"]]
    if len(set(listed)) != len(listed) or set(listed) != scan_flops:
        raise CheckError(f"the record lists {len(set(listed))} distinct flops of {len(listed)}, the netlist has "
                         f"{len(scan_flops)} scan flops, {len(scan_flops - set(listed))} of them unlisted")
    models = cell_models(out_dir, cells)

    # BENCH PARAMETERS
    longest = max(chain["length"] for chain in chains.values())
    cases = "".join(f"      {index}: return {chain['length']};\n" for index, chain in sorted(chains.items()))
    (out_dir / "chain_record.svh").write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int RING_CHAIN = {RING_CHAIN};\n"
        f"localparam int CYCLES = {2 * longest + 64};\n"
        "function automatic int chain_length(input int k);\n"
        f"    case (k)\n{cases}      default: return 0;\n    endcase\n"
        "endfunction\n"
        "function automatic logic chain_inverted(input int k);\n"
        "    return chain_length(k) % 2 == 1;\n"
        "endfunction\n")

    # BUILD AND RUN
    # Verilator takes about two minutes to build the full netlist at -O0,
    # against about ten minutes of Icarus run time.
    start = time.time()
    run(["verilator", "--binary", "--timing", "-j", str(THREADS), "--timescale", "1ps/1ps", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", f"-I{out_dir}",
         "--Mdir", str(out_dir / "obj"), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         str(netlist)] + [str(model) for model in models] + [BENCH], out_dir / "build.log", BUILD_SECONDS)
    built = time.time()
    run([str(out_dir / "obj" / "Vscan_shift_tb")], out_dir / "sim.log", RUN_SECONDS)
    print(f"built in {built - start:.0f} s, ran in {time.time() - built:.0f} s")

    # VERDICT
    results = {}
    for line in (out_dir / "sim.log").read_text().splitlines():
        if match := re.fullmatch(r"CHAIN (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+)", line):
            index, length, inverted, compared, mismatches = map(int, match.groups())
            results[index] = (length, inverted, compared, mismatches)
        elif line.startswith("chain "):
            print(line)
    passed = failed = 0
    for index, chain in sorted(chains.items()):
        if index not in results:
            print(f"chain {index}: no result from the simulation")
            failed += 1
            continue
        length, inverted, compared, mismatches = results[index]
        good = mismatches == 0 and length == chain["length"] and compared > length
        print(f"chain {index}: length {length}, {'inverted' if inverted else 'not inverted'}, "
              f"{compared} bits compared, {mismatches} mismatches")
        passed += good
        failed += not good
    return passed, failed


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: python3 checks/scan_shift/run.py NETLIST CHAINS")
    try:
        passed, failed = main(*sys.argv[1:])
    except CheckError as error:
        print(f"FAIL {error}")
        passed, failed = 0, 1
    print(f"scan shift: {passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)
