#!/usr/bin/env python3
"""Writes the faulty hand-off folders on which the read-back must fail.

Usage: handoff_cases.py HANDOFF_DIR CASES_DIR

Each case is a copy of a good hand-off folder, by links, with one view altered.
"""
import os
import re
import shutil
import sys

DESIGN = "lemon_ipf"


def copy_folder(handoff, case):
    os.makedirs(case)
    for name in os.listdir(handoff):
        source = os.path.abspath(os.path.join(handoff, name))
        if name == "readback":
            shutil.copytree(source, os.path.join(case, name))
        elif name != "readback.txt":
            os.symlink(source, os.path.join(case, name))


def replace(case, name, text):
    path = os.path.join(case, name)
    os.remove(path)
    with open(path, "w") as target:
        target.write(text)


def read(handoff, name):
    with open(os.path.join(handoff, name)) as source:
        return source.read()


def check(altered, original, what):
    if altered == original:
        sys.exit(f"handoff cases: {what} not found, so the case would not differ")
    return altered


# SS model without the clock-to-output arcs of pf_valid[1]
def liberty_case(handoff, case):
    text = read(handoff, f"{DESIGN}_SS.lib")
    pin = re.search(r'\n(\s*)pin\("pf_valid\[1\]"\) \{\n.*?\n\1\}', text, re.S)
    if not pin:
        sys.exit("handoff cases: no pin pf_valid[1] in the SS model")
    body = re.sub(r"\n\s*timing\(\) \{.*\n\s{6}\}", "", pin.group(0), flags=re.S)
    replace(case, f"{DESIGN}_SS.lib", check(text.replace(pin.group(0), body), text, "the arcs of pf_valid[1]"))


# Abstract with pf_ready[0] moved from M5 to M6
def abstract_case(handoff, case):
    text = read(handoff, f"{DESIGN}.lef")
    altered = re.sub(r"(PIN pf_ready\[0\]\n.*?LAYER )M5", r"\1M6", text, count=1, flags=re.S)
    replace(case, f"{DESIGN}.lef", check(altered, text, "pin pf_ready[0] on M5"))


# Pin list with pred_target_0[3] and pred_target_0[4] in each other's place
def pins_case(handoff, case):
    lines = read(handoff, f"{DESIGN}_pins.csv").splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if line.startswith("pred_target_0[3],"))
    second = next(index for index, line in enumerate(lines) if line.startswith("pred_target_0[4],"))
    names = [lines[first].split(",", 1), lines[second].split(",", 1)]
    lines[first] = names[1][0] + "," + names[0][1]
    lines[second] = names[0][0] + "," + names[1][1]
    replace(case, f"{DESIGN}_pins.csv", "".join(lines))


# Functional constraints at SS whose clk budgets count from a pin that the netlist lacks
def sdc_case(handoff, case):
    name = os.path.join("sdc", f"{DESIGN}_func_SS.sdc")
    text = read(handoff, name)
    altered = re.sub(r"(-clock \[get_clocks \{clk\}\][^\n]*-reference_pin \[get_pins \{)[^}]+/CLK\}",
                     r"\1u_nowhere/CLK}", text)
    os.remove(os.path.join(case, "sdc"))
    shutil.copytree(os.path.join(handoff, "sdc"), os.path.join(case, "sdc"))
    replace(case, name, check(altered, text, "a clk budget with a reference pin"))


# SS parasitics without the net that drives pf_valid[0]
def spef_case(handoff, case):
    source_path = os.path.join(handoff, f"{DESIGN}_SS.spef")
    with open(source_path) as source:
        header = []
        for line in source:
            header.append(line)
            if line.startswith("*PORTS"):
                break
        names = {}
        for line in header:
            match = re.match(r"\*(\d+) (\S+)", line)
            if match:
                names[match.group(2)] = match.group(1)
        net = names.get("pf_valid[0]")
        if net is None:
            sys.exit("handoff cases: pf_valid[0] is not in the SS parasitics' name map")
        target_path = os.path.join(case, f"{DESIGN}_SS.spef")
        os.remove(target_path)
        dropped = False
        with open(target_path, "w") as target:
            target.writelines(header)
            skipping = False
            for line in source:
                if line.startswith("*D_NET "):
                    skipping = line.split()[1] == f"*{net}"
                    dropped = dropped or skipping
                if not skipping:
                    target.write(line)
                if skipping and line.startswith("*END"):
                    skipping = False
        if not dropped:
            sys.exit("handoff cases: the SS parasitics have no net for pf_valid[0]")


# GDS of another design, the faulty input of the layer check
def gds_case(handoff, case):
    os.remove(os.path.join(case, f"{DESIGN}.gds"))
    os.symlink(os.path.join(os.path.dirname(os.path.abspath(__file__)), "upper_layers_bad.gds"),
               os.path.join(case, f"{DESIGN}.gds"))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_cases.py HANDOFF_DIR CASES_DIR")
    handoff, cases = sys.argv[1:]
    if not os.path.isfile(os.path.join(handoff, f"{DESIGN}.lef")):
        sys.exit(f"handoff cases: no hand-off views in {handoff}")
    for name, write in (("liberty", liberty_case), ("abstract", abstract_case), ("pins", pins_case),
                        ("gds", gds_case), ("sdc", sdc_case), ("spef", spef_case)):
        case = os.path.join(cases, name)
        copy_folder(handoff, case)
        write(handoff, case)
        print(f"handoff cases: {case}")


if __name__ == "__main__":
    main()
