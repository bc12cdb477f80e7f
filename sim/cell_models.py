#!/usr/bin/env python3
# ============================================================================
# cell_models.py : ASAP7 cell models for every threshold flavour
# ============================================================================

import argparse
import pathlib
import re
import sys

MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]

PHYSICAL_CELLS = [
    "TAPCELL", "FILLERxp5", "FILLER",
    "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10",
]

FLAVOURS = ["R", "L", "SL"]

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\s*$", re.S | re.M)


def main():
    parser = argparse.ArgumentParser(description="one model library for the R, L and SL cells")
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT models")
    parser.add_argument("--out", required=True, help="library to write")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    primitives = {}
    modules = []
    for name in MODEL_FILES:
        text = (kit / name).read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        modules.append(PRIMITIVE.sub("", text))
    modules = "\n".join(modules)

    # The kit ships RVT models only. The L and SL cells share the logic, so
    # their models are renamed copies. The table primitives repeat in every
    # file and go in once.
    parts = ["`timescale 1ns/10ps"]
    parts.extend(primitives[name] for name in sorted(primitives))
    for flavour in FLAVOURS:
        parts.append(modules.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour))
        for cell in PHYSICAL_CELLS:
            parts.append(f"module {cell}_ASAP7_75t_{flavour};\nendmodule")

    pathlib.Path(args.out).write_text("\n".join(parts) + "\n")
    print(f"cell models: {len(primitives)} primitives, {len(FLAVOURS)} flavours, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
