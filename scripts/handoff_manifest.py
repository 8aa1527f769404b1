"""Manifest of the hand-off folder: each view, its size and SHA-256, the make target that made it and a
note, under the commit that the views were built from.

python3 scripts/handoff_manifest.py VIEWS_TSV FOLDER MANIFEST
"""

import hashlib
import os
import subprocess
import sys

views_path, folder, manifest_path = sys.argv[1:4]


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


commit = git("rev-parse", "HEAD")
changed = git("status", "--porcelain", "--untracked-files=no")

rows = []
with open(views_path) as views:
    for line in views:
        if not line.strip():
            continue
        name, target, note = line.rstrip("\n").split("\t")
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            sys.exit("handoff_manifest: %s is missing" % path)
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        rows.append((name, os.path.getsize(path), digest.hexdigest(), target, note))

listed = {row[0] for row in rows} | {os.path.basename(manifest_path)}
strays = sorted(set(os.listdir(folder)) - listed)
if strays:
    sys.exit("handoff_manifest: %s holds files that no rule lists: %s" % (folder, " ".join(strays)))

with open(manifest_path, "w") as manifest:
    manifest.write("# Hand-off views of mse_top, built by make from commit %s%s\n"
                   % (commit, " with uncommitted changes to tracked files" if changed else ""))
    manifest.write("file\tbytes\tsha256\tmake target\tnote\n")
    for row in rows:
        manifest.write("%s\t%d\t%s\t%s\t%s\n" % row)
print("handoff_manifest: %d views at %s" % (len(rows), commit[:12]))
