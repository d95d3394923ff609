#!/usr/bin/env python3
"""Group a sign-off power/instances.tsv by cell class and print an RST table.

usage: power_groups.py LABEL=INSTANCES.TSV [LABEL=INSTANCES.TSV ...]
"""
import sys

CLASSES = [
    ("scan flops", lambda cell: "__sdf" in cell),
    ("other flops and latches", lambda cell: "__df" in cell or "__dl" in cell and "clkp" not in cell
        and "dlygate" not in cell and "dlymetal" not in cell),
    ("clkbuf cells", lambda cell: "__clkbuf_" in cell),
    ("clock gates (sdlclkp)", lambda cell: "dlclkp" in cell),
    ("clkdlybuf cells", lambda cell: "__clkdlybuf" in cell),
    ("clkinv cells", lambda cell: "__clkinv" in cell),
    ("buf cells", lambda cell: "__buf_" in cell),
    ("fill, tap, decap, diode", lambda cell: any(word in cell for word in ("fill", "tap", "decap", "diode"))),
    ("other logic", lambda cell: cell.startswith("sky130_fd_sc_hd__")),
    ("macros", lambda cell: True),
]


def classify(cell):
    for name, test in CLASSES:
        if test(cell):
            return name
    raise ValueError(cell)


def read(path):
    counts = {name: 0 for name, _ in CLASSES}
    power = {name: 0.0 for name, _ in CLASSES}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            name = classify(fields[1])
            counts[name] += 1
            power[name] += float(fields[-1]) * 1e3
    return counts, power


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    columns = []
    for argument in sys.argv[1:]:
        label, _, path = argument.partition("=")
        if not path:
            raise SystemExit(f"{argument}: LABEL=PATH expected")
        columns.append((label, *read(path)))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group")
    for label, _, _ in columns:
        print(f"     - {label} cells")
        print(f"     - {label} mW")
    rows = [name for name, _ in CLASSES]
    for name in rows + ["total"]:
        if name != "total" and not any(counts[name] for _, counts, _ in columns):
            continue
        print(f"   * - {name}")
        for _, counts, power in columns:
            if name == "total":
                print(f"     - {sum(counts.values()):,}")
                print(f"     - {sum(power.values()):.2f}")
            else:
                print(f"     - {counts[name]:,}")
                print(f"     - {round(power[name], 2) + 0.0:.2f}")


if __name__ == "__main__":
    main()
