"""Writes the antenna check's bad input: a small GDS in which one tag way
SRAM's A_ADDR[0] pin carries 200 um of Metal2 with no diode and no driver.

The kit's SRAM gives the pin a gate area of 0.20 um2 and 8.9 um2 of its own
Metal2, so the net's Metal2 ratio is about (8.9 + 52) / 0.2, over 300 against
the limit of 200. The SRAM's layout is read from the kit at run time and
written into the bad input in the build folder, not kept here.

Usage: klayout -b -r antenna_fault.py -rd sram=SRAM_GDS -rd output=OUTPUT_GDS
"""
import pya

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
METAL2 = (10, 0)
# A_ADDR[0] of the SRAM's abstract: RECT 204.52 0 204.78 0.26 on Metal2
PIN_X0, PIN_X1 = 204.52, 204.78
WIRE_UM = 200.0

layout = pya.Layout()
layout.read(sram)  # noqa: F821 (set by klayout -rd)
cell = layout.cell(SRAM)
if cell is None:
    raise RuntimeError(f"{sram} holds no cell {SRAM}")  # noqa: F821
top = layout.create_cell("antenna_fault")
top.insert(pya.DCellInstArray(cell.cell_index(), pya.DTrans(0, 0)))
metal2 = layout.layer(*METAL2)
top.shapes(metal2).insert(pya.DBox(PIN_X0, -WIRE_UM, PIN_X1, 0.26))
layout.write(output)  # noqa: F821
