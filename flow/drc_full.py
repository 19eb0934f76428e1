"""Rule decks over the whole die: the metal and via rules of the flow's KLayout deck, and the
own short-edge deck.

Sign-off runs the flow's deck on a sample of 10 um windows of a large die; this runs the deck's
M2 to M9 and V2 to V9 sections, and signoff/rules/short_edges.drc, on the whole final GDS and
writes the markers of each rule to REPORT (a report, not a verdict: the deck has rules that
the kit's cells and stock blocks break). The deck's front-end sections (WELL to V0), which hold
the kit's cells' own layers, and its M1 and V1 sections are left out: on this die the GATE
rules ran for over 50 minutes, the M1 rules over 35 minutes and V1's enclosure by M1 over 12
minutes without ending. They stay with sign-off's windows; the short-edge deck covers M1's tip
spacing. The trimmed deck is a run-time copy in
the report's folder. Exit 1 when a deck does not run or writes no report that can be read.
    python3 flow/drc_full.py GDS TOP REPORT
"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

FLOW_DECK = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "drc", "asap7.lydrc")
OWN_DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "rules", "short_edges.drc")


def run(deck, arguments, report, log):
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as handle:
        code = subprocess.run(["klayout", "-b", "-r", deck] + arguments, stdout=handle, stderr=subprocess.STDOUT).returncode
    if code != 0 or not os.path.exists(report):
        sys.exit(f"drc-full: {os.path.basename(deck)} did not run (exit {code}), see {log}")
    root = ElementTree.parse(report).getroot()
    # the flow's deck writes its M1.S.2 under a blank name: take a blank name from the description
    names = {}
    for category in root.find("categories").findall("category"):
        name = category.findtext("name")
        names[name] = name if name.strip() else (category.findtext("description") or "").split(" ")[0]
    rules = list(names.values())
    counts = Counter({rule: 0 for rule in rules})
    for item in root.find("items").findall("item"):
        multiplicity = int(item.findtext("multiplicity") or 1)
        counts[names[item.findtext("category").strip("'")]] += multiplicity
    if not rules:
        sys.exit(f"drc-full: {report} names no rule")
    return counts


def metal_deck(folder):
    """A run-time copy of the flow's deck without its front-end sections (WELL to V0), M1 and V1."""
    with open(FLOW_DECK) as handle:
        lines = handle.read().split("\n")
    headers = [index for index, line in enumerate(lines) if line.startswith("###   ") or line.startswith("### ")]

    def section(title):
        found = [index for index in headers if lines[index].strip() == title]
        if len(found) != 1:
            sys.exit(f"drc-full: {FLOW_DECK} has not one section '{title}'")
        start = found[0]
        later = [index for index in headers if index > start]
        if not later:
            sys.exit(f"drc-full: no section follows '{title}' in {FLOW_DECK}")
        return start, later[0]

    well = section("###   WELL")[0]
    (m1_start, m1_end), (v1_start, v1_end) = section("###   M1"), section("###   V1")
    if not well < m1_start < m1_end <= v1_start:
        sys.exit(f"drc-full: the sections of {FLOW_DECK} are not in the order WELL, M1, V1")
    kept = lines[:well] + lines[m1_end:v1_start] + lines[v1_end:]
    path = os.path.join(folder, "drc_full_metal.lydrc")
    with open(path, "w") as handle:
        handle.write("\n".join(kept))
    return path


def main():
    gds, top, report = (os.path.abspath(argument) for argument in sys.argv[1:4])
    top = os.path.basename(top)
    folder = os.path.dirname(report)
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(gds):
        sys.exit(f"drc-full: no GDS at {gds}")
    decks = [
        ("flow deck, M2 to M9, V2 to V9", run(metal_deck(folder), ["-rd", f"in_gds={gds}", "-rd", f"report_file={folder}/drc_full_flow.lyrdb"],
                          f"{folder}/drc_full_flow.lyrdb", f"{folder}/drc_full_flow.log")),
        ("short-edge deck", run(OWN_DECK, ["-rd", f"input={gds}", "-rd", f"top_cell={top}", "-rd",
                                           f"report={folder}/drc_full_short_edges.lyrdb"],
                                f"{folder}/drc_full_short_edges.lyrdb", f"{folder}/drc_full_short_edges.log")),
    ]
    lines = [f"drc-full: {gds}, whole die"]
    for name, counts in decks:
        broken = {rule: count for rule, count in counts.items() if count}
        lines.append(f"{name}: {len(counts)} rules, {len(broken)} with markers, {sum(broken.values())} markers")
        for rule, count in sorted(broken.items()):
            lines.append(f"  {rule}: {count}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
