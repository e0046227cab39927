#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

STAGES = {
    "floorplan": "1_floorplan", "floorplan_square": "1_floorplan", "gpl": "2_gpl", "stitch": "3_stitch",
    "spares": "3_spares", "place": "4_place", "leakage": "4_leakage", "cts": "5_cts", "grt": "6_grt",
    "route": "7_route", "eco": "8_eco", "final": "final", "eco_metal": "eco_metal",
    "views": "views", "handoff_sdc": "views",
}
# a recipe's shell names the tools that it starts, so it is left to them
SHELLS = {"bash", "sh", "dash", "make", "flock", "timeout", "env"}
ORDER = ["synthesis", "1_floorplan", "2_gpl", "3_stitch", "3_spares", "4_place", "4_leakage", "5_cts",
         "6_grt", "7_route", "8_eco", "final", "eco_metal", "views", "gds", "equivalence", "simulations"]


def read_samples(path):
    processes = {}
    samples = defaultdict(dict)
    memory = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if row["kind"] == "mem":
                memory[float(row["time"])] = int(row["rss_kb"])
                continue
            key = (int(row["pid"]), int(row["start"]))
            if row["kind"] == "proc":
                environment = dict(entry.split("=", 1) for entry in row["env"].split(";") if "=" in entry)
                processes[key] = {"ppid": int(row["ppid"]), "comm": row["comm"], "cwd": row["cwd"],
                                  "env": environment, "argv": row["argv"], "cpu": {}}
            elif row["kind"] == "rss" and key in processes:
                time = float(row["time"])
                samples[time][key] = int(row["rss_kb"])
                processes[key]["ppid"] = int(row["ppid"])
                processes[key]["cpu"][time] = float(row["cpu_s"])
    return processes, samples, memory


# build/ is a symlink, so a folder is named the same whichever way it was reached
def project_path(path, cwd):
    return os.path.realpath(os.path.join(cwd, path)) if path else ""


def signoff_run(process):
    if process["comm"] in SHELLS:
        return None
    words = process["argv"].split()
    index = next((position for position, word in enumerate(words[:-1])
                  if os.path.basename(word) == "signoff" and words[position + 1] == "run"), None)
    if index is None:
        return None
    rest = words[index + 2:]
    config = next((word for word in rest if word.endswith(".toml")), "")
    if not config:
        return None
    options = {}
    for flag in ("--only", "--out", "--early"):
        if flag in rest and rest.index(flag) + 1 < len(rest):
            options[flag] = rest[rest.index(flag) + 1]
    name = os.path.splitext(os.path.basename(config))[0]
    try:
        with open(os.path.join(process["cwd"], config)) as file:
            for line in file:
                if line.startswith("["):
                    break
                found = re.match(r'\s*name\s*=\s*"([^"]+)"', line)
                if found:
                    name = found.group(1)
                    break
    except OSError:
        pass
    if "--early" in options:
        name += ".early"
    out = options.get("--out") or os.path.join("build/signoff", name)
    label = name
    if "--out" in options:
        label += " --out " + options["--out"]
    if "--only" in options:
        label += " --only " + options["--only"]
    if "--early" in options:
        label += " --early"
    return {"label": label, "out": project_path(out, process["cwd"]), "name": name}


def own_label(process):
    if process["comm"] in SHELLS:
        return None
    argv = process["argv"]
    environment = process["env"]
    build = environment.get("BUILD", "")
    found = re.search(r"(?:^|[ /])flow/(\w+)\.tcl\b", argv)
    if found and found.group(1) in STAGES:
        return build or "?", STAGES[found.group(1)]
    # synthesis and equivalence are known by the variables that make gives them
    if environment.get("SYNTH_REPORTS"):
        folder = environment["SYNTH_REPORTS"].rstrip("/")
        return (os.path.dirname(folder) if folder.endswith("/synth") else folder), "synthesis"
    if environment.get("EQ_NETLIST"):
        return build or "?", "equivalence"
    if "tests/gate/run_check.sh" in argv:
        log = argv.split("tests/gate/run_check.sh", 1)[1].split()
        folder = log[1].split("/sim/")[0] if len(log) > 1 and "/sim/" in log[1] else build or "?"
        return folder, "simulations"
    if re.search(r"\bklayout\b", argv):
        script = re.search(r"scripts/(\w+)\.py", argv)
        name = script.group(1) if script else "klayout"
        return build or "?", "gds" if name == "stream_gds" else name
    found = re.search(r"(?:^|[ /])scripts/(\w+)\.(tcl|py)\b", argv)
    if found and not argv.startswith("python3 scripts/resource_"):
        return environment.get("LAYOUT", build).split("/final")[0] or "?", found.group(1)
    return None


def check_of(process, out):
    for text in (process["cwd"], process["argv"]):
        for prefix in {out, out.replace(os.path.realpath("build"), "build")}:
            found = re.search(re.escape(prefix) + r"/(\w+)", text)
            if found:
                return found.group(1)
    return "signoff itself"


