"""Count the markers of a KLayout report by rule, and hold them to the expected counts.

Usage: python3 scripts/metal_gaps_count.py REPORT.lyrdb TOP RULE=COUNT ...
Prints one line per rule and exits 1 if a count differs, the report is unreadable, names
another top cell or misses a rule.
"""
import sys
from xml.etree import ElementTree


def main(path, top, wanted):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL no readable report {path}: {error}")
        return 1
    if root.findtext("top-cell") != top or root.find("items") is None:
        print(f"FAIL {path} is no report on {top}")
        return 1
    rules = {entry.findtext("name") for entry in root.iterfind(".//categories/category")}
    counts = {}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        counts[rule] = counts.get(rule, 0) + 1
    failed = 0
    for entry in wanted:
        rule, count = entry.split("=")
        if rule not in rules:
            print(f"FAIL rule {rule} did not run")
            failed = 1
            continue
        found = counts.get(rule, 0)
        verdict = "ok" if found == int(count) else "FAIL"
        failed |= verdict != "ok"
        print(f"{verdict} {rule}: {found} markers, {count} expected")
    return failed


if __name__ == "__main__":
    if len(sys.argv) < 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
