"""Sorts the endpoints that flow/lib/path_classes.tcl lists by unit and by cause, and prints a table."""
import argparse
import collections
import csv
import sys

CAUSES = ["rebuffer chain", "clock skew", "logic depth", "distance", "macro pin", "other"]


def cause(row):
    slack_check = row["check"]
    levels = int(row["levels"])
    cell_delay = float(row["cell_delay"])
    net_delay = float(row["net_delay"])
    if int(row["rebuffers"]) >= 5:
        return "rebuffer chain"
    if row["launch_clock"] and row["capture_clock"]:
        skew = float(row["capture_clock"]) - float(row["launch_clock"])
        if (slack_check == "setup" and skew <= -0.2) or (slack_check == "hold" and skew >= 0.2):
            return "clock skew"
    if slack_check == "setup" and (levels >= 25 or cell_delay >= 5.0):
        return "logic depth"
    if (row["distance_um"] and float(row["distance_um"]) >= 600) or net_delay >= 0.5:
        return "distance"
    if row["end_cell"].startswith("RM_"):
        return "macro pin"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", nargs="+")
    parser.add_argument("--check", default="setup")
    arguments = parser.parse_args()
    groups = collections.OrderedDict()
    for path in arguments.csv:
        with open(path) as handle:
            rows = list(csv.DictReader(handle))
        if not rows and not open(path).readline().startswith("library,"):
            sys.exit("path_table: %s has no header" % path)
        for row in rows:
            if row["check"] != arguments.check:
                continue
            key = (row["library"], row["mode"], row["scene"], row["start_unit"], row["end_unit"], cause(row))
            group = groups.setdefault(key, {"count": 0, "failing": 0, "worst": None, "levels": 0, "example": ""})
            slack = float(row["slack"])
            group["count"] += 1
            group["failing"] += slack < 0
            if group["worst"] is None or slack < group["worst"]:
                group["worst"] = slack
                group["levels"] = int(row["levels"])
                skew = ""
                if row["launch_clock"] and row["capture_clock"]:
                    skew = "%+.3f" % (float(row["capture_clock"]) - float(row["launch_clock"]))
                group["example"] = "%s -> %s (skew %s, cells %.2f, wires %.2f, %s um)" % (
                    row["start"], row["end"], skew or "n/a", float(row["cell_delay"]), float(row["net_delay"]),
                    row["distance_um"] or "n/a")
    print("%-8s %-5s %-4s %-10s %-10s %-15s %6s %7s %8s %6s  %s" % (
        "library", "mode", "corner", "start", "end", "cause", "paths", "failing", "worst", "levels", "worst path"))
    for key in sorted(groups, key=lambda key: (key[0], key[1], key[2], groups[key]["worst"])):
        group = groups[key]
        print("%-8s %-5s %-4s %-10s %-10s %-15s %6d %7d %8.3f %6d  %s" % (
            key + (group["count"], group["failing"], group["worst"], group["levels"], group["example"])))


if __name__ == "__main__":
    main()
