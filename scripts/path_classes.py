"""Worst setup slack by path class, from sign-off's timing tables.

Usage: path_classes.py RUN [RUN ...]
Each RUN is NAME=FOLDER, where FOLDER holds sta.tsv of one mode and corner
(a sign-off run's timing/func/SS). The classes follow the plan's section on
the 1 GHz grade; an endpoint goes to the first class that matches it.
"""
import re
import sys

CLASSES = [
    ("core_rst_n to cpl_ready", r"^core_rst_n$", r"^cpl_ready$"),
    ("stream inputs", r"^(cpl|sqh|crd|dsc)_", r""),
    ("macro read data", r"u_macro/", r""),
    ("capsule pointers to macros", r"^u_capsule\.", r"u_macro/"),
    ("other paths to macros", r"", r"u_macro/"),
    ("clock-gate enables", r"", r"u_icg/ENA$"),
    ("free map search", r"^u_free_map\.", r""),
    ("bank stage registers", r"^u_bank\[", r""),
    ("output ports", r"", r"^[a-z_]+(\[\d+\])?$"),
    ("other", r"", r""),
]


def fail(message):
    sys.exit("path_classes: FAIL " + message)


def read_run(folder):
    ends = []
    try:
        table = open(folder + "/sta.tsv")
    except OSError as error:
        fail(str(error))
    with table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) != 7:
                fail("%s/sta.tsv:%d: unparsed slack line" % (folder, number))
            try:
                slack = float(fields[4]) * 1000.0
            except ValueError:
                fail("%s/sta.tsv:%d: unparsed slack %r" % (folder, number, fields[4]))
            ends.append((slack, fields[5], fields[6]))
    if not ends:
        fail("%s/sta.tsv holds no setup slack" % folder)
    return ends


def classify(ends):
    table = {name: [] for name, _, _ in CLASSES}
    for slack, endpoint, startpoint in ends:
        for name, start, end in CLASSES:
            if re.search(start, startpoint) and re.search(end, endpoint):
                table[name].append((slack, endpoint, startpoint))
                break
    return table


def main():
    runs = []
    for argument in sys.argv[1:]:
        name, _, folder = argument.partition("=")
        if not folder:
            fail("argument %r is not NAME=FOLDER" % argument)
        runs.append((name, classify(read_run(folder))))
    if not runs:
        fail("no run given")

    print("| class | " + " | ".join("%s: endpoints, below 0, worst (ps)" % name for name, _ in runs) + " |")
    for name, _, _ in CLASSES:
        cells = []
        for _, table in runs:
            ends = sorted(table[name])
            if ends:
                failing = sum(1 for slack, _, _ in ends if slack < 0)
                cells.append("%d, %d, %+.1f" % (len(ends), failing, ends[0][0]))
            else:
                cells.append("none")
        print("| %s | %s |" % (name, " | ".join(cells)))

    for run_name, table in runs:
        print()
        print("worst path of each class, %s" % run_name)
        for name, _, _ in CLASSES:
            ends = sorted(table[name])
            if ends:
                slack, endpoint, startpoint = ends[0]
                print("  %-28s %+8.1f  %s -> %s" % (name, slack, startpoint, endpoint))


if __name__ == "__main__":
    main()
