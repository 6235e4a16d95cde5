#!/usr/bin/env python3
"""Give each committed file the date of the commit that last changed it.

make judges a stage by the dates of its inputs. A new checkout dates every
file at the moment it was written, so every stage of a kept build folder
would look stale, while a file that kept its content should leave its stages
alone. This script sets the modification time of every tracked file whose
content matches HEAD to the time of the last commit that changed it; files
with local changes keep their own date, so they count as new. A stage is then
redone when the content of one of its inputs changed in a later commit, or
locally, and not because the checkout is new.

The Makefile runs it once at the start of each top-level make. Outside a git
checkout it says so and changes nothing.

Usage: commit_dates.py [--check FILE]   (--check prints FILE's date and stops)
"""

import os
import subprocess
import sys
import time


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True).stdout


def last_change_times():
    """Commit time of the last change of each path, walking history once."""
    times = {}
    current = None
    log = git("log", "--no-renames", "--format=commit-time %ct", "--name-only", "-z", "HEAD")
    for field in log.decode().split("\0"):
        field = field.lstrip("\n")
        if not field:
            continue
        if field.startswith("commit-time "):
            current = int(field.split()[1])
        elif current is None:
            raise SystemExit(f"commit dates: unparsed line in git log: {field!r}")
        elif field not in times:
            times[field] = current
    return times


def main():
    try:
        top = git("rev-parse", "--show-toplevel").decode().strip()
    except (OSError, subprocess.CalledProcessError):
        print("commit dates: not a git checkout; file dates kept", file=sys.stderr)
        return 0
    os.chdir(top)
    tracked = git("ls-files", "-z").split(b"\0")
    changed = set(git("diff", "--name-only", "-z", "HEAD").split(b"\0"))
    times = last_change_times()
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        name = sys.argv[2]
        print(name, time.strftime("%Y-%m-%d %H:%M:%S", time.gmtime(times[name])), "UTC")
        return 0
    moved = kept = 0
    for raw in tracked:
        if not raw:
            continue
        name = raw.decode()
        if raw in changed or name not in times or os.path.islink(name) or not os.path.isfile(name):
            kept += 1
            continue
        stamp = times[name]
        if int(os.stat(name).st_mtime) != stamp:
            os.utime(name, (stamp, stamp))
            moved += 1
    if moved:
        print(f"commit dates: {moved} files dated by their last commit, {kept} with local changes kept",
              file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
