"""Test of signoff/rules/short_edges.drc: a layout with one gap just under and one at each limit.

Writes the layout into the folder given as the first argument, runs the deck with KLayout and
compares the markers of each rule with the expected count. Exit 1 on any difference, and on a
deck that does not run or writes no report.
    $PYTHON_EXE tests/short_edges.py OUTDIR
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "short_edges.drc")
LAYERS = {"M1": 19, "M2": 20, "M3": 30}


def cases():
    """(name, layer, rule expected or None, rectangles in nm) on horizontal wires, 2 um apart."""
    out = []

    def pair(name, layer, rule, first, second):
        out.append((name, layer, rule, [first, second]))

    # tip to tip, both tips 18 nm wide: 31 nm
    pair("narrow tips 30 nm apart", "M2", "S.4", (0, 0, 200, 18), (230, 0, 430, 18))
    pair("narrow tips 31 nm apart", "M2", None, (0, 0, 200, 18), (231, 0, 431, 18))
    pair("narrow tips 30 nm apart on M1", "M1", "S.4", (0, 0, 200, 18), (230, 0, 430, 18))
    pair("narrow tips 30 nm apart on M3", "M3", "S.4", (0, 0, 200, 18), (230, 0, 430, 18))
    # tip to tip, both tips 30 nm wide: 27 nm
    pair("middle tips 26 nm apart", "M2", "S.3", (0, 0, 200, 30), (226, 0, 426, 30))
    pair("middle tips 27 nm apart", "M2", None, (0, 0, 200, 30), (227, 0, 427, 30))
    # tip to tip, a 30 nm tip against an 18 nm tip: 31 nm
    pair("middle and narrow tips 30 nm apart", "M2", "S.5", (0, 0, 200, 30), (230, 6, 430, 24))
    pair("middle and narrow tips 31 nm apart", "M2", None, (0, 0, 200, 30), (231, 6, 431, 24))
    # an upright 18 nm stub's tip against a long side: 25 nm
    pair("tip 24 nm from a side", "M2", "S.2", (0, 0, 400, 18), (191, 42, 209, 242))
    pair("tip 25 nm from a side", "M2", None, (0, 0, 400, 18), (191, 43, 209, 243))
    # the length classes at their bounds: 36 nm is short and 37 nm long, 24 nm is middle and 23 nm narrow
    pair("36 nm tip 24 nm from a side", "M2", "S.2", (0, 0, 400, 18), (182, 42, 218, 242))
    pair("37 nm tip 24 nm from a side", "M2", None, (0, 0, 400, 18), (182, 42, 219, 242))
    pair("tip 24 nm from a 37 nm side", "M2", "S.2", (182, 0, 219, 18), (191, 42, 209, 242))
    pair("24 nm tips 26 nm apart", "M2", "S.3", (0, 0, 200, 24), (226, 0, 426, 24))
    pair("23 nm tips 30 nm apart", "M2", "S.4", (0, 0, 200, 23), (230, 0, 430, 23))
    pair("24 nm and 23 nm tips 30 nm apart", "M2", "S.5", (0, 0, 200, 24), (230, 0, 430, 23))
    # two long sides 18 nm apart: no short edge, not this deck's rule
    pair("long sides 18 nm apart", "M2", None, (0, 0, 400, 18), (0, 36, 400, 54))
    return out


def build(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("short_edges_case")
    expected = {f"{layer}.{rule}": 0 for layer in LAYERS for rule in ("S.2", "S.3", "S.4", "S.5")}
    for index, (_, layer, rule, rectangles) in enumerate(cases()):
        shapes = top.shapes(layout.layer(LAYERS[layer], 0))
        for x0, y0, x1, y1 in rectangles:
            shapes.insert(db.Box(x0, y0, x1, y1).moved(0, index * 2000))
        if rule:
            expected[f"{layer}.{rule}"] += 1
    layout.write(path)
    return expected


def markers(report):
    tree = ElementTree.parse(report)
    categories = [c.findtext("name") for c in tree.getroot().find("categories").findall("category")]
    counts = {name: 0 for name in categories}
    for item in tree.getroot().find("items").findall("item"):
        counts[item.findtext("category").strip("'")] += 1
    return counts


def main():
    outdir = os.path.abspath(sys.argv[1])
    os.makedirs(outdir, exist_ok=True)
    layout = os.path.join(outdir, "short_edges_case.gds")
    report = os.path.join(outdir, "short_edges_case.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    expected = build(layout)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={layout}", "-rd", "top_cell=short_edges_case",
                          "-rd", f"report={report}"], capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.exists(report):
        print(run.stdout[-2000:], run.stderr[-2000:])
        sys.exit(f"short-edges test: the deck did not run (exit {run.returncode})")
    found = markers(report)
    failed = 0
    for rule, count in sorted(expected.items()):
        if rule not in found:
            print(f"short-edges test: rule {rule} is not in the report")
            failed = 1
            continue
        state = "ok" if found[rule] == count else "WRONG"
        failed |= found[rule] != count
        print(f"short-edges test: {rule}: {found[rule]} markers, expected {count}: {state}")
    for rule in sorted(set(found) - set(expected)):
        print(f"short-edges test: unexpected rule {rule} in the report")
        failed = 1
    print("short-edges test: " + ("FAIL" if failed else "pass"))
    sys.exit(failed)


if __name__ == "__main__":
    main()
