#!/usr/bin/env python3
import json
import shutil
import subprocess
import sys
from pathlib import Path

# With --reverse the patches are taken out again, in the opposite order, which gives the
# sources of the release before them. --plant PATCH then applies a fault written for that
# release's lines.
arguments = sys.argv[1:]
reverse = "--reverse" in arguments
arguments = [argument for argument in arguments if argument != "--reverse"]
plant = None
if "--plant" in arguments:
    at = arguments.index("--plant")
    plant = Path(arguments[at + 1]).resolve()
    del arguments[at:at + 2]
out = Path(arguments[0])
patches = [Path(name).resolve() for name in arguments[1:]]
if reverse:
    patches.reverse()

for name in ("rtl", "tb", "design.json"):
    target = out / name
    if target.is_dir():
        shutil.rmtree(target)
    elif target.exists():
        target.unlink()
out.mkdir(parents=True, exist_ok=True)
shutil.copytree("rtl", out / "rtl")
shutil.copytree("tb", out / "tb")
shutil.copy("design.json", out / "design.json")

# a patch that does not apply cleanly stops the copy
for patch in patches:
    direction = ["-R"] if reverse else []
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "--force", *direction, "-i", str(patch)],
                            cwd=out, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{patch.name} does not {'reverse' if reverse else 'apply'}:\n{result.stdout}{result.stderr}")
    print(f"{'reversed' if reverse else 'applied'} {patch.name}")

if plant is not None:
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "--force", "-i", str(plant)],
                            cwd=out, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"{plant.name} does not apply:\n{result.stdout}{result.stderr}")
    print(f"planted {plant.name}")

# rtl and tb paths point into the copy; documents and flow settings stay those of the checkout
design = json.loads((out / "design.json").read_text())


def moved(path):
    return str(out / path) if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
(out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
