#!/usr/bin/env python3
# ------------------------------------------------------------------
# netlist_models.py - cell models for the gate-level xcheck
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from scan_flush import KIT_FILES, VT_TAGS, write_models  # noqa: E402

CLOCK_GATE = "ICGx1"


def fail(message):
    print(f"netlist_models: {message}", file=sys.stderr)
    sys.exit(1)


# The kit's ICGx1 is removed from every Vt, so that the project's model is the only clock gate.
def replace_clock_gate(models, folder, project_model):
    for path in models:
        if "SEQ" not in path.name:
            continue
        text, count = re.subn(rf"^module {CLOCK_GATE}_ASAP7_75t_\w+\b.*?^endmodule\n", "",
                              path.read_text(), flags=re.M | re.S)
        if count != 1:
            fail(f"{path} holds {count} {CLOCK_GATE} models, not one")
        path.write_text(text)

    source = project_model.read_text()
    if f"module {CLOCK_GATE}_ASAP7_75t_R " not in source:
        fail(f"{project_model} does not define {CLOCK_GATE}_ASAP7_75t_R")
    gates = []
    for tag in VT_TAGS:
        target = folder / f"{CLOCK_GATE}_ASAP7_75t_{tag}.sv"
        target.write_text(source.replace(f"{CLOCK_GATE}_ASAP7_75t_R", f"{CLOCK_GATE}_ASAP7_75t_{tag}"))
        gates.append(target)
    return gates


def main():
    parser = argparse.ArgumentParser(description="Write the cell, clock gate and macro models for a netlist run.")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--clock-gate", default="tb/ICGx1_ASAP7_75t_R.sv")
    parser.add_argument("--macro-model", default="tb/fakeram_256x128.sv")
    args = parser.parse_args()

    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    for path in [Path(args.clock_gate), Path(args.macro_model)] + [kit / name for name in KIT_FILES]:
        if not path.is_file():
            fail(f"{path} is missing")

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = write_models(kit, folder)
    gates = replace_clock_gate(models, folder, Path(args.clock_gate))

    files = models + gates + [Path(args.macro_model)]
    (folder / "models.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"netlist_models: {len(files)} model files listed in {folder / 'models.f'}")


if __name__ == "__main__":
    main()
