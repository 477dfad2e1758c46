#!/usr/bin/env python3
# SRAM power in sign-off's analysis
#
# Usage: scripts/sram_power.py RUN_FOLDER [MACRO] [MW]
# RUN_FOLDER is the --out folder of a sign-off run that included the power check.
# Each payload macro must count at exactly MW (default 1.2 mW): its Liberty
# copy carries no internal or leakage power, and power.macro_mw adds MW. The
# switching power of the nets on its output pins is the wires', and is shown
# apart.

import csv
import json
import pathlib
import sys


def fail(message):
    print(f"sram_power: FAIL: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) < 2:
        fail("usage: sram_power.py RUN_FOLDER [MACRO] [MW]")
    run = pathlib.Path(sys.argv[1])
    macro = sys.argv[2] if len(sys.argv) > 2 else "fakeregfile_32x46"
    budget_mw = float(sys.argv[3]) if len(sys.argv) > 3 else 1.2

    # Read the power check's figures
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            fail(f"{path} is missing")
    report = json.loads(report_path.read_text())
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict) or "figures" not in power:
        fail(f"{report_path} has no power check")
    figures = power["figures"]
    if "macro_power_mw" not in figures:
        fail(f"{report_path} has no macro_power_mw figure")
    reported_mw = figures["macro_power_mw"]["value"]

    # Collect the macro instances
    with table_path.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    needed = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
    if not rows or not needed <= set(rows[0]):
        fail(f"{table_path} lacks the columns {sorted(needed)}")
    macros = [row for row in rows if row["cell"] == macro]
    if not macros:
        fail(f"no instance of {macro} in {table_path}")

    # Check each instance
    print(f"sram_power: {run}, {len(macros)} instances of {macro}, {budget_mw} mW each")
    print(f"{'instance':40s} {'internal mW':>12s} {'leakage mW':>11s} {'counted mW':>11s} {'wires mW':>9s}")
    errors = []
    library_mw = 0.0
    for row in macros:
        internal = float(row["internal_w"]) * 1e3
        leakage = float(row["leakage_w"]) * 1e3
        switching = float(row["switching_w"]) * 1e3
        library_mw += float(row["total_w"]) * 1e3
        counted = budget_mw + internal + leakage
        print(f"{row['instance']:40s} {internal:12.6f} {leakage:11.6f} {counted:11.6f} {switching:9.6f}")
        if abs(internal) > 1e-9 or abs(leakage) > 1e-9:
            errors.append(f"{row['instance']} carries {internal + leakage:.6f} mW of its own beyond {budget_mw} mW")

    # Match the check's total for macros
    expected_mw = len(macros) * budget_mw + library_mw
    print(f"sram_power: macro_power_mw {reported_mw:.6f}, expected {expected_mw:.6f}")
    if abs(reported_mw - expected_mw) > 1e-6:
        errors.append(f"macro_power_mw {reported_mw:.6f} differs from {expected_mw:.6f}")

    for error in errors:
        print(f"sram_power: {error}")
    if errors:
        fail(f"{len(errors)} errors")
    print("sram_power: PASS")


if __name__ == "__main__":
    main()
