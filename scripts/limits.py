import argparse
import fnmatch
import math
import sys


def bound(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"'{text}' is not NAME=VALUE")
    return name, float(value)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: unread line '{line.strip()}'")
            figures[words[0]] = words[1]
    if not figures:
        raise ValueError(f"{path} is empty")
    return figures


def judge(figures, limits):
    marks = {}
    problems = []
    for kind, (pattern, limit) in limits:
        names = [name for name in figures if fnmatch.fnmatchcase(name, pattern)]
        if not names:
            problems.append(f"no figure {pattern}")
        for name in names:
            try:
                value = float(figures[name])
            except ValueError:
                value = math.nan
            if not math.isfinite(value):
                marks[name] = f"{kind} {limit:g}  FAIL (no number)"
                problems.append(name)
            elif (kind == "at least" and value < limit) or (kind == "at most" and value > limit):
                marks[name] = f"{kind} {limit:g}  FAIL"
                problems.append(name)
            else:
                marks[name] = f"{kind} {limit:g}  pass"
    return marks, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--min", type=bound, action="append", default=[])
    parser.add_argument("--max", type=bound, action="append", default=[])
    parser.add_argument("--list", action="append", default=[], help="figures to show, all by default")
    parser.add_argument("--prior", type=int, default=0, help="exit status of the runs that made the files")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()
    limits = [("at least", item) for item in arguments.min] + [("at most", item) for item in arguments.max]

    lines = [arguments.title]
    failed = arguments.prior != 0
    if failed:
        lines.append(f"the runs that give these figures failed (exit status {arguments.prior})")
    for path in arguments.files:
        lines.append("")
        lines.append(path)
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            lines.append(f"  cannot read: {error}")
            failed = True
            continue
        marks, problems = judge(figures, limits)
        for name, value in figures.items():
            if arguments.list and name not in marks and not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.list):
                continue
            lines.append(f"  {name:<28} {value:>12}  {marks.get(name, '')}".rstrip())
        for problem in problems:
            if problem not in figures:
                lines.append(f"  {problem}: missing  FAIL")
        failed |= bool(problems)
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