def attribute(processes):
    labels = {}
    by_pid = defaultdict(list)
    for key in processes:
        by_pid[key[0]].append(key)

    def parent(key):
        candidates = [other for other in by_pid.get(processes[key]["ppid"], []) if other[1] <= key[1]]
        return max(candidates, key=lambda other: other[1]) if candidates else None

    runs = {key: signoff_run(process) for key, process in processes.items()}
    for key, process in processes.items():
        chain = []
        current = key
        while current is not None and current not in chain:
            chain.append(current)
            current = parent(current)
        outer = next((member for member in reversed(chain) if runs[member]), None)
        if outer is not None:
            run = runs[outer]
            labels[key] = ("signoff " + run["label"], check_of(process, run["out"]), run)
            continue
        for member in chain:
            found = own_label(processes[member])
            if found:
                group = found[0]
                if group == "?":
                    group = next((processes[other]["env"]["BUILD"] for other in chain
                                  if processes[other]["env"].get("BUILD")), "?")
                labels[key] = (group, found[1], None)
                break
        else:
            labels[key] = ("other", process["comm"], None)
    return labels


def short(text):
    for root in (os.path.realpath("build"), os.path.abspath("build")):
        text = text.replace(root + "/", "build/")
    return text


def main():
    parser = argparse.ArgumentParser(description="wall time and peak memory by stage and check")
    parser.add_argument("samples", help="TSV of scripts/resource_sampler.py")
    parser.add_argument("--interval", type=float, default=2.0)
    options = parser.parse_args()

    processes, samples, memory = read_samples(options.samples)
    labels = attribute(processes)
    times = sorted(samples)
    if not times:
        print("resources: FAIL, no samples in " + options.samples)
        return 1

    peak = defaultdict(int)
    busy = defaultdict(set)
    group_peak = defaultdict(int)
    total_peak = (0, 0.0)
    for time in times:
        sums = defaultdict(int)
        groups = defaultdict(int)
        for key, rss in samples[time].items():
            group, item, _ = labels[key]
            sums[(group, item)] += rss
            groups[group] += rss
            busy[(group, item)].add(time)
        for label, value in sums.items():
            peak[label] = max(peak[label], value)
        for group, value in groups.items():
            group_peak[group] = max(group_peak[group], value)
        total = sum(samples[time].values())
        if total > total_peak[0]:
            total_peak = (total, time)

    cpu = defaultdict(float)
    for key, process in processes.items():
        if process["cpu"]:
            ordered = sorted(process["cpu"])
            cpu[labels[key][:2]] += process["cpu"][ordered[-1]] - (process["cpu"][ordered[0]] if len(ordered) > 1 else 0)

    reported = {}
    for key, (group, item, run) in labels.items():
        if run and group not in reported:
            reported[group] = {}
            try:
                with open(os.path.join(run["out"], "report.json")) as file:
                    checks = json.load(file).get("checks", {})
                reported[group] = {name: check.get("seconds") for name, check in checks.items()}
            except (OSError, ValueError):
                pass

    def rank(label):
        group, item = label
        signoff = group.startswith("signoff ")
        position = ORDER.index(item) if item in ORDER else len(ORDER)
        return (signoff, group, position, item)

    gb = 1024 * 1024
    print(f"samples {os.path.basename(options.samples)}: {len(times)} samples every {options.interval:g} s, "
          f"{times[-1] - times[0] + options.interval:.0f} s in all")
    print("wall s: time with a live process; report s: the check's seconds in the run's report.json")
    row = "  {:<28} {:>8} {:>8} {:>9} {:>9}"
    last_group = None
    for label in sorted(peak, key=rank):
        group, item = label
        if group != last_group:
            print()
            print(f"{short(group)}: peak {group_peak[group] / gb:.2f} GB")
            print(row.format("stage or check", "wall s", "peak GB", "cpu s", "report s"))
        last_group = group
        seconds = len(busy[label]) * options.interval
        report = reported.get(group, {}).get(item)
        report_text = f"{report:.1f}" if isinstance(report, (int, float)) else ""
        print(row.format(item[:28], f"{seconds:.0f}", f"{peak[label] / gb:.2f}", f"{cpu[label]:.0f}", report_text))
    for group, checks in sorted(reported.items()):
        silent = [name for name in checks if (group, name) not in peak]
        if silent:
            print(f"{short(group)}: checks with no process of their own: "
                  + ", ".join(f"{name} {checks[name]} s" for name in silent))
    print()
    print(f"peak of the sum over every sampled process: {total_peak[0] / gb:.2f} GB, "
          f"{total_peak[1] - times[0]:.0f} s after the start")
    if memory:
        print(f"peak of the machine's memory in use (MemTotal - MemAvailable): {max(memory.values()) / gb:.2f} GB")
    return 0


if __name__ == "__main__":
    sys.exit(main())
