# Frame adjustment ECO: nets of release 1.0 found by their function

import collections
import os
import re
import sys

netlist_path, liberty_path, output_path = sys.argv[1:4]
registers = "\\u_core.u_spi.u_registers."

# Read the cells' output functions from the Liberty
liberty = open(liberty_path).read()
functions = {}
for cell_match in re.finditer(r'\n  cell \("?(\w+)"?\) \{', liberty):
    cell = cell_match.group(1)
    end = liberty.find("\n  cell (", cell_match.end())
    body = liberty[cell_match.end():end if end > 0 else len(liberty)]
    for pin_match in re.finditer(r'pin \("?(\w+)"?\) \{(.*?)\n    \}', body, re.S):
        function = re.search(r'function : "([^"]+)"', pin_match.group(2))
        if function:
            functions.setdefault(cell, {})[pin_match.group(1)] = function.group(1)
print("eco1_nets: %d cells with functions read" % len(functions))


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Z_][A-Z0-9_]*)\b", r'pins["\1"]', text)
    text = re.sub(r"(\]|\))\s+(pins|\(|~)", r"\1 & \2", text)
    text = re.sub(r"(\]|\))(pins|\()", r"\1 & \2", text)
    return text


# Read the routed netlist
text = open(netlist_path).read()
instances = {}
driver = {}
loads = collections.defaultdict(list)
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*(\\?[^()]*?)\s*\)", body)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in functions.get(cell, {}) or pin in ("Q", "Q_N"):
            driver[net] = (name, pin)
        else:
            loads[net].append(name)
print("eco1_nets: %d instances read from %s" % (len(instances), netlist_path))


# Find the nets that compute a given function of a few register outputs, nearest first
def search(inputs, wanted, levels=6):
    count = 1 << len(inputs)
    mask = (1 << count) - 1
    values = {}
    for index, net in enumerate(inputs):
        values[net] = sum(1 << row for row in range(count) if (row >> index) & 1)
    truth = sum(1 << row for row in range(count) if wanted([(row >> index) & 1 for index in range(len(inputs))]))

    def value(net, depth=0):
        if net in values:
            return values[net]
        if depth > 10 or net not in driver:
            return None
        name, output = driver[net]
        cell, pins_of = instances[name]
        if output not in functions.get(cell, {}):
            return None
        pins = {}
        for pin, source in pins_of.items():
            if pin == output:
                continue
            pins[pin] = value(source, depth + 1)
            if pins[pin] is None:
                return None
        result = eval(python_expression(functions[cell][output])) & mask
        values[net] = result
        return result

    found = []
    seen = set(inputs)
    frontier = list(inputs)
    for level in range(levels):
        following = []
        for net in frontier:
            for name in loads[net]:
                cell, pins_of = instances[name]
                for output in functions.get(cell, {}):
                    net_out = pins_of.get(output)
                    if net_out is None or net_out in seen:
                        continue
                    seen.add(net_out)
                    if value(net_out) is None:
                        continue
                    following.append(net_out)
                    if values[net_out] == truth:
                        found.append((level, net_out, cell))
        frontier = following
        if found:
            break
    return found


def register_output(name):
    return registers + name


def address_is(bits, address):
    return all(bit == (address >> index) & 1 for index, bit in enumerate(bits))


REG_STATUS = 0x02
REG_IRQ_EN = 0x29
read_address = [register_output("read_addr_core[%d]" % bit) for bit in range(7)]
write_address = [register_output("write_addr_core[%d]" % bit) for bit in range(7)]
searches = [
    ("write_status", write_address + [register_output("write_go")],
     lambda bits: bits[7] and address_is(bits[:7], REG_STATUS)),
    ("read_status", read_address, lambda bits: address_is(bits, REG_STATUS)),
    ("read_irq_enable", read_address, lambda bits: address_is(bits, REG_IRQ_EN)),
    ("read_load", [register_output("read_go"), register_output("snapshot_wait")],
     lambda bits: bits[0] and not bits[1]),
]

# Write each net as a Tcl variable, the first found at the lowest level
failed = False
with open(output_path, "w") as output:
    output.write("# Nets of release 1.0 found by eco1_nets.py from %s\n" % os.path.basename(netlist_path))
    for role, inputs, wanted in searches:
        found = search(inputs, wanted)
        if not found:
            print("FAIL eco1_nets: no net computes %s" % role)
            failed = True
            continue
        level, net, cell = sorted(found)[0]
        print("eco1_nets: %s is %s, driven by %s, %d levels from the registers, %d candidates"
              % (role, net, cell, level + 1, len(found)))
        output.write("set eco_net(%s) {%s}\n" % (role, net.lstrip("\\")))
if failed:
    sys.exit(1)
print("eco1_nets: wrote " + output_path)
