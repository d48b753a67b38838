#!/usr/bin/env python3
"""Writes the drop-in timing cases of this folder: a base, a level clocked 6 ps
later whose slacks shift by as much at the base's arrival, and a level file
without its last port group."""

from pathlib import Path

HERE = Path(__file__).resolve().parent
GROUPS = ["stream_inputs", "s_axis_tready", "label_outputs", "m_axis_tready", "reg_inputs", "reg_outputs",
          "scan_inputs", "scan_outputs"]

for corner, core, reg in (("SS", 265.0, 67.5), ("FF", 163.0, 42.5)):
    for name, shift in (("base", 0.0), ("level", 6.0)):
        lines = [f"corner\t{corner}", f"arrival\tclk_core\t{core + shift:.2f}\t{core:.2f}",
                 f"arrival\tclk_reg\t{reg + shift / 2:.2f}\t{reg:.2f}"]
        for index, group in enumerate(GROUPS):
            setup, hold = 100.0 + index, 20.0 + index
            lines.append(f"group\t{group}\t{setup:.1f}\t{hold:.1f}\t{setup + shift:.1f}\t{hold - shift:.1f}")
        lines.append("end")
        (HERE / f"dropin_{name}_{corner}.tsv").write_text("\n".join(lines) + "\n")

level = (HERE / "dropin_level_SS.tsv").read_text().splitlines()
(HERE / "dropin_bad_SS.tsv").write_text("\n".join(line for line in level if "scan_outputs" not in line) + "\n")
