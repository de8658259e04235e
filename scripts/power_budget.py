import json
import os
import re
import statistics
import sys
import tomllib
from collections import Counter, defaultdict


def fail(message):
    sys.stdout.flush()
    sys.exit(f"power_budget: FAIL {message}")


def read_lines(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as text:
        return text.read().splitlines()


def table(title, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    print(f"\n{title}\n")
    for row in [header] + rows:
        print("  ".join(cell.rjust(width) if index else cell.ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))).rstrip())


def mw(value):
    return f"{value:.3f}"


if len(sys.argv) != 3:
    fail("usage: power_budget.py SIGNOFF_FOLDER BUDGET_TSV")
signoff, budget = sys.argv[1:]
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# sign-off figures
report = json.loads("\n".join(read_lines(f"{signoff}/report.json")))
figures = report.get("figures", {})
kinds = ["internal", "switching", "leakage"]
groups = ["clock", "sequential", "combinational", "macro", "pad"]
for name in ["power_mw", "workload_ns", "registers"] + [f"{group}_power_mw" for group in kinds + groups]:
    if name not in figures:
        fail(f"{signoff}/report.json has no figure {name}")

# power of each instance in mW
instances = {}
lines = read_lines(f"{signoff}/power/instances.tsv")
if lines[:1] != ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]:
    fail(f"{signoff}/power/instances.tsv has an unknown header")
for number, line in enumerate(lines[1:], 2):
    try:
        name, cell, internal, switching, leakage, _ = line.split("\t")
        instances[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3)
    except ValueError:
        fail(f"instances.tsv line {number} not understood: {line[:100]}")

