#!/usr/bin/env python3
# Hand-off folder and manifest

import argparse
import datetime
import hashlib
import os
import shutil
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("views", nargs="+", help="NAME:SOURCE:LOG, with LOG empty for a committed file")
parser.add_argument("--target", default="handoff")
parser.add_argument("--since", help="SHA-256 and name of each view of an earlier release, with its name after a '#' on the first line")
arguments = parser.parse_args()

views = []
for view in arguments.views:
    parts = view.split(":")
    if len(parts) != 3 or not parts[0] or not parts[1]:
        sys.exit(f"handoff: cannot read the view {view}, which must be NAME:SOURCE:LOG")
    views.append(parts)
missing = [path for _, source, log in views for path in (source, log) if path and not os.path.isfile(path)]
if missing:
    sys.exit("handoff: missing " + " ".join(sorted(set(missing))))

commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain", "--untracked-files=no")
tree = "clean" if not changes else f"with {len(changes.splitlines())} uncommitted changes to tracked files"

# Copy each view, and each stage log once
shutil.rmtree(arguments.folder, ignore_errors=True)
os.makedirs(os.path.join(arguments.folder, "logs"))
rows, logs = [], {}
for name, source, log in views:
    print(f"handoff: {name} from {source}")
    shutil.copyfile(source, os.path.join(arguments.folder, name))
    if log and log not in logs:
        logs[log] = os.path.join("logs", log.replace("build/", "", 1).replace("/", "_"))
        shutil.copyfile(log, os.path.join(arguments.folder, logs[log]))
    rows.append((name, sha256(os.path.join(arguments.folder, name)), source, logs.get(log, "committed")))

# Compare each view with the earlier release
earlier, release = {}, ""
if arguments.since:
    with open(arguments.since) as file:
        for line in file:
            if line.startswith("#"):
                release = release or line[1:].strip().split(" (")[0].removeprefix("Hand-off views of ")
                continue
            digest, name = line.split()
            earlier[name] = digest
    if not earlier:
        sys.exit(f"handoff: no views in {arguments.since}")
    missing = sorted(set(earlier) - {name for name, *_ in rows})
    if missing:
        sys.exit(f"handoff: views of {release} missing now: " + " ".join(missing))


def since(name, digest):
    if not earlier:
        return ""
    if name not in earlier:
        return "new"
    return "same" if earlier[name] == digest else "changed"


# Write the manifest, with the commit and the stage log of each view, and whether it changed since
# the earlier release
lines = [
    f"made by    make {arguments.target}",
    f"commit     {commit} ({tree})",
    f"written    {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
]
if earlier:
    lines += [f"since      {release}: {sum(since(n, d) == 'same' for n, d, *_ in rows)} views the same, "
              f"{sum(since(n, d) == 'changed' for n, d, *_ in rows)} changed, {sum(since(n, d) == 'new' for n, d, *_ in rows)} new"]
lines += [
    "",
    f"{'file':<34} {'sha256':<64}  {'since':<8} {'source':<40} stage log",
]
lines += [f"{name:<34} {digest}  {since(name, digest) or '-':<8} {source:<40} {log}" for name, digest, source, log in rows]
lines += [""]
lines += [f"{path:<34} {sha256(os.path.join(arguments.folder, path))}  {source}" for source, path in logs.items()]
with open(os.path.join(arguments.folder, "manifest.txt"), "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"handoff: {len(rows)} views and {len(logs)} logs in {arguments.folder}, commit {commit[:12]} ({tree})")
if earlier:
    for kind in ("changed", "same", "new"):
        names = [name for name, digest, *_ in rows if since(name, digest) == kind]
        print(f"handoff: {kind} since {release}: {len(names)} views" + (": " + " ".join(names) if names else ""))
