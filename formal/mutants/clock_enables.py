import os

from pyosys import libyosys as ys

top = os.environ["CHECK_TOP"]
sources = os.environ["CHECK_SOURCES"].split()
options = os.environ.get("CHECK_OPTIONS", "")
output = os.environ["CHECK_OUTPUT"]

# the kit's clock gate as a box, replaced below
cell_file = os.path.join(os.path.dirname(os.path.abspath(output)), "clock_gate_cell.v")
with open(cell_file, "w") as handle:
    handle.write("(* blackbox *)\n"
                 "module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);\n"
                 "endmodule\n")

design = ys.Design()
ys.run_pass("read_verilog -lib " + cell_file, design)
ys.run_pass("read_slang --unroll-limit 100000 " + options + " --top " + top + " " + " ".join(sources), design)
ys.run_pass("hierarchy -top " + top, design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("opt_clean", design)
module = design.top_module()


def driver(cell, port):
    bit = cell.getPort(ys.IdString(port)).as_bit()
    return (bit.wire.name.str(), bit.offset)


# A register behind a gate loads on the edges at which the latch, open while
# the clock is low, holds ENA or SE high, which are the values of the cycle
# before the edge. It becomes a register on the free-running clock with that
# enable, so that the model checker sees a single clock.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_L":
        gates[driver(cell, "\\GCLK")] = cell

registers = 0
for cell in list(module.cells_.values()):
    if cell.type.str() != "$dff" or driver(cell, "\\CLK") not in gates:
        continue
    gate = gates[driver(cell, "\\CLK")]
    enable = module.Or(ys.IdString("$gate_enable_%d" % registers),
                       gate.getPort(ys.IdString("\\ENA")), gate.getPort(ys.IdString("\\SE")))
    cell.type = ys.IdString("$dffe")
    cell.setPort(ys.IdString("\\CLK"), gate.getPort(ys.IdString("\\CLK")))
    cell.setPort(ys.IdString("\\EN"), enable)
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    registers += 1

for gate in gates.values():
    module.remove(gate)

# every register now on the rising edge of clk
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind in ("$dff", "$dffe"):
        rising = cell.getParam(ys.IdString("\\CLK_POLARITY")).as_bool()
        if driver(cell, "\\CLK") != ("\\clk", 0) or not rising:
            raise SystemExit("clock_enables: register " + cell.name.str() + " is not on the rising edge of clk")
    elif kind.startswith("$") and ("dff" in kind or "latch" in kind or kind in ("$ff", "$sr")):
        raise SystemExit("clock_enables: register " + cell.name.str() + " of kind " + kind + " is not handled")

print("clock_enables: %d clock gates, %d registers given enables" % (len(gates), registers))
ys.run_pass("opt_clean", design)
ys.run_pass("write_rtlil " + output, design)
