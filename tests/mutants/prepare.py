# Builds the flat proof model of a miter for sby (run with yosys -y), and the
# list of its assertion groups beside it (groups.txt)
import os
import re
import sys
from pyosys import libyosys as ys

top = os.environ["PROOF_TOP"]
sources = os.environ["PROOF_SOURCES"]
output = os.environ["PROOF_OUT"]
unreset = os.environ.get("PROOF_UNRESET", "").split()
free = set(os.environ.get("PROOF_FREE", "").split())
params = "".join(f" -G {value}" for value in os.environ.get("PROOF_PARAMS", "").split())

# kit clock gate as a box
box = os.path.join(os.path.dirname(output), "clock_gate_cell.v")
with open(box, "w") as handle:
    handle.write("module ICGx1_ASAP7_75t_R(output GCLK, input CLK, input ENA, input SE);\nendmodule\n")

design = ys.Design()
ys.run_pass(f"read_verilog -lib {box}", design)
ys.run_pass(f"read_slang --top {top}{params} {sources}", design)
ys.run_pass(f"hierarchy -top {top}; proc; flatten; chformal -lower; opt_clean", design)
module = design.top_module()


def name(text):
    return ys.IdString(text)


def port(cell, pin):
    return cell.getPort(name("\\" + pin))


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# Each flop behind a kit clock gate becomes a flop on clk that loads only when
# the gate is open. The gate latches its enable while clk is low, and every
# enable here comes from a flop on clk or from an input, so the gated flop
# loads at exactly those edges.
gates = {}
for cell in list(module.cells_.values()):
    if cell.type.str() == "\\ICGx1_ASAP7_75t_R":
        enable = module.Or(name("$ungate$" + cell.name.str()), port(cell, "ENA"), port(cell, "SE"))
        gates[ys.log_signal(port(cell, "GCLK"))] = (port(cell, "CLK"), enable)
        module.remove(cell)

gated = 0
for cell in list(module.cells_.values()):
    if cell.type.str() == "$dff" and ys.log_signal(port(cell, "CLK")) in gates:
        clock, enable = gates[ys.log_signal(port(cell, "CLK"))]
        load = module.Mux(name("$ungate$" + cell.name.str()), port(cell, "Q"), port(cell, "D"), enable)
        cell.setPort(name("\\CLK"), clock)
        cell.setPort(name("\\D"), load)
        gated += 1

# every flop on clk, no latch or box left
clock = ys.log_signal(ys.SigSpec(module.wire(name("\\clk"))))
flops = []
for cell in module.cells_.values():
    kind = cell.type.str()
    if kind == "$dff":
        if ys.log_signal(port(cell, "CLK")) != clock:
            fail(f"flop {cell.name.str()} is not on clk")
        flops.append(cell)
    elif cell.is_builtin_ff() or not kind.startswith("$"):
        fail(f"{kind} {cell.name.str()} is left")
print(f"clock gates {len(gates)}, gated flops {gated}, flops {len(flops)}")


def register_of(cell):
    q = port(cell, "Q")
    if not q.is_chunk() or q.as_chunk().wire is None:
        return None
    chunk = q.as_chunk()
    return chunk.wire.name.str()[1:], chunk.offset, chunk.width


def copy_of(register):
    return register is None or register[0].startswith(("u_design.", "u_mutant."))


# A reset edge loads zero into every flop of both copies, the mutant's unreset
# registers aside, whatever the state and the other inputs.
checked = {}
for cell in flops:
    register = register_of(cell)
    if copy_of(register) and (register is None or register[0] not in unreset):
        key = register[0] if register else cell.name.str()
        checked.setdefault(key, ys.SigSpec()).append(port(cell, "D"))


def clears(key, load):
    probe = module.addWire(name(f"\\reset_probe{len(module.wires_)}"), load.size())
    module.connect(ys.SigSpec(probe), load)
    try:
        ys.run_pass(f"sat -seq 1 -set reset_n 0 -prove {probe.name.str()[1:]} 0 -verify", design)
    except Exception:
        return False
    return True


loads = ys.SigSpec()
for load in checked.values():
    loads.append(load)
if not clears("all", loads):
    for key, load in checked.items():
        if not clears(key, load):
            print(f"ERROR: {key} is not cleared by a reset edge")
    fail("reset check")
print(f"reset check: {loads.size()} register bits of {len(checked)} registers load zero at a reset edge")

# Speculative reduction: the mutant reads the design's copy of every register
# claimed equal, and an assertion holds its own copy to it. Registers that may
# differ (PROOF_FREE, by base name) keep their own copies.
reduced = 0
if free:
    for cell in flops:
        register = register_of(cell)
        if register is None or not register[0].startswith("u_mutant."):
            continue
        wire_name, offset, width = register
        if wire_name.split(".")[-1] in free:
            continue
        twin_wire = module.wire(name("\\u_design." + wire_name[len("u_mutant."):]))
        if twin_wire is None:
            fail(f"{wire_name} has no twin in the design")
        twin = ys.SigSpec(twin_wire).extract(offset, width)
        wire = port(cell, "Q")
        own = module.addWire(name(f"$own${reduced}${wire_name}"), width)
        cell.setPort(name("\\Q"), ys.SigSpec(own))
        module.connect(wire, twin)
        same = module.Eq(name(f"$same${reduced}"), ys.SigSpec(own), twin)
        module.addAssert(name(f"$twin${reduced}${wire_name}"), same, ys.SigSpec(ys.Const(1, 1)))
        reduced += 1
    print(f"flops held to the design's: {reduced}")

# Each assertion joins the group of the first index in its name (a window
# place or an evaluator), the others group "top". sby proves one group a task
# and takes the other groups as assumptions delayed by one cycle, which is
# sound: a first failure of any group at some cycle would be one of its own
# task, with every assumption still holding up to that cycle.
groups = {}
for cell in module.cells_.values():
    if cell.type.str() == "$assert":
        index = re.search(r"\[(\d+)\]", cell.name.str())
        group = f"g{index.group(1)}" if index else "top"
        cell.set_string_attribute(name("\\proof_group"), group)
        groups[group] = groups.get(group, 0) + 1
print("assertion groups: " + " ".join(f"{group}:{count}" for group, count in sorted(groups.items())))
with open(os.path.join(os.path.dirname(output), "groups.txt"), "w") as handle:
    handle.write("".join(f"{group}\n" for group in sorted(groups)))

# start in the state a reset edge leaves
ys.run_pass("setundef -zero -init", design)
if unreset:
    ys.run_pass("setattr -unset init " + " ".join(f"w:{register}" for register in unreset), design)

ys.run_pass(f"opt_clean; write_rtlil {output}", design)
