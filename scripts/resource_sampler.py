#!/usr/bin/env python3
import argparse
import os
import signal
import sys
import time

ENVIRONMENT_KEYS = ("BUILD", "GRADE", "REVISION", "DERIVATIVE", "ECO_PATCH", "SYNTH_REPORTS", "LAYOUT", "SIM_DIR")
COLUMNS = ("kind", "time", "pid", "ppid", "start", "rss_kb", "cpu_s", "comm", "cwd", "env", "argv")
TICKS = os.sysconf("SC_CLK_TCK")
PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def clean(text, limit=600):
    return text.replace("\t", " ").replace("\n", " ")[:limit]


def read_stat(pid):
    with open(f"/proc/{pid}/stat") as file:
        text = file.read()
    comm = text[text.index("(") + 1:text.rindex(")")]
    fields = text[text.rindex(")") + 2:].split()
    ppid = int(fields[1])
    cpu = (int(fields[11]) + int(fields[12])) / TICKS
    start = int(fields[19])
    rss_kb = int(fields[21]) * PAGE_KB
    return comm, ppid, start, cpu, rss_kb


def read_details(pid):
    try:
        with open(f"/proc/{pid}/cmdline", "rb") as file:
            argv = file.read().rstrip(b"\0").replace(b"\0", b" ").decode(errors="replace")
    except OSError:
        argv = ""
    try:
        cwd = os.readlink(f"/proc/{pid}/cwd")
    except OSError:
        cwd = ""
    found = []
    try:
        with open(f"/proc/{pid}/environ", "rb") as file:
            for entry in file.read().split(b"\0"):
                key, _, value = entry.decode(errors="replace").partition("=")
                if key in ENVIRONMENT_KEYS:
                    found.append(f"{key}={value}")
    except OSError:
        pass
    return clean(cwd, 300), clean(";".join(found), 600), clean(argv)


def memory_used_kb():
    values = {}
    with open("/proc/meminfo") as file:
        for line in file:
            key, _, rest = line.partition(":")
            values[key] = int(rest.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def main():
    parser = argparse.ArgumentParser(description="samples the memory of a run's processes every few seconds")
    parser.add_argument("--out", required=True, help="TSV file, written afresh")
    parser.add_argument("--pid", type=int, help="root of the run: its tree is sampled, and sampling stops when it exits")
    parser.add_argument("--cwd", action="append", default=[],
                        help="also sample processes working under this folder (repeatable)")
    parser.add_argument("--interval", type=float, default=2.0)
    options = parser.parse_args()
    if options.pid is None and not options.cwd:
        parser.error("give --pid, --cwd or both")
    folders = [os.path.realpath(folder) for folder in options.cwd]

    stopping = []
    signal.signal(signal.SIGTERM, lambda *_: stopping.append(1))
    signal.signal(signal.SIGINT, lambda *_: stopping.append(1))

    known = set()
    chosen = set()
    out = open(options.out, "w", buffering=1)
    out.write("\t".join(COLUMNS) + "\n")
    while True:
        now = time.time()
        root_alive = options.pid is not None and os.path.exists(f"/proc/{options.pid}")
        table = {}
        for name in os.listdir("/proc"):
            if not name.isdigit():
                continue
            pid = int(name)
            try:
                table[pid] = read_stat(pid)
            except (OSError, ValueError, IndexError):
                continue

        # the root's tree, processes seen before, and those in the folders
        children = {}
        for pid, (_, ppid, _, _, _) in table.items():
            children.setdefault(ppid, []).append(pid)
        wanted = set()
        if root_alive and options.pid in table:
            pending = [options.pid]
            while pending:
                pid = pending.pop()
                wanted.add(pid)
                pending.extend(children.get(pid, []))
        for pid, (_, _, start, _, _) in table.items():
            if (pid, start) in chosen:
                wanted.add(pid)
        if folders:
            for pid in table:
                if pid in wanted or pid == os.getpid():
                    continue
                try:
                    cwd = os.readlink(f"/proc/{pid}/cwd")
                except OSError:
                    continue
                if any(cwd == folder or cwd.startswith(folder + "/") for folder in folders):
                    pending = [pid]
                    while pending:
                        member = pending.pop()
                        wanted.add(member)
                        pending.extend(children.get(member, []))
        wanted.discard(os.getpid())

        stamp = f"{now:.1f}"
        for pid in sorted(wanted):
            if pid not in table:
                continue
            comm, ppid, start, cpu, rss_kb = table[pid]
            chosen.add((pid, start))
            if (pid, start) not in known:
                known.add((pid, start))
                cwd, environment, argv = read_details(pid)
                out.write("\t".join(("proc", stamp, str(pid), str(ppid), str(start), "", "",
                                     clean(comm, 40), cwd, environment, argv)) + "\n")
            out.write("\t".join(("rss", stamp, str(pid), str(ppid), str(start), str(rss_kb),
                                 f"{cpu:.1f}", "", "", "", "")) + "\n")
        out.write("\t".join(("mem", stamp, "", "", "", str(memory_used_kb()), "", "", "", "", "")) + "\n")

        live = {(pid, table[pid][2]) for pid in table}
        chosen &= live
        if stopping or (options.pid is not None and not root_alive):
            break
        time.sleep(max(0.1, options.interval - (time.time() - now)))
    out.close()


if __name__ == "__main__":
    sys.exit(main())
