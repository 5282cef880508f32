import argparse
import pathlib
import sys

MODES = {"func": ("functional", ["plain", "abstract"]), "shift": ("scan shift", ["plain"])}
NAMES = {"plain": "plain", "abstract": "view"}
LEGEND = """layout: the routed layout with the project's constraints, as sign-off times it
credit: the reconvergence credit in that slack, taken against the reference register of the port budgets
plain: the routed layout with the hand-off constraints
view: the timing view in a top of its own, with the hand-off constraints
apart: the largest distance of plain and view from the layout's slack less its credit"""
CHECKS = {"max": "setup", "min": "hold"}


def read_rows(path):
    if not path.is_file():
        raise SystemExit(f"FAIL {path.name} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise SystemExit(f"FAIL {path.name}: unparsed line '{line}'")
        rows.append(fields)
    if not rows:
        raise SystemExit(f"FAIL {path.name} is empty")
    return rows


def slack_table(rows, credit):
    table = {}
    for kind, group, side, crpr, slack, through in rows:
        if kind == "slack" and crpr == credit:
            table[(group, side)] = (None if slack == "none" else float(slack), through)
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    print(LEGEND)
    failures = 0
    for corner in args.corners:
        for mode in args.modes:
            failures_before = failures
            title, views = MODES[mode]
            database = read_rows(args.work / f"ports_database_{mode}_{corner}.txt")
            signoff = slack_table(database, "1")
            reference = slack_table(database, "0")
            others = {view: slack_table(read_rows(args.work / f"ports_{view}_{mode}_{corner}.txt"), "1")
                      for view in views}

            for kind, group, side, crpr, slack, through in database:
                if kind == "crossing":
                    print(f"FAIL {corner} {mode} {group} {CHECKS[side]}: a port path between clocks, {through}")
                    failures += 1

            print(f"\n{corner} corner, {title} mode, worst slack (ns)")
            heading = f"{'ports':<14} {'check':<6} {'layout':>8} {'credit':>8}"
            heading += "".join(f" {NAMES[view]:>9}" for view in views) + f" {'apart (ps)':>11}"
            print(heading)
            largest = 0.0
            for (group, side), (slack, through) in signoff.items():
                base = reference.get((group, side), (None, ""))[0]
                found = [others[view].get((group, side), (None, ""))[0] for view in views]
                if slack is None or base is None or None in found:
                    print(f"FAIL {corner} {mode} {group} {CHECKS[side]}: no timed path in one of the runs")
                    failures += 1
                    continue
                apart = max(abs(value - base) for value in found)
                largest = max(largest, apart)
                line = f"{group:<14} {CHECKS[side]:<6} {slack:8.3f} {slack - base:8.3f}"
                line += "".join(f" {value:9.3f}" for value in found) + f" {1000 * apart:11.0f}"
                print(line)
                for view, value in zip(views, found):
                    if abs(value - base) > args.tolerance + 1e-9:
                        print(f"FAIL {corner} {mode} {group} {CHECKS[side]}: {NAMES[view]} {value:.3f} ns against "
                              f"{base:.3f} ns of the layout, {1000 * abs(value - base):.0f} ps apart")
                        failures += 1
            print(f"{'ok' if failures == failures_before else 'FAIL':<4} {corner} {mode}: largest difference {1000 * largest:.0f} ps, "
                  f"tolerance {1000 * args.tolerance:.0f} ps")

    print("port check: all passed" if not failures else f"port check: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
