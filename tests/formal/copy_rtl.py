#!/usr/bin/env python3
# ------------------------------------------------------------------
# copy_rtl.py - reference and mutant copies of the inversion engine
# ------------------------------------------------------------------

import argparse
import pathlib
import sys

# The register file's clock gate becomes a clock enable in both copies, because the
# proof has one clock. The ICG passes exactly the edges at which ENA or SE was high.
CLOCK_ENABLE = [
    ("""    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (hit),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= data;
    end
""", """    always_ff @(posedge clk) begin
      if (hit || scan_en) begin
        entry_q <= data;
      end
    end
"""),
]

RENAME_INV = [
    ("module inv #(", "module inv_mutant #("),
    ("    inv_lane u_lane (", "    inv_lane_mutant u_lane ("),
]

RENAME_LANE = [
    ("module inv_lane (", "module inv_lane_mutant ("),
]

# Each change of inv_lane.sv, as the mutation check describes it, and the registers whose
# next-state logic it alters
MUTATIONS = {
    "reset_lost": (
        [("      out_write[0] <= 1'b0;\n",
          "      out_write[0] <= op_valid && (op_kind != KIND_GRAM || op_last);\n")],
        ["g_lane[0].u_lane.out_write[0]"],
    ),
    "dest_enable": (
        [("  always_ff @(posedge clk) begin\n    if (issue) begin\n      op_kind   <= kind;\n",
          "  always_ff @(posedge clk) begin\n    op_dest <= dest;\n    if (issue) begin\n      op_kind   <= kind;\n"),
         ("      op_dest   <= dest;\n", "")],
        ["g_lane[0].u_lane.op_dest", "g_lane[0].u_lane.out_dest"],
    ),
    "dest_field": (
        [("      op_dest   <= dest;\n", "      op_dest   <= mirror;\n")],
        ["g_lane[0].u_lane.op_dest", "g_lane[0].u_lane.out_dest"],
    ),
}


def apply(text, edits, name):
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"copy_rtl: FAIL ({name}: expected one match, found {count}: {old.strip()!r})")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, type=pathlib.Path)
    parser.add_argument("--mutation", required=True, choices=sorted(MUTATIONS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    inv = (args.rtl / "inv.sv").read_text()
    lane = (args.rtl / "inv_lane.sv").read_text()

    inv = apply(inv, CLOCK_ENABLE, "inv.sv")
    inv_mutant = apply(inv, RENAME_INV, "inv.sv")
    edits, changed = MUTATIONS[args.mutation]
    lane_mutant = apply(lane, RENAME_LANE + edits, "inv_lane.sv")

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "inv.sv").write_text(inv)
    (args.out / "inv_mutant.sv").write_text(inv_mutant)
    (args.out / "inv_lane_mutant.sv").write_text(lane_mutant)
    (args.out / "changed.txt").write_text(",".join(changed) + "\n")


if __name__ == "__main__":
    main()
