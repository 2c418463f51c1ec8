#!/usr/bin/env python3
# ===========================================================================
# disk_need.py : free space against a run's measured need
# ===========================================================================
# The need is the peak that a whole run adds, in the build folder and in
# sign-off's planted copies of the project. Folders named by --reused are
# refilled by the run, so their present size counts as free. Where the
# copies' folder lies on another file system, each side is held to its own
# share.
#
#   disk_need.py --build build --need-gb 40 --copies /var/tmp --copies-gb 3 \
#                [--reused build/trf_tile build/signoff ...]

import argparse
import os
import sys

GB = 1e9


def usage(path):
    """Bytes on disk under path, each inode once."""
    total = 0
    seen = set()
    for root, folders, files in os.walk(path):
        for name in folders + files:
            try:
                info = os.lstat(os.path.join(root, name))
            except OSError:
                continue
            if (info.st_dev, info.st_ino) not in seen:
                seen.add((info.st_dev, info.st_ino))
                total += info.st_blocks * 512
    return total


def free(path):
    info = os.statvfs(path)
    return info.f_bavail * info.f_frsize


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--need-gb", type=float, required=True, help="peak added to the build folder")
    parser.add_argument("--copies", default="/var/tmp", help="where sign-off plants its copies")
    parser.add_argument("--copies-gb", type=float, default=0.0, help="peak of the planted copies")
    parser.add_argument("--reused", nargs="*", default=[], help="folders that the run empties or refills")
    args = parser.parse_args()

    if args.need_gb <= 0 or args.copies_gb < 0:
        print(f"disk_need: FAIL, a need of {args.need_gb:g} GB and {args.copies_gb:g} GB of copies cannot be judged")
        return 1
    for path in (args.build, args.copies):
        if not os.path.isdir(path):
            print(f"disk_need: FAIL, no folder {path}")
            return 1

    build = os.path.realpath(args.build)
    reused = sum(usage(path) for path in args.reused if os.path.isdir(path))
    sides = {build: [args.need_gb * GB, args.build]}
    if os.stat(args.copies).st_dev == os.stat(build).st_dev:
        sides[build][0] += args.copies_gb * GB
        sides[build][1] += f" with the copies in {args.copies}"
    else:
        sides[args.copies] = [args.copies_gb * GB, args.copies]

    short = False
    for path, (need, label) in sides.items():
        room = free(path) + (reused if path == build else 0)
        verdict = "PASS" if room >= need else "FAIL"
        short |= verdict == "FAIL"
        print(f"disk_need: {label} needs {need / GB:.1f} GB, {room / GB:.1f} GB free"
              + (f" (of it {reused / GB:.1f} GB in folders that the run refills)" if path == build and reused else "")
              + f": {verdict}")
    if short:
        print("disk_need: not enough free disk for this run; free some space, or empty old build folders, and start again")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
