#!/usr/bin/env python3
"""Write a copy of a netlist with one sg13g2_lgcp_1 added to its first module, on the clock port.

The cell check must fail this copy on that instance.
usage: barred_cell.py NETLIST.v BARRED.v
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__.strip().splitlines()[-1])
text = open(sys.argv[1]).read()
gate = " sg13g2_lgcp_1 barred_clock_gate (.CLK(clk), .GATE(1'b1), .GCLK());\n"
barred, count = re.subn(r"^endmodule", gate + "endmodule", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"error: no endmodule in {sys.argv[1]}")
open(sys.argv[2], "w").write(barred)
