import collections
import csv
import json
import os
import re
import sys

FLOW_MAX_SLEW = 0.75      # ns, flow_max_slew of the setup
LONG_NET = 500.0          # um of routed wire
HIGH_FANOUT = 16
WEAK_LOAD = 0.1           # pF, about where a buf_1 output reaches 0.7 ns at the slow corner

REPAIR = re.compile(r"^(place|fanout|wire|rebuffer|split|load_slew|max_cap)\d+$")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|scan_in\d+_buffer)$")
REGISTER = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")

CLASSES = [
    "clock tree buffers", "clock tree dummy loads", "clock gates", "registers", "hold buffers",
    "repair buffers", "port buffers", "ECO macro pin buffers", "SRAM", "other logic", "tie cells",
    "antenna diodes", "fill",
]


def read_csv(path):
    with open(path) as handle:
        return [{key: value.replace("\\", "") for key, value in row.items()} for row in csv.DictReader(handle)]


def table(headers, rows, title=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(headers[index])] + [len(row[index]) for row in cells]) for index in range(len(headers))]
    numeric = [all(re.match(r"^[-+]?[\d.]+%?$|^-$", row[index]) for row in cells) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(value.rjust(width) if right else value.ljust(width)
                         for value, width, right in zip(values, widths, numeric)).rstrip()

    text = []
    if title:
        text += [title, "-" * len(title), ""]
    text += [rule, line(headers), rule] + [line(row) for row in cells] + [rule, ""]
    print("\n".join(text))


def milliwatts(value):
    return "%.3f" % (value * 1e3)


def short(master):
    return master.replace("sg13g2_", "")


def leaf(name):
    return name.split(".")[-1]


def unit_of(name):
    return name.split(".")[0] if name.startswith("u_") else "top"


def clock_kind(name, master):
    base = leaf(name)
    if CLOCK_GATE.match(master):
        return "clock gate"
    for pattern, kind in ((r"_region\d+_root$", "region root"), (r"^gatetree_", "gate subtree"), (r"^subtree_", "subtree"),
                          (r"^clkbuf_", "tree"), (r"^delaybuf_", "padding"), (r"_clock_tap$", "macro tap"),
                          (r"^clock_balance_", "balance"), (r"^port_clock_buffer", "ECO port clock"),
                          (r"^clock_pin_buffer", "ECO clock pin"), (r"^clkload", "dummy load")):
        if re.search(pattern, base):
            return kind
    return "other"


def cell_class(name, master, blocks, clock_cells):
    base = leaf(name)
    if master in blocks:
        return "SRAM"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if REGISTER.match(master):
        return "registers"
    if name in clock_cells:
        return "clock tree dummy loads" if base.startswith("clkload") else "clock tree buffers"
    if base.startswith("hold") or master.startswith("sg13g2_dlygate"):
        return "hold buffers"
    if REPAIR.match(base):
        return "repair buffers"
    if PORT_BUFFER.match(base):
        return "port buffers"
    if base.startswith("macro_pin_buffer"):
        return "ECO macro pin buffers"
    if master.startswith("sg13g2_tie"):
        return "tie cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes"
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
        return "fill"
    return "other logic"


def spread(values):
    if not values:
        return ["-", "-", "-", "-"]
    return ["%.3f" % min(values), "%.3f" % (sum(values) / len(values)), "%.3f" % max(values),
            "%.3f" % (max(values) - min(values))]


def pin_class(pin, master):
    port = pin.rsplit("/", 1)[1]
    if master.startswith("sg13g2_antenna"):
        return "antenna diode"
    if CLOCK_GATE.match(master):
        return "clock gate enable" if port in ("GATE", "SCE") else "clock gate other"
    if REGISTER.match(master):
        if port == "Q":
            return "flop Q"
        if port == "RESET_B":
            return "flop reset"
        return "flop D, SCD, SCE"
    if port in ("X", "Y", "Q"):
        return "cell output"
    return "other cell input"


def net_flags(row):
    flags = []
    if row["overlap_macros"] or row["across_macros"]:
        flags.append("around a macro")
    if float(row["wire_um"]) > LONG_NET:
        flags.append("long net")
    if int(row["fanout"]) > HIGH_FANOUT:
        flags.append("high fanout")
    if row["driver_master"].endswith("_1") and float(row["cap_pf"]) > WEAK_LOAD:
        flags.append("weak driver")
    return flags


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: power_table.py TABLES INSTANCES_TSV REPORT_JSON PATHS")
    folder, instances_path, report_path, paths = sys.argv[1:5]
    figures = json.load(open(report_path))["figures"]
    masters = {row["master"]: row for row in read_csv(os.path.join(folder, "masters.csv"))}
    blocks = {name for name, row in masters.items() if row["block"] == "1"}
    cells = read_csv(os.path.join(folder, "clock_cells.csv"))
    sinks = read_csv(os.path.join(folder, "clock_sinks.csv"))
    clock_cells = {row["inst"] for row in cells}

    # POWER BY CLASS
    instances = {}
    with open(instances_path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            instances[row["instance"]] = row
    totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    register_count = collections.Counter()
    power = {}
    for name, row in instances.items():
        master = row["cell"]
        kind = cell_class(name, master, blocks, clock_cells)
        values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        power[name] = values[3]
        entry = totals[kind]
        entry[0] += 1
        entry[1] += float(masters[master]["area_um2"]) if master in masters else 0.0
        for index, value in enumerate(values):
            entry[2 + index] += value
        group = {"registers": "registers", "clock gates": "clock cells", "clock tree buffers": "clock cells",
                 "clock tree dummy loads": "clock cells", "SRAM": "SRAM"}.get(kind, "logic")
        units[unit_of(name)][group] += values[3]
        if kind == "registers":
            register_count[unit_of(name)] += 1
    rows = []
    grand = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for kind in CLASSES:
        entry = totals.get(kind, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        grand = [a + b for a, b in zip(grand, entry)]
        rows.append([kind, entry[0], "%.0f" % entry[1]] + [milliwatts(value) for value in entry[2:]]
                    + ["%.1f%%" % (100.0 * entry[5] / max(1e-12, figures["power_mw"] / 1e3))])
    rows.append(["total", grand[0], "%.0f" % grand[1]] + [milliwatts(value) for value in grand[2:]] + ["100.0%"])
    rows.append(["sign-off figures", "-", "-", "%.3f" % figures["internal_power_mw"],
                 "%.3f" % figures["switching_power_mw"], "%.3f" % figures["leakage_power_mw"],
                 "%.3f" % figures["power_mw"], "-"])
    table(["class", "cells", "area um2", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
          "Power by cell class (typical corner)")
    clock_sum = sum(totals[kind][5] for kind in ("clock tree buffers", "clock tree dummy loads", "clock gates"))
    sequential_sum = totals["registers"][5]
    table(["sign-off group", "sign-off mW", "classes", "classes mW"], [
        ["clock", "%.3f" % figures["clock_power_mw"], "tree buffers, dummy loads, gates", milliwatts(clock_sum)],
        ["sequential", "%.3f" % figures["sequential_power_mw"], "registers", milliwatts(sequential_sum)],
        ["macro", "%.3f" % figures["macro_power_mw"], "SRAM", milliwatts(totals["SRAM"][5])],
        ["combinational", "%.3f" % figures["combinational_power_mw"], "all other classes",
         milliwatts(grand[5] - clock_sum - sequential_sum - totals["SRAM"][5])],
    ], "Sign-off power groups against the classes")

    # POWER BY UNIT
    rows = []
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        groups = units[unit]
        rows.append([unit, register_count[unit]] + [milliwatts(groups[group]) for group in
                                                     ("registers", "clock cells", "logic", "SRAM")]
                    + [milliwatts(sum(groups.values()))])
    table(["unit", "registers", "registers mW", "clock cells mW", "logic mW", "SRAM mW", "total mW"], rows,
          "Power by unit (typical corner)")

    # CLOCK TREE BY LEVEL
    rows = []
    for clock in ("clk", "pclk"):
        levels = collections.defaultdict(list)
        for row in cells:
            if row["clock"] == clock:
                levels[int(row["level"])].append(row)
        for level in sorted(levels):
            members = levels[level]
            by_master = collections.Counter(short(row["master"]) for row in members)
            by_kind = collections.Counter(clock_kind(row["inst"], row["master"]) for row in members)
            level_power = sum(power.get(row["inst"], 0.0) for row in members)
            rows.append([clock, level, len(members),
                         " ".join("%s:%d" % item for item in sorted(by_master.items(), key=lambda item: -item[1])),
                         " ".join("%s:%d" % item for item in sorted(by_kind.items(), key=lambda item: -item[1])),
                         "%.0f" % sum(float(row["wire_um"]) for row in members),
                         "%.3f" % sum(float(row["cap_pf"]) for row in members),
                         milliwatts(level_power),
                         "%.1f%%" % (100.0 * level_power * 1e3 / figures["clock_power_mw"])])
    table(["clock", "level", "cells", "masters", "kinds", "wire um", "cap pF", "power mW", "of clock"], rows,
          "Clock trees by level (wire and cap of the nets the cells drive)")

    # SUBTREES
    registers = [row for row in sinks if row["master"] not in blocks]
    macro_pins = [row for row in sinks if row["master"] in blocks]
    for column, title in (("top", "under the port net"), ("region", "under each region root"),
                          ("gate", "under each clock gate")):
        groups = collections.defaultdict(list)
        macro_counts = collections.Counter()
        for row in registers:
            groups[(row["clock"], row[column])].append(float(row["arrival_ns"]))
        for row in macro_pins:
            macro_counts[(row["clock"], row[column])] += 1
        rows = []
        for key in sorted(set(groups) | set(macro_counts), key=lambda key: (key[0], key[1] == "-", key[1])):
            rows.append([key[0], key[1] if key[1] != "-" else "(none)", len(groups[key]), macro_counts[key]]
                        + spread(groups[key]))
        table(["clock", "subtree", "registers", "macro pins", "min ns", "mean ns", "max ns", "spread ns"], rows,
              "Register clock arrival %s (slow corner)" % title)

    # PINS OVER THE SLEW LIMIT
    slews = {}
    for view in ("flow", "func", "shift"):
        for row in read_csv(os.path.join(paths, "electrical_%s_slow.csv" % view)):
            if row["pin"] != "-" and row["view"] == view:
                slews[(view, row["pin"])] = float(row["slew"])
    pins = read_csv(os.path.join(folder, "slew_pins.csv"))
    inst_master = {name: row["cell"] for name, row in instances.items()}
    causes = ["around a macro", "long net", "high fanout", "weak driver", "none of these"]
    matrix = collections.defaultdict(list)
    flag_counts = collections.Counter()
    for row in pins:
        master = inst_master.get(row["pin"].rsplit("/", 1)[0], "")
        flags = net_flags(row)
        row["class"] = pin_class(row["pin"], master)
        row["cause"] = flags[0] if flags else "none of these"
        row["flags"] = flags
        for flag in flags:
            flag_counts[flag] += 1
        matrix[(row["class"], row["cause"])].append(slews[("flow", row["pin"])])
    classes = sorted({row["class"] for row in pins})
    rows = []
    for kind in classes:
        members = [row for row in pins if row["class"] == kind]
        line = [kind, len(members)]
        for cause in causes:
            values = matrix.get((kind, cause), [])
            line.append("%d (%.3f)" % (len(values), max(values)) if values else "-")
        for view in ("func", "shift"):
            values = [slews[(view, row["pin"])] for row in members if (view, row["pin"]) in slews]
            line.append("%.3f" % max(values) if values else "-")
        rows.append(line)
    line = ["total", len(pins)]
    for cause in causes:
        values = [slew for (kind, name), group in matrix.items() if name == cause for slew in group]
        line.append("%d (%.3f)" % (len(values), max(values)) if values else "-")
    line += ["-", "-"]
    rows.append(line)
    table(["pin class", "pins"] + causes + ["func max", "shift max"], rows,
          "Pins over %.2f ns at the slow corner, by class and first cause: count (worst flow-view slew, ns)"
          % FLOW_MAX_SLEW)
    print("Pins with each cause, a pin counted under every cause it has: %s, over %d nets.\n" % (
        ", ".join("%s %d" % (cause, flag_counts[cause]) for cause in causes[:-1]),
        len({row["net"] for row in pins})))

    worst = sorted(pins, key=lambda row: (-slews[("flow", row["pin"])], row["pin"]))[:10]
    rows = [[row["pin"], "%.3f" % slews[("flow", row["pin"])], row["net"], short(row["driver_master"]),
             row["fanout"], "%.0f" % float(row["wire_um"]), "%.0f" % float(row["span_um"]),
             "%.3f" % float(row["cap_pf"]), ", ".join(row["flags"]) or "-"] for row in worst]
    table(["pin", "slew ns", "net", "driver", "fanout", "wire um", "span um", "cap pF", "causes"], rows,
          "Ten worst pins")


if __name__ == "__main__":
    main()
