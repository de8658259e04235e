#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
SLOW, TYPICAL = CORNERS[0], CORNERS[1]

# routed over estimated figures of release 1.1 (project commit 11c2313), from make clock-report on fix/repair/final.odb with the
# kit's extraction (final_*.spef) and make clock-report-cts on flow/cts.odb with estimate_parasitics -placement
# the transition ratio reflects the routed clock pin repair of route_eco, which gave the slowest pins of the tree
# stage buffers of their own, and not the estimate, which came within 7% of the extracted transition on the final
# tree itself, so it holds only for a flow that repairs the routed clock pins as release 1.1 did
RATIOS = {
    "ss_100C_1v60": {"core_clk_mean_ns": 0.9429, "core_clk_spread_ns": 1.0763, "fabric_clk_mean_ns": 0.9674,
                     "fabric_clk_spread_ns": 1.0262, "clock_pin_slew_ps": 0.5094},
    "tt_025C_1v80": {"core_clk_mean_ns": 0.9161, "core_clk_spread_ns": 1.0458, "fabric_clk_mean_ns": 0.9508,
                     "fabric_clk_spread_ns": 1.0006, "clock_pin_slew_ps": 0.4700},
    "ff_n40C_1v95": {"core_clk_mean_ns": 0.8845, "core_clk_spread_ns": 0.9948, "fabric_clk_mean_ns": 0.9244,
                     "fabric_clk_spread_ns": 0.9744, "clock_pin_slew_ps": 0.4431},
}

SRAM_CLOCK_PINS = 16


def at_most(limit):
    return lambda value, figures: (value <= float(limit), f"at most {limit}")


def at_least(limit):
    return lambda value, figures: (value >= float(limit), f"at least {limit}")


def exactly(count):
    return lambda value, figures: (value == count, f"exactly {count}")


def within(window):
    return lambda value, figures: (value <= figures[window], f"within {figures[window]:.3f}")


# label, figure, unit, corners where the target applies, target
ROWS = [
    ("clk insertion, mean", "core_clk_mean_ns", "ns", (SLOW,), at_most("3.0")),
    ("clk registers, earliest", "core_clk_earliest_ns", "ns", (), None),
    ("clk registers, latest", "core_clk_latest_ns", "ns", (), None),
    ("clk registers, earliest to latest", "core_clk_spread_ns", "ns", (SLOW,), at_most("0.50")),
    ("clk registers", "core_clk_registers", "", (), None),
    ("hclk insertion, mean", "fabric_clk_mean_ns", "ns", (SLOW,), at_most("1.5")),
    ("hclk registers, earliest", "fabric_clk_earliest_ns", "ns", (), None),
    ("hclk registers, latest", "fabric_clk_latest_ns", "ns", (), None),
    ("hclk registers, earliest to latest", "fabric_clk_spread_ns", "ns", (SLOW,), at_most("0.30")),
    ("hclk registers", "fabric_clk_registers", "", (), None),
    ("register clock pin transition, worst", "clock_pin_slew_ps", "ps", (TYPICAL,), at_most("130")),
    ("SRAM clock pins on a clock", "sram_clock_pins_clocked", "", CORNERS, exactly(SRAM_CLOCK_PINS)),
    ("SRAM clock pins, earliest from clk mean", "sram_earliest_ns", "ns", (), None),
    ("SRAM clock pins, latest from clk mean", "sram_latest_ns", "ns", (), None),
    ("SRAM clock pins, furthest from clk mean", "sram_worst_ns", "ns", CORNERS, within("core_clk_window_ns")),
    ("clk port registers, furthest from mean", "core_clk_port_worst_ns", "ns", CORNERS, within("core_clk_window_ns")),
    ("hclk port registers, furthest from mean", "fabric_clk_port_worst_ns", "ns", CORNERS, within("fabric_clk_window_ns")),
    ("hold, func", "hold_func_ns", "ns", CORNERS, at_least("0.05")),
    ("hold, capture", "hold_capture_ns", "ns", CORNERS, at_least("0.05")),
    ("hold, shift", "hold_shift_ns", "ns", CORNERS, at_least("0.05")),
    ("clock nets without parasitics", "unannotated_clock_nets", "", CORNERS, exactly(0)),
]

# at the clock tree stage the hold repair after global routing is still to come, and nothing is extracted
CTS_INFORMATION = {"hold_func_ns", "hold_capture_ns", "hold_shift_ns"}
CTS_ABSENT = {"unannotated_clock_nets"}


class Unreadable(Exception):
    pass


def read_corner(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"([a-z][a-z0-9_]*) (-?[0-9]+(?:\.[0-9]+)?)", line)
        if not match:
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")
        name, value = match.groups()
        if name in figures:
            raise Unreadable(f"{path}:{number}: {name} given twice")
        figures[name] = float(value)
    return figures


def cell(value, unit):
    if unit == "ps":
        return f"{value:.1f}"
    if unit == "ns":
        return f"{value:.3f}"
    return f"{value:.0f}"


def main():
    parser = argparse.ArgumentParser(description="clock figures by corner against their targets")
    parser.add_argument("folder", type=pathlib.Path, help="folder with one CORNER.txt for each corner")
    parser.add_argument("--stage", choices=("routed", "cts"), default="routed")
    arguments = parser.parse_args()
    cts = arguments.stage == "cts"

    rows = [row for row in ROWS if not (cts and row[1] in CTS_ABSENT)]
    needed = {row[1] for row in rows} | {"core_clk_window_ns", "fabric_clk_window_ns"}
    try:
        by_corner = {corner: read_corner(arguments.folder / f"{corner}.txt") for corner in CORNERS}
        for corner, figures in by_corner.items():
            if missing := sorted(needed - figures.keys()):
                raise Unreadable(f"{arguments.folder / corner}.txt has no {', '.join(missing)}")
    except Unreadable as problem:
        print(f"ERROR: {problem}")
        return 2

    if cts:
        print(f"Clock figures at the clock tree stage, {arguments.folder}")
        print("Insertion, spread and transition are the estimate times release 1.1's routed ratio (estimate in parentheses).")
    else:
        print(f"Clock figures on the routed database, {arguments.folder}")
    print()
    header = f"{'figure':42} {'unit':4}" + "".join(f" {corner:>16}" for corner in CORNERS) + f"  {'target':32} result"
    print(header)
    print("-" * len(header))
    judged_rows, failed = 0, []
    for label, name, unit, judged, target in rows:
        if cts and name in CTS_INFORMATION:
            judged = ()
        cells, verdicts, wording = [], [], "information"
        for corner in CORNERS:
            figures = by_corner[corner]
            value = figures[name]
            text = cell(value, unit)
            if cts and name in RATIOS[corner]:
                value *= RATIOS[corner][name]
                text = f"{cell(value, unit)} ({text})"
            if corner in judged:
                passed, wording = target(value, figures)
                verdicts.append(passed)
                text += "" if passed else " !"
            cells.append(text)
        result = ""
        if verdicts:
            judged_rows += 1
            wording += " at every corner" if len(judged) == len(CORNERS) else f" at {judged[0][:2]}"
            result = "pass" if all(verdicts) else "FAIL"
            if not all(verdicts):
                failed.append(label)
        print(f"{label:42} {unit:4}" + "".join(f" {text:>16}" for text in cells) + f"  {wording:32} {result}")
    print()
    print("'!' marks a corner that misses its target.")
    if failed:
        print(f"FAIL  {len(failed)} of {judged_rows} judged figures: {'; '.join(failed)}")
        return 1
    print(f"pass  all {judged_rows} judged figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
