#!/usr/bin/env python3
"""Hold-cell recovery: choose the hold cells of a routed database that can go.

Reads the baseline tables that scenario.tcl writes for each mode and corner (each hold cell's
worst hold slack through its output and its delay on that path), proposes the cells whose
removal keeps every hold path at the target with a guard, and then checks the proposal in every
mode and corner by removing the cells in a session of each (scenario.tcl with RECOVERY_REMOVE).
Where an endpoint falls under the target, the removed cells on its worst path are put back,
largest delay first, until the miss is covered, and the check runs again. It stops when no
endpoint under the target has a removed cell on its path, and fails after --rounds rounds.

Writes:
  changes.txt    'remove CELL' or 'resize CELL MASTER' a line, sorted
  cells.tsv      every hold cell with its origin, margins and the decision
  rounds.tsv     each check round: scenario, endpoints under the target, cells put back
"""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

SCENARIOS = [(corner, mode) for corner in ("slow", "typical", "fast") for mode in ("func", "shift")]
HERE = os.path.dirname(os.path.abspath(__file__))
SHARE = {"HB1": 0.45, "HB2": 0.63, "HB3": 0.81}


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["cell", "master", "slack_min", "slack_max", "delay_min"]:
            sys.exit(f"choose: {path} has no baseline header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"choose: cannot read '{line.strip()}' in {path}")
            row = dict(zip(header, fields))
            for key in ("slack_min", "slack_max", "delay_min"):
                row[key] = float(row[key])
            rows[row["cell"]] = row
    if not rows:
        sys.exit(f"choose: {path} lists no hold cell")
    return rows


def read_origins(args):
    """Name the stage and the mode that added each hold cell."""
    origins = {}
    if args.cts_list:
        with open(args.cts_list) as handle:
            names = [line.strip() for line in handle if line.strip()]
        func_count = None
        with open(args.cts_func_log) as handle:
            for line in handle:
                if line.startswith("cts_repair: func ") and "cells from hold repair" in line:
                    func_count = int(line.split()[2])
        if func_count is None:
            sys.exit(f"choose: no hold cell count in {args.cts_func_log}")
        for index, name in enumerate(names):
            origins[name] = "tree, func, slow and fast together" if index < func_count else \
                "tree, shift, slow and fast together"
    for label, path in args.eco_list or []:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("hold"):
                    origins[words[0]] = label
    return origins


def run_check(args, remove_file, round_dir, baseline=False):
    """Time every scenario in a session of its own, six side by side at two threads each."""
    def one(scenario):
        corner, mode = scenario
        out = os.path.join(round_dir, f"{corner}-{mode}")
        env = dict(os.environ, WENC_BUILD=out + ".d", RECOVERY_DB=args.db, RECOVERY_SPEF=args.spef,
                   RECOVERY_CORNER=corner, RECOVERY_MODE=mode, RECOVERY_OUT=out,
                   RECOVERY_TARGET=str(args.target), RECOVERY_REMOVE=remove_file, NUM_CORES="2",
                   RECOVERY_BASELINE="1" if baseline else "0")
        with open(out + ".log", "w") as log:
            code = subprocess.call(["openroad", "-no_init", "-exit", "-threads", "2",
                                    os.path.join(HERE, "scenario.tcl")], env=env, stdout=log,
                                   stderr=subprocess.STDOUT)
        if code != 0:
            sys.exit(f"choose: the check of {corner} {mode} failed, see {out}.log")
        fails = []
        with open(out + ".fail.tsv") as handle:
            if handle.readline().rstrip("\n") != "endpoint\tslack\tremoved_on_path":
                sys.exit(f"choose: {out}.fail.tsv has no header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    sys.exit(f"choose: cannot read '{line.strip()}' in {out}.fail.tsv")
                fails.append((fields[0], float(fields[1]), [c for c in fields[2].split(",") if c]))
        summary = open(out + ".summary").read().split("\n")
        if not summary[1].startswith("after"):
            sys.exit(f"choose: {out}.summary has no line after the removal")
        return scenario, fails, summary[1]

    os.makedirs(round_dir, exist_ok=True)
    scenarios = [s for s in SCENARIOS if s[0] in args.corners]
    with ThreadPoolExecutor(max_workers=len(scenarios)) as pool:
        return list(pool.map(one, scenarios))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--baseline", required=True,
                        help="folder with CORNER-MODE.cells.tsv; with --run-baseline, where to write them")
    parser.add_argument("--run-baseline", action="store_true", help="time the database as it is first")
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--target", type=float, default=12.0, help="hold slack to keep, ps")
    parser.add_argument("--guard", type=float, default=2.0, help="extra slack for the first proposal, ps")
    parser.add_argument("--rounds", type=int, default=8)
    parser.add_argument("--cts-list")
    parser.add_argument("--cts-func-log")
    parser.add_argument("--eco-list", nargs=2, action="append", metavar=("LABEL", "FILE"))
    parser.add_argument("--no-resize", action="store_true", help="remove cells only")
    parser.add_argument("--only-forced", action="store_true", help="propose the forced cells alone")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"],
                        help="the corners that the checks time (all three unless a trial names fewer)")
    parser.add_argument("--force-remove", default="",
                        help="comma list of cells to remove whatever their slack (a trial that must fail)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.run_baseline:
        for (corner, mode), fails, after in run_check(args, "", args.baseline, baseline=True):
            print(f"choose: baseline {corner} {mode}: {after.split(chr(9), 3)[3]}, "
                  f"{len(fails)} endpoints under {args.target} ps")
    tables = {s: read_table(os.path.join(args.baseline, f"{s[0]}-{s[1]}.cells.tsv")) for s in SCENARIOS}
    names = sorted(tables[SCENARIOS[0]])
    for scenario, table in tables.items():
        if sorted(table) != names:
            sys.exit(f"choose: the tables of {SCENARIOS[0]} and {scenario} list different hold cells")
    origins = read_origins(args)
    forced = [c for c in args.force_remove.split(",") if c]
    for cell in forced:
        if cell not in tables[SCENARIOS[0]]:
            sys.exit(f"choose: {cell} is no hold cell")

    # Budget of each cell: the least, over the scenarios, of the hold slack through it above the
    # target and the guard. A cell with no hold path through it in any scenario has no limit.
    def budget(cell):
        values = [tables[s][cell]["slack_min"] - args.target - args.guard for s in SCENARIOS]
        return min(values)

    # Groups: hold cells joined output to input, or met on one cell's worst hold path, share their
    # paths, so they share one budget.
    by_input = {}
    for cell in names:
        by_input.setdefault(tables[SCENARIOS[0]][cell]["input_net"], []).append(cell)
    parent = {cell: cell for cell in names}

    def find(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for cell in names:
        for other in by_input.get(tables[SCENARIOS[0]][cell]["output_net"], []):
            parent[find(other)] = find(cell)
        # cells on one worst hold path share its slack, chained or not
        for scenario in SCENARIOS:
            for other in tables[scenario][cell]["path_hold_cells"].split(","):
                if other in parent:
                    parent[find(other)] = find(cell)
    # First pass: remove whole cells, most slack first. Second pass: give each kept HB4xp67 the
    # smallest hold buffer whose lesser delay the group's budget still holds. The smaller
    # buffers' delays are estimated as a share of HB4xp67's measured one, from the kit's FF
    # Liberty at 20 ps input slew and 1.44 fF (HB1 20.4, HB2 28.4, HB3 36.5, HB4 45.1 ps), with
    # 10% added; the checks then time the real cells.
    spent = {}
    proposal = {cell: "remove" for cell in forced}

    def reduction(cell, scenario, action):
        delay = tables[scenario][cell]["delay_min"]
        if action == "remove":
            return delay
        return delay * (1.0 - SHARE[action.split("xp67")[0]]) * 1.1

    def try_change(cell, action):
        chain = find(cell)
        used = spent.get(chain, {s: 0.0 for s in SCENARIOS})
        if all(tables[s][cell]["slack_min"] - args.target - args.guard - used[s] - reduction(cell, s, action) >= 0
               for s in SCENARIOS):
            proposal[cell] = action
            spent[chain] = {s: used[s] + reduction(cell, s, action) for s in SCENARIOS}
            return True
        return False

    order = sorted(names, key=lambda c: (-budget(c), c))
    if args.only_forced:
        order = []
    for cell in order:
        if cell not in proposal:
            try_change(cell, "remove")
    if not args.no_resize:
        for cell in order:
            master = tables[SCENARIOS[0]][cell]["master"]
            if cell in proposal or not master.startswith("HB4xp67_ASAP7_75t_"):
                continue
            flavour = master.split("_ASAP7_75t_")[1]
            for size in ("HB1", "HB2", "HB3"):
                if try_change(cell, f"{size}xp67_ASAP7_75t_{flavour}"):
                    break
    removals = sum(1 for a in proposal.values() if a == "remove")
    print(f"choose: {len(names)} hold cells, {removals} proposed for removal and {len(proposal) - removals} "
          f"for a smaller hold buffer (target {args.target} ps, guard {args.guard} ps)")

    def write_changes(path):
        with open(path, "w") as handle:
            for cell in sorted(proposal):
                action = proposal[cell]
                handle.write(f"remove {cell}\n" if action == "remove" else f"resize {cell} {action}\n")

    # Check in every scenario and put back what a miss needs
    kept_back = {}
    rounds = open(os.path.join(args.out, "rounds.tsv"), "w")
    rounds.write("round\tcorner\tmode\tchanges\tendpoints_under_target\twith_removed_cells\tworst_hold_ps\tput_back\n")
    settled = False
    for number in range(1, args.rounds + 1):
        remove_file = os.path.join(args.out, f"round{number}.changes.txt")
        write_changes(remove_file)
        results = run_check(args, os.path.abspath(remove_file), os.path.join(args.out, f"round{number}"))
        put_back = set()
        for (corner, mode), fails, after in results:
            hit = [f for f in fails if f[2]]
            back_here = set()
            for endpoint, slack, cells in hit:
                need = args.target - slack
                restored = 0.0
                cells = [c for c in cells if c in proposal]
                for cell in sorted(cells, key=lambda c: -reduction(c, (corner, mode), proposal[c])):
                    if restored >= need:
                        break
                    if cell in forced:
                        continue
                    if cell not in put_back:
                        back_here.add(cell)
                        put_back.add(cell)
                    restored += reduction(cell, (corner, mode), proposal[cell])
            worst = after.split("\t")[6]
            rounds.write(f"{number}\t{corner}\t{mode}\t{len(proposal)}\t{len(fails)}\t{len(hit)}\t{worst}\t{len(back_here)}\n")
            print(f"choose: round {number} {corner} {mode}: {len(fails)} endpoints under {args.target} ps, "
                  f"{len(hit)} with removed cells, worst hold {worst} ps, {len(back_here)} cells put back")
        rounds.flush()
        if not put_back:
            settled = True
            break
        for cell in put_back:
            kept_back[cell] = (number, proposal.pop(cell))
    rounds.close()

    with open(os.path.join(args.out, "cells.tsv"), "w") as handle:
        handle.write("cell\tmaster\torigin\t" + "\t".join(f"slack_min_{c}_{m}\tdelay_{c}_{m}" for c, m in SCENARIOS)
                     + "\tslack_max_slow_func\tdecision\n")
        for cell in names:
            row = tables[SCENARIOS[0]][cell]
            if cell in proposal:
                action = proposal[cell]
                if cell in forced:
                    decision = "removed, forced for the trial"
                else:
                    decision = "removed" if action == "remove" else f"resized to {action}"
            elif cell in kept_back:
                number, action = kept_back[cell]
                decision = f"kept, {'removal' if action == 'remove' else action} undone in round {number}"
            else:
                decision = "kept, no slack for it"
            handle.write(f"{cell}\t{row['master']}\t{origins.get(cell, 'global route, func, slow and fast together')}\t"
                         + "\t".join(f"{tables[s][cell]['slack_min']:.2f}\t{tables[s][cell]['delay_min']:.2f}" for s in SCENARIOS)
                         + f"\t{tables[('slow', 'func')][cell]['slack_max']:.2f}\t{decision}\n")
    write_changes(os.path.join(args.out, "changes.txt"))
    if not settled:
        sys.exit(f"choose: the changes had not settled after {args.rounds} rounds")
    removals = sum(1 for a in proposal.values() if a == "remove")
    print(f"choose: {removals} hold cells to remove and {len(proposal) - removals} to resize, "
          f"{len(kept_back)} changes undone by the checks, listed in {os.path.join(args.out, 'changes.txt')}")


if __name__ == "__main__":
    main()
