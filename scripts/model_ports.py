#!/usr/bin/env python3
"""Times the block's ports through one of its Liberty models and compares them with the block.

For one mode and corner: writes a top netlist that holds one instance of the model's cell, and an
OpenSTA script that creates the mode's clocks on the top's ports and gives each port the budget of the
block's constraints, counted from the reference register's clock arrival that sign-off measured in the
block. It runs sta and compares the worst setup and hold slack of each port group with the worst slack
of the same ports in the block's sign-off (sta.tsv). Fails where a file is missing or a group has no
path on one of the two sides.
usage: model_ports.py MODE CORNER VIEWS_DIR SIGNOFF_TIMING_DIR OUT_DIR
"""
import os
import re
import subprocess
import sys

GROUPS = [("obs_data, obs_valid", r"^obs_(data\[\d+\]|valid)$"),
          ("tx_in_data, tx_in_valid", r"^tx_in_(data\[\d+\]|valid)$"),
          ("tx_out_data, tx_out_valid", r"^tx_out_(data\[\d+\]|valid)$"),
          ("res_data, res_valid", r"^res_(data\[\d+\]|valid)$"),
          ("fabric inputs", r"^(fab_in_(data\[\d+\]|valid)|fab_out_ready)$"),
          ("fabric outputs", r"^(fab_out_(data\[\d+\]|valid)|fab_in_ready)$"),
          ("scan_in", r"^scan_in\[\d+\]$"),
          ("scan_out", r"^scan_out\[\d+\]$")]


def fail(text):
    print(f"FAIL model_ports: {text}")
    sys.exit(2)


def ports_of(lib):
    """[(name, direction, width or None)] of the model's cell."""
    text = open(lib).read()
    types = {m.group(1): int(m.group(2)) for m in re.finditer(
        r'type \("([^"]+)"\) \{[^}]*?bit_width : (\d+);', text)}
    ports = []
    for m in re.finditer(r'\n    bus\("([^"]+)"\) \{\s*bus_type : "?([^";]+)"?;\s*direction : (\w+);', text):
        name, bus_type, direction = m.groups()
        if bus_type not in types:
            fail(f"{lib}: bus {name} has no known type")
        ports.append((name, direction, types[bus_type]))
    for m in re.finditer(r'\n    pin\("([^"\[]+)"\) \{\s*direction : (\w+);', text):
        ports.append((m.group(1), m.group(2), None))
    if not ports:
        fail(f"{lib}: no pin found")
    return ports


def write_top(ports, path):
    lines = ["module top (" + ", ".join(name for name, _, _ in ports) + ");"]
    for name, direction, width in ports:
        lines.append(f"  {direction}{f' [{width - 1}:0]' if width else ''} {name};")
    lines.append("  merganser_oeq u_block (" + ", ".join(f".{n}({n})" for n, _, _ in ports) + ");")
    lines.append("endmodule")
    open(path, "w").write("\n".join(lines) + "\n")


def block_slacks(tsv):
    """{(side, port): slack_ps} from sign-off's sta.tsv, over the paths that start or end at a port."""
    found = {}
    references = {}
    for line in open(tsv):
        row = line.rstrip("\n").split("\t")
        if row[0] == "reference" and len(row) >= 4:
            references[row[2]] = float(row[3]) * 1000.0
        if row[0] != "slack" or len(row) < 7:
            continue
        side, kind, slack, pin, start = row[1], row[2], float(row[4]) * 1000.0, row[5], row[6]
        port = pin if kind.startswith("output") else start
        if "/" in port:
            continue
        key = (side, port)
        found[key] = min(slack, found.get(key, slack))
    return found, references


def constraints(sdc, references, clock_masters):
    """The mode's clocks and port delays for the top: each -reference_pin adds that register's arrival."""
    out = []
    for line in open(sdc):
        line = line.strip()
        if line.startswith("create_clock") and "get_ports" in line:
            out.append(line)
        elif line.startswith("set_clock_uncertainty") and "get_clocks" in line:
            out.append(line)
        elif line.startswith(("set_input_delay", "set_output_delay")):
            m = re.match(r"(set_\w+_delay) (\S+) -clock \[get_clocks \{(\w+)\}\] (.*?)(-reference_pin \[get_pins \{([^}]+)\}\] )?(\[get_ports .*)$", line)
            if not m:
                fail(f"{sdc}: cannot read '{line[:120]}'")
            command, value, clock, flags, _, reference, ports = m.groups()
            value = float(value)
            if reference:
                if reference not in references:
                    fail(f"sign-off gives no arrival for the reference {reference}")
                value += references[reference]
            clock = clock_masters.get(clock, clock)
            out.append(f"{command} {value:.4f} -clock [get_clocks {{{clock}}}] {flags}{ports}")
    return out


