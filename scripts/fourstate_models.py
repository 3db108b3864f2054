#!/usr/bin/env python3
# ============================================================================
# fourstate_models.py : Icarus run-time copies of the kit cell models
# ============================================================================
import re
import sys

# Timing blocks are dropped, because Icarus cannot read some of their edge
# paths, and each delayed_* wire that a $setuphold used to drive is tied to
# its pin instead. LVT and SLVT names are copies of the regular-Vt models.
out = []
for path in sys.argv[1:]:
    text = open(path).read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    modules = re.split(r"(?=^module\s)", text, flags=re.M)
    fixed = []
    for module in modules:
        wires = re.findall(r"\bdelayed_(\w+)\b", module)
        ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in sorted(set(wires)))
        if ties:
            module = re.sub(r"^endmodule", ties + "endmodule", module, count=1, flags=re.M)
        fixed.append(module)
    text = "".join(fixed)
    text = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= wd_in;")
    out.append(text)
    if "_ASAP7_75t_R" in text:
        low = re.sub(r"^`ifdef _udp_def.*?^`endif", "", text, flags=re.S | re.M)
        out.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", low))
        out.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", low))
sys.stdout.write("\n".join(out))
