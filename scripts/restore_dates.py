#!/usr/bin/env python3
"""Source dates from the commits"""
# A new checkout dates every file now, so make would redo every stage of a
# build folder kept from before. Each committed file that is unchanged in
# the work tree takes the date of the last commit that changed it, so a
# stage is redone only when its inputs changed after it was built.

import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    root = git("rev-parse", "--show-toplevel").strip()
    os.chdir(root)
    changed = set(git("diff", "--name-only", "HEAD").split("\n"))
    changed |= set(git("ls-files", "--others", "--exclude-standard").split("\n"))
    tracked = set(git("ls-files").split("\n")) - {""}
    dated = {}
    when = None
    for line in git("log", "--format=@%ct", "--name-only", "--no-renames").split("\n"):
        if line.startswith("@"):
            when = int(line[1:])
        elif line and line not in dated:
            dated[line] = when
    restored = 0
    for path in tracked - changed:
        if path in dated and os.path.isfile(path) and not os.path.islink(path):
            if int(os.stat(path).st_mtime) != dated[path]:
                os.utime(path, (dated[path], dated[path]))
                restored += 1
    print(f"restore_dates: {restored} of {len(tracked)} files dated from their commits", file=sys.stderr)


if __name__ == "__main__":
    main()
