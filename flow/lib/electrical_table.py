"""Sorts the pins over the flow's slew limit (flow/lib/electrical_classes.tcl) into classes, with their
worst slew in the flow's view and in each sign-off mode, and the violators each view counts."""
import collections
import csv
import os
import re
import sys

LIBERTY_LIMIT = 2.5074  # ns, default max_transition of the kit's cell Liberty at every corner


def pin_class(pin, root):
    if root in ("scan_en", "test_mode"):
        return "%s tree" % root
    if "_gate.u_cell" in pin:
        return "clock gate enable"
    if re.search(r"\$_\w*DFF\w*/(D|SCD|SCE)$", pin):
        return "flop data input"
    if re.search(r"/Q$", pin):
        return "flop output"
    if pin.startswith("ANTENNA"):
        return "antenna diode"
    return "other cell input"


def main():
    folder = sys.argv[1]
    print("%-6s %-20s %5s %12s %12s %12s" % ("corner", "class", "pins", "flow view", "func", "shift"))
    for scene in ("slow", "fast"):
        rows = {}
        counts = {}
        for view in ("flow", "func", "shift"):
            path = os.path.join(folder, "electrical_%s_%s.csv" % (view, scene))
            with open(path) as handle:
                table = list(csv.DictReader(handle))
            if not table:
                sys.exit("electrical_table: %s is empty" % path)
            rows[view] = {row["pin"]: row for row in table if row["view"] == view and row["pin"] != "-"}
            counts[view] = int(table[-1]["violators_in_view"]) if view != "flow" else len(rows["flow"])
            if view == "flow":
                free = [row for row in table if row["view"] == "free_liberty" and row["pin"] == "-"]
                if not free:
                    sys.exit("electrical_table: %s has no count against the Liberty limits" % path)
                counts["free"] = int(free[0]["violators_in_view"])
        classes = collections.defaultdict(list)
        for pin, row in rows["flow"].items():
            classes[pin_class(pin, row["root"])].append(pin)
        for name, pins in sorted(classes.items()):
            worst = {view: max(float(rows[view][pin]["slew"]) for pin in pins if pin in rows[view]) for view in rows}
            print("%-6s %-20s %5d %9.3f ns %9.3f ns %9.3f ns" % (scene, name, len(pins), worst["flow"], worst["func"],
                                                             worst["shift"]))
        print("%-6s violators: flow view %d (limit 0.75 ns), free against the Liberty limits %d, func %d, shift %d"
              % (scene, counts["flow"], counts["free"], counts["func"], counts["shift"]))
    print("Liberty transition limit %.4f ns" % LIBERTY_LIMIT)


if __name__ == "__main__":
    main()
