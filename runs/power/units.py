#!/usr/bin/env python3
"""Sum a sign-off run's power/instances.tsv by unit and by kind of cell."""
import argparse
import csv
import json
import re
from pathlib import Path

CLOCK = r"(clkbuf_|clkload|sram_clock_buffer_|lite_clk_delay|register_tree_delay)"
REGISTER = re.compile(r"(DFF|SDF|ICG)")
PHYSICAL = re.compile(r"(FILLER_|PHY_EDGE_ROW_|TAP_)")

# UNITS BY INSTANCE NAME, FIRST MATCH WINS
SLICE = [
    (r"u_sram_(b\d_w\d)\.", r"SRAM \1"),
    (r"u_issue\.u_queue\.", "request queue"),
    (r"u_issue\.", "issue"),
    (r"u_resolve\.", "resolve"),
    (r"u_response\.", "response"),
    (r"u_plru\.", "pseudo-LRU"),
    (r"u_bist\.", "BIST"),
]

TOP = [
    (r"u_slice(\d)$", r"slice \1"),
    (r"u_segment\.u_live_table\.g_ram\[\d\]\.u_sram\.", "SRAM, live table"),
    (r"u_segment\.u_summary_stage\.g_ram\[\d\]\.u_sram\.", "SRAM, summary stage"),
    (r"u_crossbar\.g_lane\[(\d)\]\.", r"crossbar lane \1"),
    (r"u_crossbar\.", "crossbar"),
    (r"u_commit\.u_table\.", "commit table"),
    (r"u_commit\.", "commit port"),
    (r"u_lookup\.", "lookup port"),
    (r"u_merge\.g_landing", "landing buffers"),
    (r"u_merge\.", "response merge"),
    (r"u_segment\.u_cleaner\.", "cleaner"),
    (r"u_segment\.u_live_table\.", "live table"),
    (r"u_segment\.u_decrement_queue\.", "decrement queue"),
    (r"u_segment\.u_scanner\.", "scanner"),
    (r"u_segment\.u_append\.", "append"),
    (r"u_segment\.u_summary_stage\.", "summary stage"),
    (r"u_segment\.u_axi_master\.", "AXI master"),
    (r"u_segment\.u_copy_port\.", "copy port"),
    (r"u_segment\.", "segment manager"),
    (r"u_csr\.", "CSR"),
    (r"u_control\.", "core control"),
    (r"u_bist\.", "BIST status"),
    (r"u_reset\.", "reset control"),
]

REST = [
    (CLOCK, "clock tree"),
    (r"spare_", "spare cells"),
    (r"[A-Za-z]\w*(\[[\d\]\[]*\])?\$", "own registers"),  # flops of the level's own module
]


def group_of(name, rules):
    for index, (pattern, label) in enumerate(rules + REST):
        if match := re.match(pattern, name):
            return index, match.expand(label)
    return len(rules + REST), "unnamed cells"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="sign-off folder of one level, holding report.json and power/")
    args = parser.parse_args()
    report = json.loads((args.run / "report.json").read_text())
    figures = report["figures"]
    rules = TOP if report["top"] == "hadleigh_lsc" else SLICE

    groups = {}
    kinds = {"register": 0.0, "clock": 0.0, "comb": 0.0, "macro": 0.0}
    parts = {"internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0}
    with open(args.run / "power" / "instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            watts = float(row["total_w"])
            for part in parts:
                parts[part] += float(row[part])
            if PHYSICAL.match(row["instance"]) and watts == 0:
                continue
            if "_ASAP7_" not in row["cell"]:
                kind = "macro"
            elif REGISTER.match(row["cell"]):
                kind = "register"
            elif re.match(CLOCK, row["instance"]):
                kind = "clock"
            else:
                kind = "comb"
            group = groups.setdefault(group_of(row["instance"], rules), {"cells": 0, "flops": 0} | dict.fromkeys(kinds, 0.0))
            group["cells"] += 1
            group["flops"] += kind == "register" and not row["cell"].startswith("ICG")
            group[kind] += watts
            kinds[kind] += watts

    # TABLE IN MW
    header = ["Group", "Cells", "Flops", "Register", "Clock", "Comb.", "Macro", "Total"]
    lines = [[name, str(group["cells"]), str(group["flops"])] + [f"{group[kind] * 1e3:.3f}" for kind in kinds]
             + [f"{sum(group[kind] for kind in kinds) * 1e3:.3f}"] for (_, name), group in sorted(groups.items())]
    total = sum(kinds.values())
    lines.append(["Sum", str(sum(group["cells"] for group in groups.values())), str(sum(group["flops"] for group in groups.values()))]
                 + [f"{watts * 1e3:.3f}" for watts in kinds.values()] + [f"{total * 1e3:.3f}"])
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for line in lines:
        if line[0] == "Sum":
            print(rule.replace("=", "-"))
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width) for column, (text, width) in enumerate(zip(line, widths))))
    print(rule)

    # BALANCE AGAINST THE REPORT
    print()
    print(f"instances.tsv: {total * 1e3:.3f} mW (internal {parts['internal_w'] * 1e3:.3f}, switching {parts['switching_w'] * 1e3:.3f}, "
          f"leakage {parts['leakage_w'] * 1e3:.3f})")
    print(f"report.json: power_mw {figures['power_mw']:.3f}, left over {figures['power_mw'] - total * 1e3:.3f} mW")
    for kind, figure in (("register", "sequential"), ("clock", "clock"), ("comb", "combinational"), ("macro", "macro")):
        print(f"  {figure}_power_mw {figures[figure + '_power_mw']:.3f} against {kinds[kind] * 1e3:.3f} here")


if __name__ == "__main__":
    main()
