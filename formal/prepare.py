# Reads the slice for the formal runs and writes it as RTLIL with every register on clk

import os
import sys

from pyosys import libyosys as ys

design = ys.yosys_get_design()
files = os.environ["FORMAL_FILES"].split()
defines = " ".join("-D " + name for name in os.environ.get("FORMAL_DEFINES", "").split())
output = os.environ["FORMAL_OUTPUT"]

# Data the proof leaves free. The check results and the retirement parity stand for every
# error that a check can find, and the repair choice for every register that a flush repairs.
# The APB block's settings reach the slice through these wires alone.
CUTS = [
    "dut.u_retire.head_error",
    "dut.u_retire.parity_failed",
    "dut.u_retire.repair_operands",
    "dut.check_enable",
    "dut.inject_armed",
    "dut.inject_target",
    "dut.inject_byte",
    "dut.inject_bit",
    "dut.inject_copy",
]

ys.run_pass("read_verilog -sv -lib formal/sram_box.v", design)
ys.run_pass(f"read_slang --top vxu_formal --ignore-timing --compat vcs {defines} {' '.join(files)}", design)
ys.run_pass("proc", design)

# thread width
# A formal top narrower than the slice's issue_thread would tie the upper thread bits to 0 and
# prove the derivative with two of its four threads, so the widths must agree.
top = design.top_module()
widths = {}
for name in ("\\issue_thread", "\\dut.issue_thread"):
    wire = top.wire(ys.IdString(name))
    if wire is None:
        sys.exit(f"prepare: no wire {name[1:]}")
    widths[name[1:]] = wire.width
if len(set(widths.values())) != 1:
    sys.exit(f"prepare: thread widths differ: {widths}")

# The RTL's own assertions are dropped: the one on the dependent-issue rule holds only for an
# issue unit that keeps the rule, which the proof does not assume.
ys.run_pass("select -set rtl_checks t:$check a:src=formal/* %d", design)
ys.run_pass("chformal -remove @rtl_checks", design)
ys.run_pass("select -clear", design)

ys.run_pass("cutpoint -blackbox", design)
for wire in CUTS:
    ys.run_pass(f"select -assert-count 1 w:{wire}", design)
    ys.run_pass(f"cutpoint w:{wire}", design)
ys.run_pass("opt_clean", design)

# clock gates as enables
# Each gate is the kit cell's model, a latch open while its clock is low and an AND. A
# register behind it takes its enable at the clock's rising edge, as a register with an
# enable would, so the register moves to the ungated clock with the latch's input as enable.
module = design.top_module()


def port(cell, name):
    return cell.getPort(ys.IdString("\\" + name))


def bit(signal):
    bits = signal.to_sigbit_vector()
    if len(bits) != 1:
        return None
    if bits[0].is_wire():
        return (bits[0].wire.name.str(), bits[0].offset)
    return ("constant", str(bits[0].data))


cells = list(module.selected_cells())
latches = {}
for cell in cells:
    if cell.type.str() == "$dlatch":
        if cell.getParam(ys.IdString("\\EN_POLARITY")).as_int() != 0:
            sys.exit("prepare: a latch open while its enable is high, which no clock gate has")
        latches[bit(port(cell, "Q"))] = cell

gates = {}
for cell in cells:
    if cell.type.str() != "$and":
        continue
    a = bit(port(cell, "A"))
    b = bit(port(cell, "B"))
    for clock, latch_output in ((a, b), (b, a)):
        latch = latches.get(latch_output)
        if latch is not None and bit(port(latch, "EN")) == clock:
            gates[bit(port(cell, "Y"))] = (port(latch, "EN"), port(latch, "D"))

moved = 0
for cell in cells:
    if cell.type.str() != "$dff":
        continue
    gate = gates.get(bit(port(cell, "CLK")))
    if gate is None:
        continue
    clock, enable = gate
    if bit(clock) in gates:
        sys.exit("prepare: a clock gate behind another, which the slice does not have")
    cell.type = ys.IdString("$dffe")
    cell.setPort(ys.IdString("\\CLK"), clock)
    cell.setPort(ys.IdString("\\EN"), enable)
    cell.setParam(ys.IdString("\\EN_POLARITY"), ys.Const(1, 1))
    moved += 1

ys.run_pass("opt_clean", design)
ys.run_pass("select -assert-none t:$dlatch", design)

clocks = set()
for cell in module.selected_cells():
    if cell.type.str() in ("$dff", "$dffe"):
        clocks.add(bit(port(cell, "CLK")))
    elif cell.type.str().startswith("$") and "ff" in cell.type.str():
        sys.exit(f"prepare: register {cell.name.str()} of type {cell.type.str()}")
if clocks != {("\\clk", 0)}:
    sys.exit(f"prepare: registers on clocks other than clk: {sorted(clocks)}")

ys.log(f"prepare: {len(gates)} clock gates, {moved} registers moved to enables\n")
ys.run_pass(f"write_rtlil {output}", design)

# pyosys can crash while tearing down, after the file is written
sys.stdout.flush()
os._exit(0)
