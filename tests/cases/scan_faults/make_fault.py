import pathlib
import re
import sys

# Two faults in one netlist copy: the middle flop of chain 3 takes its scan
# input from the flop before its predecessor, so the chain is one stage short,
# and the middle flops of chains 2 and 5 swap their scan inputs, so each of
# those outputs carries the other chain's stream.
SHORTENED = 3
SWAPPED = (2, 5)


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if match := re.match(r"chain (\d+) ", line):
            current = chains[int(match.group(1))] = []
        elif line.startswith("  ") and line.strip():
            current.append(line.strip().replace("\\", ""))
    return chains


def instance_span(text, name):
    match = re.search(r"(?:\\" + re.escape(name) + r"\s|\b" + re.escape(name) + r")\s*\(", text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.end(), end


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"instance {name} has no SI connection")
    return start + match.start(1), start + match.end(1)


# With "link" as the fourth argument, only chain 3 is shortened: one broken
# link, which a whole sign-off run plants in a copy of the final netlist.
def main(netlist, record, faulty, kind="all"):
    if kind not in ("all", "link"):
        sys.exit(f"unknown fault kind {kind}")
    text = pathlib.Path(netlist).read_text()
    chains = read_chains(record)
    edits = []

    flops = chains[SHORTENED]
    middle = len(flops) // 2
    skipped = scan_input(text, flops[middle - 1])
    edits.append((scan_input(text, flops[middle]), text[skipped[0]:skipped[1]]))
    message = f"chain {SHORTENED} shortened at {flops[middle]}"

    if kind == "all":
        first, second = (chains[index][len(chains[index]) // 2] for index in SWAPPED)
        first_span, second_span = scan_input(text, first), scan_input(text, second)
        edits.append((first_span, text[second_span[0]:second_span[1]]))
        edits.append((second_span, text[first_span[0]:first_span[1]]))
        message += f", chains {SWAPPED[0]} and {SWAPPED[1]} swapped at {first} and {second}"

    for (start, end), net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    pathlib.Path(faulty).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(faulty).write_text(text)
    print(message)


if __name__ == "__main__":
    main(*sys.argv[1:])