def main():
    if len(sys.argv) != 6:
        fail(__doc__)
    mode, corner, views, timing, out_dir = sys.argv[1:]
    lib = os.path.join(views, f"merganser_oeq_{mode}_{corner}.lib")
    sdc = os.path.join(views, f"merganser_oeq_{mode}.sdc")
    tsv = os.path.join(timing, mode, corner, "sta.tsv")
    for path in (lib, sdc, tsv):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    os.makedirs(out_dir, exist_ok=True)
    ports = ports_of(lib)
    top = os.path.join(out_dir, f"top_{mode}_{corner}.v")
    write_top(ports, top)
    block, references = block_slacks(tsv)
    # core is a generated copy of its master (divide_by 1), which the model's arcs start from
    masters = {}
    for line in open(sdc):
        m = re.match(r"create_generated_clock -name (\w+) .*-master_clock \[get_clocks \{(\w+)\}\]", line)
        if m:
            masters[m.group(1)] = m.group(2)
    script = os.path.join(out_dir, f"model_{mode}_{corner}.tcl")
    lines = [f"read_liberty {lib}", f"read_verilog {top}", "link_design top"]
    lines += constraints(sdc, references, masters)
    lines.append("set_load 4 [all_outputs]")
    lines.append("proc worst {side ports dir} {")
    lines.append("  set ends [sta::find_timing_paths -path_delay $side $dir $ports -group_path_count 1 -endpoint_path_count 1]")
    lines.append("  if {[llength $ends] == 0} { return none }")
    lines.append("  return [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]")
    lines.append("}")
    port_names = []
    for name, direction, width in ports:
        port_names += [f"{name}[{i}]" for i in range(width)] if width else [name]
    directions = {n: d for n, d, w in ports}
    table = []
    for label, pattern in GROUPS:
        members = [p for p in port_names if re.match(pattern, p)]
        if not members:
            continue
        base = members[0].split("[")[0]
        direction = "-from" if directions[base] == "input" else "-to"
        lines.append(f'puts "group|{label}|[worst max [get_ports {{{" ".join(members)}}}] {direction}]|'
                     f'[worst min [get_ports {{{" ".join(members)}}}] {direction}]"')
        block_setup = min((block[("max", p)] for p in members if ("max", p) in block), default=None)
        block_hold = min((block[("min", p)] for p in members if ("min", p) in block), default=None)
        table.append((label, block_setup, block_hold))
    open(script, "w").write("\n".join(lines) + "\n")
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    open(os.path.join(out_dir, f"model_{mode}_{corner}.log"), "w").write(result.stdout + result.stderr)
    model = {}
    for line in result.stdout.splitlines():
        if line.startswith("group|"):
            _, label, setup, hold = line.split("|")
            model[label] = (setup, hold)
    if result.returncode != 0 or len(model) != len(table):
        fail(f"sta stopped or left groups out in {mode} {corner}, see {out_dir}/model_{mode}_{corner}.log")
    status = 0
    print(f"{mode} {corner}")
    for label, block_setup, block_hold in table:
        setup, hold = model[label]
        cells = []
        for name, model_value, block_value in (("setup", setup, block_setup), ("hold", hold, block_hold)):
            if model_value == "none" or block_value is None:
                cells.append(f"{name} model {model_value} block {block_value}")
                if (model_value == "none") != (block_value is None):
                    status = 1
                continue
            difference = float(model_value) - block_value
            cells.append(f"{name} model {float(model_value):8.1f} block {block_value:8.1f} diff {difference:+6.1f}")
        print(f"  {label:<28} " + "   ".join(cells))
    return status


if __name__ == "__main__":
    sys.exit(main())
