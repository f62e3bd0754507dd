#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("kit_models", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
arguments = parser.parse_args()

# the kit models every cell in RVT only; the LVT and SLVT masters of the
# netlists get renamed copies with the same function
flavours = ["R", "L", "SL"]
sources = sorted(arguments.kit_models.glob("asap7sc7p5t_*_RVT_*.v"))
sources.append(arguments.kit_models / "empty.v")

text = []
for flavour in flavours:
    for source in sources:
        body = source.read_text()
        text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("\n".join(text))
