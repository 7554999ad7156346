import csv
import os
import re
import sys

# KINDS OF CELL
# A cell falls in the first kind whose rule it meets.
KINDS = [
    ("clock tree", lambda name, cell: name.startswith(("clkbuf", "clkload")) or cell.startswith("ICG")),
    ("flip-flops", lambda name, cell: cell.startswith(("SDF", "DFF", "ASYNC"))),
    ("XOR and XNOR gates", lambda name, cell: re.match(r"X(N)?OR\d", cell) is not None),
    ("port buffers", lambda name, cell: re.match(r"(input|output)\d+$", name) is not None),
    ("repair buffers", lambda name, cell: cell.startswith("BUF")),
    ("taps and fill", lambda name, cell: cell.startswith(("TAP", "FILL", "DECAP"))),
    ("other logic", lambda name, cell: True),
]


def main():
    try:
        source = os.environ["POWER_TSV"]
        target = os.environ["POWER_OUT"]
    except KeyError as missing:
        sys.exit(f"power groups: {missing.args[0]} is not set")
    counts = {kind: 0 for kind, _ in KINDS}
    watts = {kind: 0.0 for kind, _ in KINDS}
    with open(source, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for field in ("instance", "cell", "total_w"):
            if field not in (rows.fieldnames or []):
                sys.exit(f"power groups: {source} has no column {field}")
        for row in rows:
            # The cell's name without its library suffix, e.g. XOR2x2 from XOR2x2_ASAP7_75t_L.
            cell = row["cell"].split("_ASAP7")[0]
            kind = next(kind for kind, rule in KINDS if rule(row["instance"], cell))
            counts[kind] += 1
            watts[kind] += float(row["total_w"])
    total = sum(watts.values())
    if not counts or total <= 0.0:
        sys.exit(f"power groups: {source} gives no power")
    with open(target, "w") as out:
        out.write(f"{'kind':<20} {'cells':>7} {'power (mW)':>11} {'share':>7}\n")
        for kind, _ in KINDS:
            out.write(f"{kind:<20} {counts[kind]:>7} {watts[kind] * 1e3:>11.3f} "
                      f"{100.0 * watts[kind] / total:>6.1f}%\n")
        out.write(f"{'total':<20} {sum(counts.values()):>7} {total * 1e3:>11.3f} {100.0:>6.1f}%\n")


if __name__ == "__main__":
    main()
