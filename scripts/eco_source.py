"""Copy of the rtl, benches and design files with the eco's patches applied.

The design files of the copy name the copied sources, so that a sign-off configuration and
the simulator read the patched design from the build folder.
"""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

COPIED = ["rtl", "tb", "designs", "models"]


def relocate(value, prefix):
    if isinstance(value, str) and value.split("/")[0] in COPIED:
        return f"{prefix}/{value}"
    if isinstance(value, list):
        return [relocate(item, prefix) for item in value]
    if isinstance(value, dict):
        return {key: relocate(item, prefix) for key, item in value.items()}
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("patches", nargs="+")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(folder, out / folder)

    for patch in arguments.patches:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(out), "-i", str(pathlib.Path(patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"{patch} does not apply:\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    for design in sorted((out / "designs").glob("*.json")):
        data = json.loads(design.read_text())
        design.write_text(json.dumps(relocate(data, arguments.out), indent=2) + "\n")


if __name__ == "__main__":
    main()
