import argparse
import glob
import os
import re
import sys


def commands(path):
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        for command in line.split(";"):
            command = command.strip()
            if command.startswith("#"):
                break
            if command:
                yield command


def limiting(sdc_dir):
    sdcs = sorted(glob.glob(os.path.join(sdc_dir, "*.sdc")))
    sources = {}
    limited = set()
    for path in sdcs:
        sources[path] = []
        for command in commands(path):
            words = command.split()
            if re.search(r"\bset_max_transition\b", command) and "-clock_path" in words:
                limited.add(path)
            if "source" in words:
                sources[path].append(os.path.basename(words[-1].strip("]")))
    # An SDC that sources a limited one is limited too.
    grown = True
    while grown:
        grown = False
        for path, names in sources.items():
            if path not in limited and any(os.path.basename(other) in names for other in limited):
                limited.add(path)
                grown = True
    return sdcs, sorted(limited)


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unread line '{line.strip()}'")
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prior", type=int, default=0, help="exit status of the timing sessions")
    arguments = parser.parse_args()

    sdcs, limited = limiting(arguments.sdc_dir)
    lines = ["clock-pin slew against the SDCs' set_max_transition -clock_path"]
    failed = arguments.prior != 0
    if failed:
        lines.append(f"the timing sessions failed (exit status {arguments.prior})")
    if not sdcs:
        lines.append(f"no SDC found in {arguments.sdc_dir}")
        failed = True
    elif not limited:
        lines.append(f"no SDC in {arguments.sdc_dir} limits clock-pin slew "
                     f"(none of {len(sdcs)} sets set_max_transition -clock_path), so there is nothing to check")
    for path in limited:
        level, mode = os.path.basename(path).split(".")[:2]
        for corner in arguments.corners:
            figures_path = os.path.join(arguments.timing, level, f"{mode}-{corner}.txt")
            try:
                figures = read_figures(figures_path)
            except (OSError, ValueError) as error:
                lines.append(f"{level} {mode} {corner}: cannot read {figures_path} ({error})  FAIL")
                failed = True
                continue
            limits = int(figures.get("clock_slew_limits", "0"))
            if limits == 0:
                lines.append(f"{level} {mode} {corner}: the timer saw no clock-path limit from {os.path.basename(path)}  FAIL")
                failed = True
            for name in sorted(figures):
                match = re.match(r"^(.+)_clock_slew_over$", name)
                if not match:
                    continue
                clock = match.group(1)
                over = int(figures[name])
                worst = figures.get(f"{clock}_clock_slew_max_ps", "?")
                limit = figures.get(f"{clock}_clock_slew_limit_ps", "?")
                result = "pass" if over == 0 else "FAIL"
                failed |= over != 0
                lines.append(f"{level} {mode} {corner}: {clock} worst {worst} ps, limit {limit} ps, {over} pins over  {result}")
    lines.append("")
    lines.append("FAIL" if failed else "PASS")
    report = "\n".join(lines) + "\n"
    with open(arguments.report, "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
