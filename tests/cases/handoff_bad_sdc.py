# A copy of a hand-off SDC whose budgets count from each clock's mean register arrival instead of the reference
# register's early and late arrivals. At the slow corner every port figure moves by about 0.09 ns, which the port
# check must find.
import argparse
import pathlib
import re
import sys

FIGURES = re.compile(r"^# mean arrival of (\S+) at its registers ([-0-9.]+) ns, at \S+ ([-0-9.]+) ns early and "
                     r"([-0-9.]+) ns late$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay) -clock (\S+)((?: -\w+)*) -(max|min) ([-0-9.]+) (.+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    arrivals = {}
    changed = 0
    lines = []
    for line in args.sdc.read_text().splitlines():
        figures = FIGURES.match(line)
        if figures:
            clock, mean, early, late = figures.groups()
            arrivals[clock] = (float(mean), float(early), float(late))
        delay = DELAY.match(line)
        if delay:
            command, clock, options, side, value, objects = delay.groups()
            mean, early, late = arrivals[clock]
            taken = late if (command, side) in {("set_input_delay", "max"), ("set_output_delay", "min")} else early
            shift = mean - taken if command == "set_input_delay" else taken - mean
            line = f"{command} -clock {clock}{options} -{side} {float(value) + shift:.3f} {objects}"
            changed += 1
        lines.append(line)
    if not arrivals or not changed:
        sys.exit(f"{args.sdc}: no arrival figures or no port delays found")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"{args.out}: {changed} port delays moved to the mean arrival of {' and '.join(sorted(arrivals))}")


if __name__ == "__main__":
    main()
