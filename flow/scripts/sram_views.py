#!/usr/bin/env python3
"""Run-time copies of the line-buffer SRAM views for the flow."""
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"


def lef_with_antenna(text):
    # The kit's LEF gives no gate area, so check_antennas would pass nets that
    # break the rule in the GDS; 0.06 um2 on every input lets the flow repair them.
    def add_area(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        return body.replace("DIRECTION INPUT ;", "DIRECTION INPUT ;\n      ANTENNAGATEAREA 0.06 ;", 1)

    return re.sub(r"   PIN (\S+)\n.*?   END \1\n", add_area, text, flags=re.S)


def lib_without_pin_slew(text):
    # The 0.04 ns limit on address and mask pins is met by no cell at the slow
    # corner and stops repair_design (RSZ-0090). The SDC sets the limit instead.
    cleaned, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)
    if count == 0:
        sys.exit("sram_views: no 0.04 ns max_transition found in the Liberty view")
    return cleaned


def main():
    pdk, out = Path(sys.argv[1]), Path(sys.argv[2])
    kit = pdk / "sky130A/libs.ref/sky130_sram_macros"
    out.mkdir(parents=True, exist_ok=True)

    lef = (kit / "lef" / f"{MACRO}.lef").read_text()
    patched = lef_with_antenna(lef)
    inputs = len(re.findall(r"DIRECTION INPUT", lef))
    if patched.count("ANTENNAGATEAREA") != inputs:
        sys.exit("sram_views: antenna area not added to every input pin")
    (out / f"{MACRO}.lef").write_text(patched)

    lib_name = f"{MACRO}_TT_1p8V_25C.lib"
    (out / lib_name).write_text(lib_without_pin_slew((kit / "lib" / lib_name).read_text()))


if __name__ == "__main__":
    main()
