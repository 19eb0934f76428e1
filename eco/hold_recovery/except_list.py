#!/usr/bin/env python3
"""Keep the [frozen] except list of signoff/wenc_hold_recovery.toml equal to the hold cells that
the recovery removes.

The list between the lines '# removed hold cells: begin' and '# removed hold cells: end' is
generated from choose.py's changes.txt. --write rewrites it; without --write the script fails if
the list in the file differs from the changes, so that a changed choice cannot pass sign-off's
frozen check on a stale list.
"""

import argparse
import re
import sys

BEGIN = "# removed hold cells: begin (written by eco/hold_recovery/except_list.py --write)"
END = "# removed hold cells: end"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()

    removed = []
    with open(args.changes) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "remove" and len(words) == 2:
                removed.append(words[1])
            elif words[0] != "resize" or len(words) != 3:
                sys.exit(f"except_list: cannot read '{line.strip()}' in {args.changes}")
    if not removed:
        sys.exit(f"except_list: {args.changes} removes no cell")
    removed.sort(key=lambda n: int(re.sub(r"\D", "", n) or 0))

    text = open(args.toml).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"except_list: {args.toml} has no generated list")
    head, rest = text.split(BEGIN, 1)
    body, tail = rest.split(END, 1)
    listed = re.findall(r'"([^"]+)"', body)
    if args.write:
        lines = [", ".join(f'"{n}"' for n in removed[i:i + 8]) + "," for i in range(0, len(removed), 8)]
        body = "\n" + "\n".join("  " + l for l in lines) + "\n  "
        open(args.toml, "w").write(head + BEGIN + body + END + tail)
        print(f"except_list: wrote {len(removed)} removed hold cells into {args.toml}")
        return
    if sorted(listed) != sorted(removed):
        missing = sorted(set(removed) - set(listed))
        extra = sorted(set(listed) - set(removed))
        sys.exit(f"except_list: FAIL: {args.toml} lists {len(listed)} cells, the changes remove {len(removed)}; "
                 f"missing {missing[:5]}, not removed {extra[:5]}")
    print(f"except_list: the {len(listed)} removed hold cells are listed in {args.toml}")


if __name__ == "__main__":
    main()
