# deliberate test bug: holds the scan enable of one flop of the clk_mem chain
# (the write master's beat_index[0]) low in the routed netlist, so that the
# chain loads functional data there
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.v"
flop = re.compile(r"(sky130_fd_sc_hd__s\w*df\w*_\d+ \\u_axi_write_master\.beat_index\[0\]\S* +\([^;]*?\.SCE\()[^)]*(\))", re.S)
text = open(path).read()
text, count = flop.subn(r"\g<1>1'b0\g<2>", text, count=1)
if count != 1:
    sys.exit(f"scan_enable_cut: no scan flop beat_index[0] of the write master found in {path}")
open(path, "w").write(text)
print(f"scan_enable_cut: scan enable of the write master's beat_index[0] held low in {path}")
