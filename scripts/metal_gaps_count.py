"""Count the markers of a KLayout report by rule, and hold them to the expected counts.

Usage: python3 scripts/metal_gaps_count.py REPORT.lyrdb TOP RULE=COUNT ...
Prints one line per rule and exits 1 if a count differs, the report is unreadable, names
another top cell or misses a rule.

With --split X (um) in place of the counts, prints each rule's markers west of X and from X
on, and the places of those from X on; exits 1 if the report is unreadable or has an
unreadable marker.

With --router DRC.rpt X (um), the detailed router's violation report (detailed_route
-output_drc), prints for each rule and side of X how many markers lie within 30 nm of a
router violation on the same layer, and the router's kinds of violation at them; exits 1
if the router report has a violation without a box or none at all.
"""
import bisect
import re
import sys
from xml.etree import ElementTree

POINT = re.compile(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)")


def markers(path, top):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != top or root.find("items") is None:
        raise SystemExit(f"FAIL {path} is no report on {top}")
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        points = [tuple(map(float, point)) for value in item.iterfind("values/value")
                  for point in POINT.findall(value.text or "")]
        if not points:
            raise SystemExit(f"FAIL a marker of {rule} has no place")
        xs, ys = zip(*points)
        yield rule, (min(xs), min(ys), max(xs), max(ys))


def router(path, top, report, x_um):
    text = open(report).read()
    found = {}
    entries = text.split("violation type:")[1:]
    if not entries:
        print(f"FAIL {report} lists no violation")
        return 1
    box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")
    for entry in entries:
        match = box.search(entry)
        if not match:
            print(f"FAIL a router violation has no box: {entry.strip()[:120]}")
            return 1
        found.setdefault(match[5], []).append(tuple(map(float, match.groups()[:4])) + (entry.split("\n")[0].strip(),))
    for boxes in found.values():
        boxes.sort()
    near = 0.03
    total, at, kinds = {}, {}, {}
    for rule, (x0, y0, x1, y1) in markers(path, top):
        key = (rule, "west" if x0 < x_um else "east")
        total[key] = total.get(key, 0) + 1
        boxes = found.get(rule.split(".")[0], [])
        index = bisect.bisect_left(boxes, (x0 - 1.0,))
        while index < len(boxes) and boxes[index][0] <= x1 + near:
            bx0, by0, bx1, by1, kind = boxes[index]
            if bx1 + near >= x0 and by0 - near <= y1 and by1 + near >= y0:
                at[key] = at.get(key, 0) + 1
                kinds[kind] = kinds.get(kind, 0) + 1
                break
            index += 1
    print(f"router report: {len(entries)} violations")
    for (rule, side), count in sorted(total.items()):
        where = f"x < {x_um:g} um" if side == "west" else f"x >= {x_um:g} um"
        print(f"{rule} at {where}: {count} markers, {at.get((rule, side), 0)} at a router violation")
    print("router kinds at the markers: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    return 0


def split(path, top, x_um):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != top or root.find("items") is None:
        print(f"FAIL {path} is no report on {top}")
        return 1
    west, east, places = {}, {}, []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        points = [tuple(map(float, point)) for value in item.iterfind("values/value")
                  for point in POINT.findall(value.text or "")]
        if not points:
            print(f"FAIL a marker of {rule} has no place")
            return 1
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        side = west if x < x_um else east
        side[rule] = side.get(rule, 0) + 1
        if x >= x_um:
            places.append((rule, x, y))
    for rule in sorted(set(west) | set(east)):
        print(f"{rule}: {west.get(rule, 0)} markers at x < {x_um:g} um, {east.get(rule, 0)} from there on")
    for rule, x, y in sorted(places)[:40]:
        print(f"  {rule} at ({x:.3f}, {y:.3f})")
    return 0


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
    if sys.argv[3] == "--router":
        sys.exit(router(sys.argv[1], sys.argv[2], sys.argv[4], float(sys.argv[5])))
    if sys.argv[3] == "--split":
        sys.exit(split(sys.argv[1], sys.argv[2], float(sys.argv[4])))
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:]))
