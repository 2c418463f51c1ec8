#!/usr/bin/env python3
# ===========================================================================
# disk_peak.py : peak disk use of the build during a run
# ===========================================================================
# Sign-off plants each fault in a copy of the project under /var/tmp, out
# of the build folder, so those copies are measured beside it. The report
# is rewritten after every sample, so that a run that is stopped still
# leaves its peak. SIGTERM ends it after one more sample.
#
#   disk_peak.py --build build --out build/signoff_disk.txt [--while PID]

import argparse
import glob
import os
import signal
import sys
import time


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


def used(path):
    info = os.statvfs(path)
    return (info.f_blocks - info.f_bfree) * info.f_frsize


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        pass
    return True


def clock(seconds):
    return time.strftime("%H:%M:%S", time.gmtime(seconds))


def gigabytes(value):
    return f"{value / 1e9:8.2f} GB"


def write(path, lines):
    with open(path + ".new", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--copies", default="/var/tmp/signoff-*")
    parser.add_argument("--every", type=float, default=10)
    parser.add_argument("--while", dest="pid", type=int, help="stop when this process has ended")
    args = parser.parse_args()

    build = os.path.realpath(args.build)
    if not os.path.isdir(build):
        print(f"disk_peak: no build folder {args.build}", file=sys.stderr)
        return 1

    ending = []
    signal.signal(signal.SIGTERM, lambda number, frame: ending.append(number))

    start = time.time()
    system_start = used(build)
    build_start = usage(build)
    peak = {"build": (0, start), "copies": (0, start), "together": (0, start), "system": (0, start)}
    samples = 0
    while True:
        now = time.time()
        figures = {"build": usage(build), "copies": sum(usage(path) for path in glob.glob(args.copies))}
        figures["together"] = figures["build"] + figures["copies"]
        figures["system"] = used(build) - system_start
        samples += 1
        for name, value in figures.items():
            if value > peak[name][0]:
                peak[name] = (value, now)
        last = bool(ending) or bool(args.pid) and not alive(args.pid)

        write(args.out, [
            f"folder           {args.build} ({build})",
            f"started          {time.strftime('%Y-%m-%d %H:%M:%S UTC', time.gmtime(start))}",
            f"{'ended' if last else 'running':<16} {clock(now)}, after {(now - start) / 60:.1f} min"
            f" ({samples} samples every {args.every:g} s)",
            f"build at start   {gigabytes(build_start)}",
            f"build now        {gigabytes(figures['build'])}",
            f"build peak       {gigabytes(peak['build'][0])} at {clock(peak['build'][1])}",
            f"copies peak      {gigabytes(peak['copies'][0])} at {clock(peak['copies'][1])} ({args.copies})",
            f"together peak    {gigabytes(peak['together'][0])} at {clock(peak['together'][1])}",
            f"file system rise {gigabytes(peak['system'][0])} at {clock(peak['system'][1])} (every process on it)",
        ])
        if last:
            return 0

        while not ending and time.time() < now + args.every:
            time.sleep(0.5)


if __name__ == "__main__":
    sys.exit(main())
