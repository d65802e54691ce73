"""Run-time copies of the SRAM views that the layout flow reads."""

import pathlib
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]


def liberty_copy(source, target):
    # The 0.04 ns transition limit on address and mask pins is met by no cell
    # and stops repair at the slow corner. The SDC bounds those pins instead.
    text = source.read_text()
    text = re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    target.write_text(text)


def lef_copy(source, target):
    # The shipped LEF has no antenna figures, so the router would leave long
    # nets into the macro unprotected. A gate area on every input lets the
    # antenna repair see them.
    text = source.read_text()
    text = re.sub(r"^VERSION 5\.\d+ ;", "VERSION 5.7 ;", text, flags=re.M)
    text = re.sub(r"^NAMESCASESENSITIVE ON ;\n", "", text, flags=re.M)
    text = re.sub(r"(\n(\s*)DIRECTION INPUT ;)", r"\1\n\2ANTENNAGATEAREA 0.06 ;", text)
    target.write_text(text)


def main():
    macro_root = pathlib.Path(sys.argv[1])
    target_dir = pathlib.Path(sys.argv[2])
    target_dir.mkdir(parents=True, exist_ok=True)
    for name in MACROS:
        liberty_copy(macro_root / "lib" / f"{name}_TT_1p8V_25C.lib", target_dir / f"{name}.lib")
        lef_copy(macro_root / "lef" / f"{name}.lef", target_dir / f"{name}.lef")


if __name__ == "__main__":
    main()
