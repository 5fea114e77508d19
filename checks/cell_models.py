#!/usr/bin/env python3
"""Simulation models of the kit's cells in all three threshold voltages, in one file."""
import os
import re
import sys

KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Registers and latches get 10 ps from clock to output. The netlist is simulated without
# delays otherwise, and a flop whose clock passes a gate or buffer more than the flop before
# it would then take that flop's new value.
REGISTER_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


# The kit has models of its RVT cells only, so the LVT and SLVT ones are renamed copies.
# Its clock gates are left out for the project's own model.
def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_models.py OUTPUT.v")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    text = []
    for name in KIT_MODELS:
        with open(os.path.join(folder, name)) as source:
            text.append(source.read())
    text = "\n".join(text)

    text = re.sub(r"`celldefine\s*\nmodule ICG\w+.*?endmodule\s*\n`endcelldefine", "", text, flags=re.S)
    if re.search(r"^module ICG", text, re.M):
        sys.exit("cell_models: a clock gate model is left in the kit's files")
    text, delayed = REGISTER_OUTPUT.subn(r"\1buf #(0.01) (\2, \3);", text)
    if not delayed:
        sys.exit("cell_models: no register output found in the kit's models")

    with open(sys.argv[1], "w") as output:
        for flavour in ("R", "L", "SL"):
            output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
            output.write("\n")
    print(f"cell_models: {sys.argv[1]}, {delayed} register outputs delayed")


if __name__ == "__main__":
    main()
