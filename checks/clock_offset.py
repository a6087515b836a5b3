#!/usr/bin/env python3
"""usage: clock_offset.py RUN [OUT], with RUN a sign-off output folder such as build/signoff/rob_top"""

import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORNERS = ["SS", "FF"]
MODE = "func"
TOLERANCE_PS = 0.5
HERE = os.path.dirname(os.path.abspath(__file__))


def quoted(text):
    return re.findall(r'"([^"]*)"', text)


def session_settings(folder):
    found = {}
    with open(os.path.join(folder, "sta.tcl")) as script:
        for line in script:
            match = re.match(r"set ::so::(odb|libs|spef|sdc|vars|root) (.*)$", line.strip())
            if match:
                found[match.group(1)] = quoted(match.group(2))
    for key in ("odb", "libs", "spef", "sdc", "vars", "root"):
        if key not in found:
            raise SystemExit(f"clock offset: {folder}/sta.tcl does not name its {key}")
    for key in ("odb", "spef", "root"):
        found[key] = found[key][0]
    return found


def tcl_list(values):
    return " ".join("{" + value + "}" for value in values)


# the run's own timing lists the worst path of each endpoint only, so a path between the domains that
# is not the worst at its endpoint is missing there. these counts are only compared with the session's.
def signoff_crossings(folder):
    clocks = {}
    ends = []
    worst = {}
    with open(os.path.join(folder, "sta.tsv")) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
            elif fields[0] == "slack" and fields[2] in ("setup", "hold") and fields[3] == "0":
                ends.append((fields[1], float(fields[4]) * 1000, fields[5], fields[6]))
            elif fields[0] == "worst":
                worst[fields[1]] = float(fields[2]) * 1000
    crossings = {}
    for side, slack, end, start in ends:
        launch = clocks.get(start.rsplit("/", 1)[0])
        capture = clocks.get(end.rsplit("/", 1)[0])
        if launch and capture and launch != capture:
            key = (launch, capture, side)
            count, least = crossings.get(key, (0, None))
            crossings[key] = (count + 1, slack if least is None else min(least, slack))
    return crossings, worst


