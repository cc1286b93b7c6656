import argparse
import filecmp
import hashlib
import json
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    arguments = parser.parse_args()

    try:
        with open(os.path.join(arguments.signoff, "report.json")) as handle:
            inputs = json.load(handle).get("inputs", {})
        with open(arguments.layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
    except (OSError, ValueError) as error:
        print(f"no sign-off parasitics to use: {error}")
        return 1
    if inputs.get(os.path.normpath(arguments.layout)) != digest:
        print(f"sign-off's parasitics in {arguments.signoff} are not from the present {arguments.layout}")
        return 1
    sources = [os.path.join(arguments.signoff, "parasitics", corner.upper() + ".spef") for corner in arguments.corners]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        print(f"sign-off left no {' '.join(missing)}")
        return 1

    # The corners often share one extraction, which is then copied once.
    copied = {}
    for corner, source in zip(arguments.corners, sources):
        target = os.path.join(arguments.out, corner + ".spef")
        if os.path.lexists(target):
            os.remove(target)
        same = next((name for path, name in copied.items() if filecmp.cmp(path, source, shallow=False)), None)
        if same:
            os.symlink(same, target)
        else:
            shutil.copyfile(source, target)
            copied[source] = corner + ".spef"
        print(f"{target} from {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
