#!/usr/bin/env python3
# Writes the mutated copy of one RTL unit for the mutant proofs
import argparse
import pathlib
import sys

# Each change touches only the lines of its mutant. The module is renamed so that
# the copy and the original can be elaborated side by side.
MUTANTS = {
    "98": {
        "file": "rtl/lcs_cfg_regs.sv",
        "module": "lcs_cfg_regs",
        "old": (
            "        BUS_READ: begin\n"
            "          if (s_axil_arvalid) begin\n"
            "            arready_q <= 1'b0;\n"
            "            rvalid_q <= 1'b1;\n"
            "            rdata_q <= read_mapped ? read_value : '0;\n"
        ),
        "new": (
            "        BUS_READ: begin\n"
            "          rdata_q <= read_mapped ? read_value : '0;\n"
            "          if (s_axil_arvalid) begin\n"
            "            arready_q <= 1'b0;\n"
            "            rvalid_q <= 1'b1;\n"
        ),
    },
    "102": {
        "file": "rtl/lcs_layer_state.sv",
        "module": "lcs_layer_state",
        "old": (
            "    end else if (shadow_we) begin\n"
            "      shadow_q <= shadow_layers;\n"
            "      shadow_display_q <= shadow_display;\n"
            "    end\n"
        ),
        "new": (
            "    end else begin\n"
            "      shadow_q <= shadow_layers;\n"
            "      if (shadow_we) begin\n"
            "        shadow_display_q <= shadow_display;\n"
            "      end\n"
            "    end\n"
        ),
    },
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    source = pathlib.Path(args.source)
    if source.name != pathlib.Path(mutant["file"]).name:
        sys.exit(f"make_mutant: mutant {args.mutant} changes {mutant['file']}, not {source}")
    text = source.read_text()

    header = f"module {mutant['module']}\n"
    if text.count(mutant["old"]) != 1 or text.count(header) != 1:
        sys.exit(f"make_mutant: {mutant['file']} no longer holds the code of mutant {args.mutant}")

    text = text.replace(mutant["old"], mutant["new"])
    text = text.replace(header, f"module {mutant['module']}_mutant\n")
    pathlib.Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
