#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# cell_models.py  Simulation models of the cells a netlist uses
# ------------------------------------------------------------------------------
import argparse
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                          "platforms/asap7/verilog/stdcell")
GATE_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# ------------------------------------------------------------------------------
# Sequential cells
# ------------------------------------------------------------------------------
# Registers, latches and clock gates update by nonblocking assignment, so that
# a buffered or gated clock cannot race its data in a simulation without
# delays. Gates come from the kit's RVT models, renamed for the other flavors.

SEQUENTIAL = [
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DFFHQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;",
     "always @(posedge CLK) QN <= ~D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;",
     "always @(negedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(posedge CLK) Q <= D;"),
    (r"DFFLQx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(negedge CLK) Q <= D;"),
    (r"DFFASRHQNx\d", "QN, D, RESETN, SETN, CLK", "output reg QN; input D, RESETN, SETN, CLK;",
     "always @(posedge CLK or negedge RESETN or negedge SETN)\n"
     "    if (!RESETN) QN <= 1'b1;\n"
     "    else if (!SETN) QN <= 1'b0;\n"
     "    else QN <= ~D;"),
    (r"DLLx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (!CLK) Q <= D;"),
    (r"DHLx\d", "Q, D, CLK", "output reg Q; input D, CLK;",
     "always @(CLK or D) if (CLK) Q <= D;"),
    (r"ICGx\d+(p\d+)?(DC)?", "GCLK, ENA, SE, CLK", "output GCLK; input ENA, SE, CLK; reg open;",
     "always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n"
     "  assign GCLK = CLK & open;"),
]

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def sequential_model(name, base):
    for pattern, ports, declarations, body in SEQUENTIAL:
        if re.fullmatch(pattern, base):
            return f"module {name} ({ports});\n  {declarations}\n  {body}\nendmodule\n"
    return None


# ------------------------------------------------------------------------------
# Gates from the kit
# ------------------------------------------------------------------------------

def kit_gates():
    gates = {}
    for file_name in GATE_FILES:
        with open(os.path.join(KIT_MODELS, file_name)) as handle:
            text = handle.read()
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", text, re.S | re.M):
            gates[match.group(1)] = match.group(0)
    return gates


def used_cells(netlists):
    cells = set()
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S", re.M)
    for netlist in netlists:
        with open(netlist) as handle:
            cells.update(pattern.findall(handle.read()))
    return sorted(cells)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    gates = kit_gates()
    models = []
    missing = []
    for cell in used_cells(args.netlists):
        base, flavor = SUFFIX.match(cell).groups()
        model = sequential_model(cell, base)
        if model is None and base in gates:
            model = re.sub(r"^module\s+\w+_ASAP7_75t_R\b", f"module {cell}", gates[base], count=1)
        if model is None and PHYSICAL.match(base):
            model = f"module {cell} ();\nendmodule\n"
        if model is None:
            missing.append(cell)
            continue
        models.append(model)

    if missing:
        sys.exit("cell models: no model for " + ", ".join(missing))
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n" + "\n".join(models))
    print(f"cell models: {len(models)} cells written to {args.out}")


if __name__ == "__main__":
    main()
