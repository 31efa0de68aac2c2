"""Copy the frozen sources that the ECO patches touch under build/, patch them, and write the ECO's design file."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", default="designs/jenc.json")
parser.add_argument("--out", default="build/eco")
parser.add_argument("patches", nargs="+")
args = parser.parse_args()

source_root = os.path.join(args.out, "src")
shutil.rmtree(source_root, ignore_errors=True)
os.makedirs(source_root)

# Files each patch touches
touched = {}
for patch in args.patches:
    for line in open(patch):
        found = re.match(r"^\+\+\+ b/(\S+)", line)
        if found and found.group(1) not in touched:
            touched[found.group(1)] = patch
for path, patch in touched.items():
    if not os.path.isfile(path):
        sys.exit("FAIL  %s patches %s, which is not in the checkout" % (patch, path))
    os.makedirs(os.path.dirname(os.path.join(source_root, path)), exist_ok=True)
    shutil.copyfile(path, os.path.join(source_root, path))

# Each patch must apply exactly, with no fuzz and no offset, since a hunk that lands elsewhere would change
# another part of the frozen source than the one reviewed.
for patch in args.patches:
    result = subprocess.run(["patch", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", source_root,
                             "-i", os.path.abspath(patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or re.search(r"offset|fuzz|FAILED|reversed", result.stdout + result.stderr):
        print(result.stderr, end="")
        sys.exit("FAIL  %s does not apply cleanly to the frozen sources" % patch)

# Design file
# The same design with every patched file named by its copy, and every other file as it is.
design = json.load(open(args.design))
def patched(path):
    return os.path.join(source_root, path) if path in touched else path
design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
if design.get("model"):
    design["model"] = patched(design["model"])
with open(os.path.join(args.out, os.path.basename(args.design)), "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print("patched %d files: %s" % (len(touched), " ".join(touched)))