# clock nets, sinks, sram and gate pins, connections
nets = {}
loads = []
registers = {}
pins = defaultdict(dict)
ports = {}
links = []
ended = False
for number, line in enumerate(read_lines(budget), 1):
    fields = line.split("\t")
    try:
        if ended:
            raise ValueError
        if fields[0] == "net" and len(fields) == 11:
            name, clock, driver, cell, parent = fields[1:6]
            density, duty, slew, pin_cap, wire_cap = map(float, fields[6:])
            nets[name] = dict(clock=clock, driver=driver, cell=cell, parent=parent, density=density,
                              slew=slew, pin_cap=pin_cap, wire_cap=wire_cap)
        elif fields[0] == "load" and len(fields) == 7:
            loads.append(dict(net=fields[1], instance=fields[2], cell=fields[3], pin=fields[4],
                              kind=fields[5], cap=float(fields[6])))
        elif fields[0] == "register" and len(fields) == 6:
            registers[fields[1]] = dict(cell=fields[2], net=fields[3], density=float(fields[4]))
        elif fields[0] == "pin" and len(fields) == 6:
            pins[fields[1]][fields[3]] = (float(fields[4]), float(fields[5]))
        elif fields[0] == "port" and len(fields) == 4:
            ports[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "link" and len(fields) >= 3:
            links.append((fields[1], fields[2], [member.split(" ") for member in fields[3:]]))
            if any(len(member) != 3 for member in links[-1][2]):
                raise ValueError
        elif fields == ["end"]:
            ended = True
        else:
            raise ValueError
    except ValueError:
        fail(f"{budget} line {number} not understood: {line[:100]}")
if not ended:
    fail(f"{budget} ends early")
for needed in ["clk", "hclk"]:
    if needed not in nets:
        fail(f"{budget} has no clock net {needed}")
if "cam_valid" not in ports:
    fail(f"{budget} has no cam_valid activity")

# kit figures
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
liberty = "\n".join(read_lines(f"{os.environ['PDK_ROOT']}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"))
found = re.search(r"nom_voltage\s*:\s*([\d.]+)", liberty)
if not found:
    fail("no nom_voltage in the tt Liberty")
volts = float(found.group(1))
limits = tomllib.loads("\n".join(read_lines(f"{root}/signoff/vdv.limits.toml")))
sram_mw = limits.get("power", {}).get("macro_mw", {})

# workload
core_hz = nets["clk"]["density"] / 2
seconds = figures["workload_ns"] * 1e-9
cycles = core_hz * seconds
camera_lines = round(ports["cam_valid"][0] * seconds / 2)
if camera_lines == 0:
    fail("no camera line in the workload")
print(f"{signoff}: core clock {core_hz / 1e6:.2f} MHz, workload {figures['workload_ns']:.0f} ns, "
      f"{cycles:.0f} core cycles, {camera_lines} camera lines, {cycles / camera_lines:.1f} cycles per line")

# groups rebuilt from the instances and the traced tree
tree = {net["driver"] for net in nets.values() if net["driver"] != "-"}
tree |= {load["instance"] for load in loads if load["kind"] == "dummy"}
missing = sorted((tree | registers.keys()) - instances.keys())
if missing:
    fail(f"{len(missing)} traced cells have no power in instances.tsv, {missing[0]} first")
srams = sorted(name for name, values in instances.items() if values[0].startswith("sky130_sram"))
fixed = sum(sram_mw.get(instances[name][0], 0) for name in srams)
group_of = {}
for name in instances:
    if name in tree:
        group_of[name] = "clock"
    elif name in registers:
        group_of[name] = "sequential"
    elif name in srams:
        group_of[name] = "macro"
    else:
        group_of[name] = "combinational"
sums = defaultdict(lambda: [0.0, 0.0, 0.0])
for name, (cell, *values) in instances.items():
    for index, value in enumerate(values):
        sums[group_of[name]][index] += value
totals = [sum(sums[group][index] for group in sums) for index in range(3)]
if len(registers) != figures["registers"]:
    fail(f"{len(registers)} registers on the clock trees, the sign-off counts {figures['registers']}")
if abs(sum(totals) + fixed - figures["power_mw"]) > 0.01:
    fail(f"instances and {fixed} mW of fixed SRAM power give {sum(totals) + fixed:.3f} mW, "
         f"the sign-off {figures['power_mw']:.3f} mW")
for index, kind in enumerate(kinds):
    if abs(totals[index] - figures[f"{kind}_power_mw"]) > 0.01:
        fail(f"{kind} power {totals[index]:.3f} mW against the sign-off's {figures[f'{kind}_power_mw']:.3f} mW")
for group in groups:
    value = sum(sums[group]) + (fixed if group == "macro" else 0)
    if abs(value - figures[f"{group}_power_mw"]) > 0.01:
        fail(f"{group} group {value:.3f} mW against the sign-off's {figures[f'{group}_power_mw']:.3f} mW")

rows = []
for group in groups:
    share = fixed if group == "macro" else 0
    rows.append([group, *map(mw, sums[group]), mw(share), mw(sum(sums[group]) + share),
                 mw(figures[f"{group}_power_mw"])])
rows.append(["total", *map(mw, totals), mw(fixed), mw(sum(totals) + fixed), mw(figures["power_mw"])])
rows.append(["sign-off", *(mw(figures[f"{kind}_power_mw"]) for kind in kinds), "", "", ""])
table("Power by group (mW)", ["group", "internal", "switching", "leakage", "fixed SRAM", "total", "sign-off"], rows)

# units: named cells by their top-level instance, the others by the cells they drive, then by their neighbours
flow_cells = re.compile(r"^(place|wire|rebuffer|split|load_slew|max_cap|max_length)\d+$|^hold|^(input|output)\d+$"
                        r"|^port_delay_|^scan_in_buffer|_driver\d+$|^ANTENNA_|^TAP_|^PHY_|^FILLER_")
unit = {}
for name in instances:
    parts = re.split(r"[./]", name, maxsplit=1)
    if name not in tree and not flow_cells.search(name) and len(parts) > 1:
        unit[name] = parts[0]
units = set(unit.values())
sinks = defaultdict(list)
neighbours = defaultdict(list)
for net, kind, members in links:
    if kind not in ("SIGNAL", "TIEOFF", "ANALOG"):
        continue
    parts = re.split(r"[./]", net, maxsplit=1)
    owner = parts[0] if len(parts) > 1 and parts[0] in units else None
    cells = [name for name, _, _ in members]
    for name, _, direction in members:
        if direction == "OUTPUT":
            sinks[name].append((owner, [cell for cell in cells if cell != name]))
        if len(cells) <= 32:
            neighbours[name].append((owner, cells))
for connections in (sinks, neighbours):
    open_cells = [name for name in connections if name not in unit]
    while open_cells:
        chosen = {}
        for name in open_cells:
            votes = Counter()
            for owner, cells in connections[name]:
                if owner:
                    votes[owner] += 1
                for cell in cells:
                    if cell in unit:
                        votes[unit[cell]] += 1
            if votes:
                chosen[name] = min(votes, key=lambda candidate: (-votes[candidate], candidate))
        if not chosen:
            break
        unit.update(chosen)
        open_cells = [name for name in open_cells if name not in chosen]

resets = {"u_core_reset", "u_core_peer", "u_fabric_peer"}
by_unit = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name, (cell, *values) in instances.items():
    if name in tree:
        label = "clock tree"
    elif name in srams:
        label = "u_ring SRAMs"
    elif re.match(r"^(ANTENNA_|TAP_|PHY_|FILLER_)", name):
        label = "fill, taps, diodes"
    elif unit.get(name) in resets:
        label = "resets"
    else:
        label = unit.get(name, "top level")
    by_unit[label][0] += 1
    for index, value in enumerate(values):
        by_unit[label][index + 1] += value
by_unit["u_ring SRAMs, fixed"] = [0, fixed, 0.0, 0.0]
rows = [[label, count, *map(mw, values), mw(sum(values))]
        for label, (count, *values) in sorted(by_unit.items(), key=lambda item: -sum(item[1][1:]))]
rows.append(["total", sum(row[0] for row in by_unit.values()),
             *(mw(sum(row[index] for row in by_unit.values())) for index in (1, 2, 3)),
             mw(sum(sum(row[1:]) for row in by_unit.values()))])
table("Power by unit (mW)", ["unit", "cells", "internal", "switching", "leakage", "total"], rows)


# clock tree: cell roles, wire and sink pins
def role(name, cell):
    if "dlclkp" in cell:
        return "clock gates"
    if name.startswith(("port_delay_", "port_leaf_")):
        return "port delay buffers"
    if re.search(r"_pin_buffer(_\d+)?$", name):
        return "pin buffers"
    if re.search(r"_(split|delay)_buffer_\d+$", name):
        return "split and delay buffers"
    return "tree buffers"


clock_of = {net["driver"]: net["clock"] for net in nets.values() if net["driver"] != "-"}
cell_role = {}
for load in loads:
    if load["kind"] == "dummy":
        clock_of[load["instance"]] = nets[load["net"]]["clock"]
        cell_role[load["instance"]] = "dummy loads"
for name in clock_of:
    cell_role.setdefault(name, role(name, instances[name][0]))

clocks = ["core_clk", "fabric_clk"]
split = defaultdict(float)
counts = defaultdict(lambda: [0, 0.0])
for name, clock in clock_of.items():
    cell = instances[name][0].replace("sky130_fd_sc_hd__", "")
    split[("buffers", cell_role[name], clock)] += instances[name][1]
    counts[(cell_role[name], cell, clock)][0] += 1
    counts[(cell_role[name], cell, clock)][1] += instances[name][1]

leaf_nets = {load["net"] for load in loads if load["kind"] in ("register", "sram", "gate")}
pin_sum = defaultdict(float)
for load in loads:
    pin_sum[load["net"]] += load["cap"]
sink_names = {"register": "register CLK pins", "gate": "clock gate CLK pins", "sram": "SRAM clock pins",
              "tree": "tree cell inputs", "dummy": "dummy load inputs", "other": "other pins (diodes)"}
for name, net in nets.items():
    if net["driver"] == "-":
        continue
    energy = 0.5 * volts ** 2 * net["density"] * 1e-9
    computed = energy * (net["pin_cap"] + net["wire_cap"])
    if abs(computed - instances[net["driver"]][2]) > 1e-3 * computed + 1e-9:
        fail(f"switching of {net['driver']} is {computed:.6f} mW here and {instances[net['driver']][2]:.6f} mW in the sign-off")
    level = "leaf nets" if name in leaf_nets else "upper nets"
    split[("wire", f"wire of {level}", net["clock"])] += energy * net["wire_cap"]
for load in loads:
    net = nets[load["net"]]
    if net["driver"] == "-" or pin_sum[load["net"]] == 0:
        continue
    share = load["cap"] / pin_sum[load["net"]] * net["pin_cap"]
    split[("pins", sink_names[load["kind"]], net["clock"])] += 0.5 * volts ** 2 * net["density"] * 1e-9 * share

rows = []
for part in ["buffers", "wire", "pins"]:
    for label in sorted({key[1] for key in split if key[0] == part}):
        values = [split[(part, label, clock)] for clock in clocks]
        rows.append([part, label, *map(mw, values), mw(sum(values))])
    values = [sum(value for key, value in split.items() if key[0] == part and key[2] == clock) for clock in clocks]
    rows.append([part, "subtotal", *map(mw, values), mw(sum(values))])
values = [sum(value for key, value in split.items() if key[2] == clock) for clock in clocks]
rows.append(["tree", "total", *map(mw, values), mw(sum(values))])
table("Clock tree: buffers (internal), wire and sink pins (switching), mW", ["part", "item", *clocks, "total"], rows)
tree_total = sum(split.values())
if abs(tree_total - figures["clock_power_mw"]) > 0.01:
    fail(f"clock tree split adds to {tree_total:.3f} mW, the clock group is {figures['clock_power_mw']:.3f} mW")

rows = [[role_name, cell, *(counts[(role_name, cell, clock)][0] for clock in clocks),
         mw(sum(counts[(role_name, cell, clock)][1] for clock in clocks))]
        for role_name, cell in sorted({(key[0], key[1]) for key in counts})]
rows.append(["total", "", *(sum(value[0] for key, value in counts.items() if key[2] == clock) for clock in clocks),
             mw(sum(value[1] for value in counts.values()))])
table("Clock tree cells by role, type and size", ["role", "cell", *clocks, "internal mW"], rows)


# registers behind clock gates
gate_cache = {}


def gate_of(net_name):
    if net_name not in gate_cache:
        net = nets[net_name]
        if net["driver"] == "-":
            gate_cache[net_name] = None
        elif "dlclkp" in net["cell"]:
            gate_cache[net_name] = net["driver"]
        else:
            gate_cache[net_name] = gate_of(net["parent"])
    return gate_cache[net_name]


gate_groups = defaultdict(lambda: dict(gates=set(), registers=0, internal=0.0))
for name, register in registers.items():
    gate = gate_of(register["net"])
    key = re.sub(r"\[\d+\]", "[*]", gate) if gate else f"no gate, {nets[register['net']]['clock']}"
    gate_groups[key]["registers"] += 1
    gate_groups[key]["internal"] += instances[name][1]
    if gate:
        gate_groups[key]["gates"].add(gate)
rows = []
for key, group in sorted(gate_groups.items(), key=lambda item: (item[0].startswith("no gate"), item[0])):
    enables = [pins[gate]["GCLK"][0] / pins[gate]["CLK"][0] for gate in group["gates"] if pins[gate]["CLK"][0]]
    enable = f"{statistics.mean(enables):.4f}" if enables else ""
    spread = f"{min(enables):.4f} to {max(enables):.4f}" if len(enables) > 1 else ""
    rows.append([key, len(group["gates"]), group["registers"], f"{100 * group['registers'] / len(registers):.1f}",
                 enable, spread, mw(group["internal"])])
gated = sum(group["registers"] for key, group in gate_groups.items() if not key.startswith("no gate"))
rows.append(["behind a gate", "", gated, f"{100 * gated / len(registers):.1f}", "", "", ""])
table("Register clock pins behind clock gates, enable = gated clock toggles per clock toggle on the workload",
      ["gate group", "gates", "registers", "share %", "enable", "range", "register internal mW"], rows)

sequential = defaultdict(lambda: [0, 0.0])
for name, register in registers.items():
    key = (register["cell"].replace("sky130_fd_sc_hd__", ""), "gated" if gate_of(register["net"]) else "free")
    sequential[key][0] += 1
    sequential[key][1] += instances[name][1]
rows = [[cell, state, count, mw(internal), f"{1000 * internal / count:.3f}"]
        for (cell, state), (count, internal) in sorted(sequential.items())]
rows.append(["total", "", len(registers), mw(sum(value[1] for value in sequential.values())), ""])
table("Flip-flop internal power (sequential group) by cell and clock", ["cell", "clock", "count", "internal mW", "uW each"], rows)

# sram clock edges against accesses
view = "\n".join(read_lines(f"{signoff}/power/macro0.lib"))
edge_pj = {}
for port in ("clk0", "clk1"):
    block = re.search(r"pin\(%s\)\{(.*?)timing\(\)" % port, view, re.S)
    if not block:
        fail(f"no {port} in {signoff}/power/macro0.lib")
    energies = [float(value) for value in re.findall(r"_power\(scalar\)\{\s*values\(\"([-\d.e+]+)\"\);", block.group(1))]
    conditions = re.findall(r"when\s*:\s*\"([^\"]+)\"", block.group(1))
    if not energies or len(energies) != 2 * len(conditions) or len(set(energies)) != 1:
        fail(f"the SRAM view's {port} energy depends on the port's pins: {conditions} {energies}")
    edge_pj[port] = energies[0]
    print(f"\nSRAM view {port}: {len(conditions)} conditions ({', '.join(conditions)}), "
          f"each {energies[0]} pJ on the rising and on the falling edge")

words_per_line = 512
streams = 5
needed = {"clk0": words_per_line / len(srams), "clk1": streams * words_per_line / len(srams)}
rows = []
useless_mw = 0.0
useless_nj = 0.0
sram_internal = 0.0
for name in srams:
    for port, select in (("clk0", "csb0"), ("clk1", "csb1")):
        clock_cycles = pins[name][port][0] / 2 * seconds
        accesses = (1 - pins[name][select][1]) * cycles
        port_mw = 2 * edge_pj[port] * 1e-9 * pins[name][port][0] / 2
        idle_share = 1 - accesses / clock_cycles
        useless_mw += port_mw * idle_share
        useless_nj += 2 * edge_pj[port] * (clock_cycles - accesses) / camera_lines / 1000
        sram_internal += port_mw
        rows.append([name.split(".")[1], port, f"{clock_cycles / camera_lines:.1f}", f"{accesses / camera_lines:.1f}",
                     f"{needed[port]:.0f}", f"{(clock_cycles - accesses) / camera_lines:.1f}",
                     f"{2 * edge_pj[port] * (clock_cycles - accesses) / camera_lines / 1000:.2f}", mw(port_mw),
                     mw(port_mw * idle_share)])
if abs(sram_internal - sum(instances[name][1] for name in srams)) > 0.01:
    fail(f"SRAM clock edges give {sram_internal:.3f} mW, the SRAMs' internal power is "
         f"{sum(instances[name][1] for name in srams):.3f} mW")
rows.append(["total", "", "", "", "", "", f"{useless_nj:.2f}", mw(sram_internal), mw(useless_mw)])
table("SRAM clock cycles per camera line against accesses (per line on the workload)",
      ["SRAM", "port", "cycles", "accesses", "needed", "no access", "nJ no access", "port mW", "no access mW"], rows)

# levers
levers = []
target = 0.05 * figures["power_mw"]


def liberty_cell(cell):
    found = re.search(r'cell \("%s"\) \{(.*?)(\n    cell \(|\Z)' % cell, liberty, re.S)
    if not found:
        fail(f"no {cell} in the tt Liberty")
    return found.group(1)


def edge_energy(cell, slew, load):
    text = liberty_cell(cell)
    energies = []
    for edge in ("rise", "fall"):
        found = re.search(r'%s_power \("[^"]*"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);\s*values\((.*?)\);'
                          % edge, text, re.S)
        if not found:
            fail(f"no {edge} power table in {cell}")
        slews = [float(value) for value in found.group(1).split(",")]
        loads_index = [float(value) for value in found.group(2).split(",")]
        values = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', found.group(3))]
        row = max(0, min(len(slews) - 2, sum(value <= slew for value in slews) - 1))
        column = max(0, min(len(loads_index) - 2, sum(value <= load for value in loads_index) - 1))
        x = (slew - slews[row]) / (slews[row + 1] - slews[row])
        y = (load - loads_index[column]) / (loads_index[column + 1] - loads_index[column])
        energies.append(values[row][column] * (1 - x) * (1 - y) + values[row + 1][column] * x * (1 - y)
                        + values[row][column + 1] * (1 - x) * y + values[row + 1][column + 1] * x * y)
    return sum(energies) / 2


# the larger of rise and fall, as the sign-off's switching power takes it
def input_cap(cell, pin="A"):
    found = re.search(r'pin \("%s"\) \{(.*?)(\n        pin \(|\Z)' % pin, liberty_cell(cell), re.S)
    values = re.findall(r"\b(?:rise_|fall_)?capacitance : ([\d.]+);", found.group(1)) if found else []
    if not values:
        fail(f"no capacitance of {cell} pin {pin}")
    return max(map(float, values))


typical_load = statistics.median(nets[net]["pin_cap"] + nets[net]["wire_cap"] for net in leaf_nets)
typical_slew = statistics.median(net["slew"] for net in nets.values() if cell_role.get(net["driver"]) == "tree buffers")
energy = {size: edge_energy(f"sky130_fd_sc_hd__clkbuf_{size}", typical_slew, typical_load) for size in (4, 8, 16)}
print(f"\nclkbuf internal energy per edge at {typical_slew:.3f} ns input slew and {1000 * typical_load:.1f} fF "
      f"(median of the leaf nets), and input capacitance: " + ", ".join(
          f"clkbuf_{size} {1000 * value:.2f} fJ {1000 * input_cap(f'sky130_fd_sc_hd__clkbuf_{size}'):.3f} fF"
          for size, value in energy.items()))

per_edge = [instances[net["driver"]][1] / (net["density"] * 1e-9) for net in nets.values()
            if cell_role.get(net["driver"]) == "tree buffers" and net["density"] > 0]
print(f"tree buffers today: median {1000 * statistics.median(per_edge):.1f} fJ per edge of their output")

leaf_buffers, upper_buffers = 600, 60
replaced = {"tree buffers", "split and delay buffers", "dummy loads"}
today = sum(instances[name][1] for name in clock_of if cell_role[name] in replaced)
today_inputs = 0.0
for load in loads:
    if cell_role.get(load["instance"]) in replaced:
        net = nets[load["net"]]
        today_inputs += 0.5 * volts ** 2 * net["density"] * 1e-9 * load["cap"] / pin_sum[load["net"]] * net["pin_cap"]
edges = 2 * core_hz
planned = (leaf_buffers * energy[8] + upper_buffers * energy[16]) * edges * 1e-9
planned_inputs = 0.5 * volts ** 2 * edges * 1e-9 * (leaf_buffers * input_cap("sky130_fd_sc_hd__clkbuf_8")
                                                    + upper_buffers * input_cap("sky130_fd_sc_hd__clkbuf_16"))
count_today = sum(1 for name in clock_of if cell_role[name] in replaced)
levers.append(["a", "clock tree buffers, dummy loads, their input pins",
               f"{count_today} cells {mw(today)} + inputs {mw(today_inputs)}, less {leaf_buffers} clkbuf_8 and "
               f"{upper_buffers} clkbuf_16 toggling on every cycle {mw(planned)} + inputs {mw(planned_inputs)}",
               today + today_inputs - planned - planned_inputs])

gates = [name for name in pins if "dlclkp" in instances[name][0]]
# a new gate costs the most that any gate takes today, and its clock pin
clock_pin = input_cap("sky130_fd_sc_hd__sdlclkp_4", "CLK")
gate_cost = max(instances[name][1] for name in gates) + 0.5 * volts ** 2 * edges * 1e-9 * clock_pin
ports_gated = 2 * len(srams)
levers.append(["b", "SRAM clock edges that access nothing (estimate, typical-only SRAM view)",
               f"{mw(sram_internal)} in clock edges, {100 * useless_mw / sram_internal:.1f}% without access "
               f"{mw(useless_mw)}, less {ports_gated} gates at {1000 * gate_cost:.2f} uW",
               useless_mw - ports_gated * gate_cost])

register_group = defaultdict(list)
for name, register in registers.items():
    if not gate_of(register["net"]):
        register_group[re.sub(r"\[\d+\]", "[*]", re.sub(r"\$.*", "", name))].append(name)
pin_cap = {load["instance"]: load["cap"] for load in loads if load["kind"] == "register"}


def clock_pin_mw(name):
    return 0.5 * volts ** 2 * nets[registers[name]["net"]]["density"] * 1e-9 * pin_cap[name]


idle_groups = []
for key, names in register_group.items():
    rate = statistics.mean(2 * registers[name]["density"] / nets[registers[name]["net"]]["density"] for name in names)
    if len(names) >= 16 and rate < 0.01:
        idle_groups.append(key)
idle = [name for key in idle_groups for name in register_group[key]]
idle_mw = sum(instances[name][1] + clock_pin_mw(name) for name in idle)
levers.append(["c", "free-running registers idle on the workload (estimate)",
               f"{len(idle_groups)} groups of 16 or more whose Q toggles on under 1% of cycles, {len(idle)} "
               f"registers {mw(idle_mw)}, less {len(idle_groups)} gates",
               idle_mw - len(idle_groups) * gate_cost])

capture = [name for name in registers if re.match(r"u_ring\.u_ram\[\d+\]\.u_line_ram\.rdata", name)]
capture_full = sum(instances[name][1] + clock_pin_mw(name) for name in capture)
capture_mw = 0.0
for name in capture:
    sram = name.split(".rdata")[0] + ".u_sram"
    capture_mw += (instances[name][1] + clock_pin_mw(name)) * pins[sram]["csb1"][1]
levers.append(["d", "SRAM capture registers, enabled one cycle after a read (estimate)",
               f"{len(capture)} registers {mw(capture_full)}, {100 * capture_mw / capture_full:.1f}% of cycles "
               f"without a read {mw(capture_mw)}, less {len(srams)} gates",
               capture_mw - len(srams) * gate_cost])

rows = [[letter, line, arithmetic, mw(saving)] for letter, line, arithmetic, saving in levers]
rows.append(["", "all levers", "", mw(sum(lever[3] for lever in levers))])
rows.append(["", "all but b", "", mw(sum(lever[3] for lever in levers if lever[0] != "b"))])
rows.append(["", f"target, 5% of {figures['power_mw']:.2f} mW", "", mw(target)])
table("Levers (expected saving, mW)", ["", "budget line", "arithmetic", "saving"], rows)
print(f"\nidle register groups: {', '.join(sorted(idle_groups))}")
