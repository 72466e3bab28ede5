import os

from pyosys import libyosys as ys

folder = os.path.abspath(os.environ["SAME_FOLDER"])
options = os.environ.get("SAME_OPTIONS", "")
original_top = os.environ["SAME_ORIGINAL_TOP"]
changed_top = os.environ["SAME_CHANGED_TOP"]
wire_name = "\\" + os.environ["SAME_WIRE"]
wire_bit = int(os.environ["SAME_BIT"])
port_name = "\\" + os.environ["SAME_PORT"]
source_line = os.environ.get("SAME_SOURCE_LINE", "")
mode = os.environ["SAME_MODE"]

cell_file = os.path.join(folder, "clock_gate_cell.v")
with open(cell_file, "w") as handle:
    handle.write("(* blackbox *)\n"
                 "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
                 "endmodule\n")


def flat(top, sources):
    design = ys.Design()
    ys.run_pass("read_verilog -lib " + cell_file, design)
    ys.run_pass("read_slang --unroll-limit 100000 " + options + " --top " + top + " " + sources, design)
    ys.run_pass("hierarchy -top " + top, design)
    ys.run_pass("proc", design)
    ys.run_pass("flatten", design)
    ys.run_pass("opt_clean", design)
    return design


# the drawn change, applied by Yosys to the cell port that carries the bit
original = flat(original_top, os.environ["SAME_ORIGINAL_SOURCES"])
module = original.top_module()
found = []
for cell in module.cells_.values():
    if not cell.hasPort(ys.IdString(port_name)):
        continue
    if source_line and source_line not in cell.get_src_attribute():
        continue
    signal = cell.getPort(ys.IdString(port_name))
    for offset in range(signal.size()):
        bit = signal.extract(offset, 1).as_bit()
        if bit.wire is not None and bit.wire.name.str() == wire_name and bit.offset == wire_bit:
            found.append((cell.name.str(), offset))
if len(found) != 1:
    raise SystemExit("same_change: %d cells carry %s[%d] on port %s" % (len(found), wire_name, wire_bit, port_name))
cell_name, port_bit = found[0]
command = "mutate -mode %s -module %s -cell %s -port %s -portbit %d" % (mode, original_top, cell_name, port_name, port_bit)
print("same_change: " + command)
ys.run_pass(command, original)
ys.run_pass("rename " + original_top + " gold", original)
ys.run_pass("write_rtlil " + os.path.join(folder, "gold.il"), original)

changed = flat(changed_top, os.environ["SAME_CHANGED_SOURCES"])
ys.run_pass("rename " + changed_top + " gate", changed)
ys.run_pass("write_rtlil " + os.path.join(folder, "gate.il"), changed)

# register for register, the next states and outputs must agree
both = ys.Design()
ys.run_pass("read_verilog -lib " + cell_file, both)
ys.run_pass("read_rtlil " + os.path.join(folder, "gold.il"), both)
ys.run_pass("read_rtlil " + os.path.join(folder, "gate.il"), both)
ys.run_pass("equiv_make gold gate equiv", both)
ys.run_pass("hierarchy -top equiv", both)
ys.run_pass("equiv_simple", both)
ys.run_pass("equiv_status -assert", both)
print("same_change: the copy equals the drawn change")
