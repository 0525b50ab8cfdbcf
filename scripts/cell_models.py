#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold flavour used
# ============================================================================
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")


def flavours_of(text):
    return sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text)))


def write_models(text, directory, groups):
    """Copies of the kit's RVT models renamed to each flavour of the netlist.

    The kit ships RVT models only, and the other flavours are the same
    functions. Returns the files written, or raises OSError.
    """
    cell_dir = os.path.join(KIT, "stdcell")
    pattern = re.compile(rf"(asap7sc7p5t_({'|'.join(groups)})_RVT_\w+|empty)\.v$")
    os.makedirs(directory, exist_ok=True)
    files = []
    for name in sorted(os.listdir(cell_dir)):
        if not pattern.match(name):
            continue
        source = open(os.path.join(cell_dir, name)).read()
        for flavour in flavours_of(text):
            target = os.path.join(directory, name.replace(".v", f"_{flavour}.v"))
            with open(target, "w") as output:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source))
            files.append(target)
    if not files:
        raise OSError(f"no cell models found in {cell_dir}")
    return files


def macro_models(text):
    files = []
    for macro in sorted(set(re.findall(r"^\s*(fakeram\w+)\s", text, re.M))):
        path = os.path.join(KIT, macro + ".v")
        if not os.path.exists(path):
            raise OSError(f"{path} is missing")
        files.append(path)
    return files


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--groups", default="AO OA INVBUF SIMPLE SEQ")
    args = parser.parse_args()
    try:
        text = open(args.netlist).read()
        files = write_models(text, args.out, args.groups.split()) + macro_models(text)
    except OSError as error:
        sys.exit(f"cell_models: {error}")
    print("\n".join(files))