def time_corner(run, corner, out):
    folder = os.path.join(run, "timing", MODE, corner)
    settings = session_settings(folder)
    setting = os.path.join(out, f"setting_{corner}.tcl")
    with open(setting, "w") as file:
        file.write(" ".join([
            "odb", "{" + settings["odb"] + "}",
            "libs", "{" + tcl_list(settings["libs"]) + "}",
            "spef", "{" + settings["spef"] + "}",
            "sdc", "{" + tcl_list(settings["sdc"]) + "}",
            "vars", "{" + tcl_list(settings["vars"]) + "}",
            "root", "{" + settings["root"] + "}"]) + "\n")
    result = os.path.join(out, f"paths_{corner}.txt")
    log = os.path.join(out, f"sta_{corner}.log")
    environment = dict(os.environ, OFFSET_SETTING=os.path.abspath(setting), OFFSET_RESULT=os.path.abspath(result))
    with open(log, "w") as output:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(HERE, "clock_offset.tcl")],
                                stdout=output, stderr=subprocess.STDOUT, env=environment).returncode
    if status or not os.path.exists(result):
        return corner, None, f"the session failed, see {log}"
    timed = {"worst": {}, "path": {}, "count": {}, "files": (settings["odb"], settings["spef"])}
    with open(result) as file:
        for line in file:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            words = [word.strip("{}") for word in words]
            if words[0] == "worst":
                timed["worst"][words[1]] = float(words[2])
            elif words[0] == "path":
                timed["path"][tuple(words[1:4])] = (float(words[4]), words[5], words[6])
            elif words[0] == "count":
                timed["count"][tuple(words[1:4])] = int(words[4])
    return corner, timed, None


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    run = sys.argv[1].rstrip("/")
    with open(os.path.join(run, "report.json")) as file:
        report = json.load(file)
    out = sys.argv[2] if len(sys.argv) == 3 else os.path.join("build", "clock_offset", report["name"])
    os.makedirs(out, exist_ok=True)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(lambda corner: time_corner(run, corner, out), CORNERS))

    database = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
    lines = [f"sign-off run {report['name']} in {run}, verdict {report['verdict']}, "
             f"database {', '.join(database) or 'not named'}", ""]
    failures = []
    timed = {}
    for corner, values, problem in results:
        if problem:
            failures.append(f"{corner}: {problem}")
            continue
        timed[corner] = values
        held, worst = signoff_crossings(os.path.join(run, "timing", MODE, corner))
        for side in ("max", "min"):
            difference = abs(values["worst"][side] - worst[side])
            if difference > TOLERANCE_PS:
                failures.append(f"{corner} {side}: worst slack {values['worst'][side]:.1f} ps here, "
                                f"{worst[side]:.1f} ps in the sign-off")
        lines.append(f"{corner}: timed from {values['files'][0]} with {values['files'][1]}")
        lines.append(f"  worst slack {values['worst']['max']:.1f} ps setup and {values['worst']['min']:.1f} ps hold, "
                     f"{worst['max']:.1f} and {worst['min']:.1f} ps in the sign-off")
        for (launch, capture, side), (count, least) in sorted(held.items()):
            lines.append(f"  the sign-off lists {count} endpoints whose worst {'setup' if side == 'max' else 'hold'} "
                         f"path runs from {launch} to {capture}, worst {least:.1f} ps")

    lines += ["", "paths between the domains, worst slack by endpoint (ps)",
              f"  {'corner':6} {'check':5} {'from':7} {'to':7} {'paths':>6} {'slack':>8}  worst path"]
    for corner in CORNERS:
        if corner not in timed:
            continue
        for side in ("max", "min"):
            for launch, capture in (("clk", "axi_clk"), ("axi_clk", "clk")):
                key = (launch, capture, side)
                count = timed[corner]["count"].get(key, 0)
                if not count:
                    lines.append(f"  {corner:6} {'setup' if side == 'max' else 'hold':5} {launch:7} {capture:7} "
                                 f"{0:6d} {'none':>8}")
                    continue
                slack, start, end = timed[corner]["path"][key]
                lines.append(f"  {corner:6} {'setup' if side == 'max' else 'hold':5} {launch:7} {capture:7} "
                             f"{count:6d} {slack:8.1f}  {start} -> {end}")

    # a later axi_clk root delays the capture of clk to axi_clk paths and the launch of axi_clk to clk
    # paths, so it takes the hold slack of the first and the setup slack of the second
    eaten = {
        "later": [(("clk", "axi_clk", "min"), "hold clk to axi_clk"), (("axi_clk", "clk", "max"), "setup axi_clk to clk")],
        "earlier": [(("clk", "axi_clk", "max"), "setup clk to axi_clk"), (("axi_clk", "clk", "min"), "hold axi_clk to clk")],
    }
    lines += ["", "offset tolerated, axi_clk root against clk root (ps)",
              f"  {'axi_clk':8} {'corner':6} {'tolerated':>9}  limited by"]
    overall = {}
    for direction, keys in eaten.items():
        for corner in CORNERS:
            if corner not in timed:
                continue
            slacks = [(timed[corner]["path"][key][0], name) for key, name in keys if key in timed[corner]["path"]]
            if not slacks:
                failures.append(f"{corner}: no path between the domains")
                continue
            slack, name = min(slacks)
            lines.append(f"  {direction:8} {corner:6} {max(slack, 0.0):9.1f}  {name}")
            if direction not in overall or slack < overall[direction][0]:
                overall[direction] = (slack, corner, name)
    for direction, (slack, corner, name) in overall.items():
        lines.append(f"  {direction:8} {'all':6} {max(slack, 0.0):9.1f}  {name} at {corner}")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("clock offset FAIL" if failures else "clock offset done")
    text = "\n".join(lines)
    with open(os.path.join(out, "report.txt"), "w") as file:
        file.write(text + "\n")
    print(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
