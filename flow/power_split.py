#!/usr/bin/env python3
import csv
import json
import sys
import tomllib
from pathlib import Path

ROWS = [
    ("flops", "flops"),
    ("clock_trunk", "clock trunk"),
    ("clock_local", "local trees"),
    ("clock_region", "region buffers"),
    ("clock_sram", "SRAM clock buffers"),
    ("clock_gates", "clock gates and clones"),
    ("hold", "hold buffers"),
    ("port_input", "input buffers"),
    ("port_output", "output buffers"),
    ("polarity", "polarity inverters at flop outputs"),
    ("other", "other logic"),
    ("spares", "spare cells"),
    ("macro_pins", "SRAM pins"),
]

CLOCK = ["clock_trunk", "clock_local", "clock_region", "clock_sram", "clock_gates"]
OTHER = {"logic", "repair", "rebuilt", "ties", "unclassified"}
EMPTY = {"taps", "decap", "fill"}

# sign-off's macro figure holds the required estimate of each macro, which
# the limits give, and the switching of the macros' own pins
MACROS = "macros"

CLASSES = {"flops", "polarity", "hold", "port", "spares", MACROS, *CLOCK} | OTHER | EMPTY


# the classes' dynamic power is listed apart from the leakage of all cells


def row_of(instance, kind):
    if kind == "port":
        return "port_input" if instance.startswith("input") else "port_output"
    if kind in OTHER:
        return "other"
    return kind


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_split.py CLASSES_TSV SIGNOFF_DIR LIMITS_TOML")
    classes_path = Path(sys.argv[1])
    signoff_dir = Path(sys.argv[2])
    limits_path = Path(sys.argv[3])
    with classes_path.open() as file:
        kinds = {row["instance"]: row["class"] for row in csv.DictReader(file, delimiter="\t")}
    for name, kind in kinds.items():
        if kind not in CLASSES:
            sys.exit(f"power split: class {kind} of {name} in {classes_path} is not a known class")
    report = json.loads((signoff_dir / "report.json").read_text())
    figures = report["figures"]
    for name in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if name not in figures:
            sys.exit(f"power split: figure {name} missing from {signoff_dir / 'report.json'}")

    estimates = tomllib.loads(limits_path.read_text())["power"]["macro_mw"]
    estimate_mw = 0.0

    dynamic = {key: 0.0 for key, _ in ROWS}
    cells = {key: 0 for key, _ in ROWS}
    leakage = 0.0
    with (signoff_dir / "power" / "instances.tsv").open() as file:
        for row in csv.DictReader(file, delimiter="\t"):
            name = row["instance"]
            if name not in kinds:
                sys.exit(f"power split: {name} is not in {classes_path}")
            kind = kinds[name]
            power = float(row["internal_w"]) + float(row["switching_w"])
            leakage += float(row["leakage_w"])
            if kind == MACROS:
                if row["cell"] not in estimates:
                    sys.exit(f"power split: no estimate for macro {row['cell']} in {limits_path}")
                estimate_mw += estimates[row["cell"]]
                continue
            if kind in EMPTY:
                if power > 0.0:
                    sys.exit(f"power split: {kind} cell {name} draws {power} W")
                continue
            key = row_of(name, kind)
            dynamic[key] += power
            cells[key] += 1

    macro_mw = float(figures["macro_power_mw"])
    dynamic["macro_pins"] = (macro_mw - estimate_mw) / 1e3
    cells["macro_pins"] = len([kind for kind in kinds.values() if kind == MACROS])
    total_mw = sum(dynamic.values()) * 1e3 + leakage * 1e3 + estimate_mw
    if abs(total_mw - float(figures["power_mw"])) > 0.001 * float(figures["power_mw"]):
        sys.exit(f"power split: classes add to {total_mw:.3f} mW, sign-off gives {figures['power_mw']} mW")

    print(f"power by class, sign-off run in {signoff_dir}")
    print()
    print(f"{'class':<38} {'cells':>7} {'mW':>8} {'share':>6}")
    for key, label in ROWS:
        mw = dynamic[key] * 1e3
        print(f"{label:<38} {cells[key]:>7} {mw:>8.3f} {100 * mw / total_mw:>5.1f}%")
        if key == CLOCK[-1]:
            clock_cells = sum(cells[clock] for clock in CLOCK)
            clock_mw = sum(dynamic[clock] for clock in CLOCK) * 1e3
            print(f"{'clock total':<38} {clock_cells:>7} {clock_mw:>8.3f} {100 * clock_mw / total_mw:>5.1f}%")
    print(f"{'leakage of all cells':<38} {'':>7} {leakage * 1e3:>8.3f} {100 * leakage * 1e3 / total_mw:>5.1f}%")
    print(f"{'SRAM estimate':<38} {'':>7} {estimate_mw:>8.3f} {100 * estimate_mw / total_mw:>5.1f}%")
    print(f"{'total':<38} {'':>7} {total_mw:>8.3f}")
    print(f"{'outside the SRAM estimate':<38} {'':>7} {total_mw - estimate_mw:>8.3f}")


if __name__ == "__main__":
    main()
