#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : kit cell models for every threshold flavour
# ----------------------------------------------------------------------------
import argparse
import glob
import os
import re
import sys

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The kit ships RVT models only. The flavours share their function, so
    # each module is repeated under the L and SL names; the UDPs are guarded.
    sources = sorted(glob.glob(os.path.join(args.kit, "verilog/stdcell/asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        sys.exit(f"cell_models.py: expected five model files in {args.kit}/verilog/stdcell, found {len(sources)}")

    modules = 0
    with open(args.output, "w") as output:
        for flavour in FLAVOURS:
            for source in sources:
                text = open(source).read()
                if flavour != "R":
                    text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
                modules += len(re.findall(r"^module\s", text, re.M))
                output.write(f"// {os.path.basename(source)}, flavour {flavour}\n")
                output.write(text)
                output.write("\n")
    print(f"cell_models.py: {modules} cell modules from {len(sources)} files in {args.output}")


if __name__ == "__main__":
    main()
