#!/usr/bin/env python3
"""Times the block's ports through its Liberty models and compares them with the block's own timing.

For each mode and corner the model's cell is placed alone in a top and timed in sta against the
constraints that sign-off timed the block with (its effective.sdc). The setup and hold slack of every
port is compared with the block's, from a session set up as sign-off's and held to sign-off's own
figures (sta.tsv), and so is the worst port of each group. A difference over the tolerance fails unless
KNOWN explains it and the block session confirms the figure that the explanation predicts for that port.
usage: model_ports.py [--views DIR] [--signoff DIR] [--out DIR] [--reuse-block] [MODE:CORNER ...]
"""
import argparse
import os
import re
import subprocess
import sys

MODES = ("wide", "narrow", "shift")
CORNERS = ("SS", "TT", "FF")
TOLERANCE = 5.0
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

GROUPS = [("obs_data, obs_valid", "input", r"^obs_(data\[\d+\]|valid)$"),
          ("tx_in_data, tx_in_valid", "input", r"^tx_in_(data\[\d+\]|valid)$"),
          ("fab_in_*, fab_out_ready", "input", r"^(fab_in_(data\[\d+\]|valid)|fab_out_ready)$"),
          ("scan_in, scan_en", "input", r"^(scan_in\[\d+\]|scan_en)$"),
          ("tx_out_data, tx_out_valid", "output", r"^tx_out_(data\[\d+\]|valid)$"),
          ("res_data, res_valid", "output", r"^res_(data\[\d+\]|valid)$"),
          ("fab_out_*, fab_in_ready", "output", r"^(fab_out_(data\[\d+\]|valid)|fab_in_ready)$"),
          ("scan_out", "output", r"^scan_out\[\d+\]$")]

# Ports outside the groups, which neither side gives a budget check
OUTSIDE = [(r"^(VDD|VSS)$", "supply pins"),
           (r"^clk_\w+$", "clock inputs, which carry the clocks at the top"),
           (r"^rst_\w+_n$", "asynchronous resets, which the constraints give no input delay and bound only by "
                            "set_max_delay to their synchronizers, so the top has no check at them")]

# What the model leaves out by construction. Each cause names the figure of the block session that the
# model must then reproduce within the tolerance, in place of sign-off's.
OCV = ("write_timing_model sets the SDC's derates aside, so a setup or hold value holds the nominal "
       "insertion and internal path, and the top's derates cannot reach inside a check arc. The model "
       "matches the block timed without derates, counted from sign-off's reference arrival, with the top's "
       "own derates on its drivers added (the top timed again without derates gives them).")
CRPR = ("The model times each input from an unclocked arrival, so a check arc cannot give back the clock "
        "reconvergence credit that the block's input path gets between the reference register's clock and "
        "the capture clock. The model matches the worst path from the port in the nominal block timed with "
        "CRPR off, port by port.")
LATE_OUTPUT = ("The model has one clock-to-output arc an edge, from the late path, which the top derates early "
               "for hold. At each port and edge it matches the block's nominal late arrival derated so, against "
               "sign-off's hold requirement for that edge, and is optimistic by the spread between the late and "
               "early paths.")
KNOWN = {
    ("input", "setup"): [("ocv", OCV), ("crpr", CRPR)],
    ("input", "hold"): [("ocv", OCV), ("crpr", CRPR)],
    ("output", "hold"): [("late_clock_to_output", LATE_OUTPUT)],
}


def fail(text):
    print(f"FAIL model_ports: {text}")
    sys.exit(2)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# Block side

def signoff_slacks(tsv):
    """{(side, port): worst slack in ps} over sign-off's endpoints whose worst path starts or ends at a port."""
    found, references, ended = {}, {}, False
    for line in open(tsv):
        row = line.rstrip("\n").split("\t")
        if row[0] == "end":
            ended = True
        elif row[0] == "reference" and len(row) == 4:
            references[row[1]] = row[2]
        elif row[0] == "slack":
            if len(row) != 7:
                fail(f"{tsv}: cannot read '{line.strip()[:120]}'")
            side, role, slack, pin, start = row[1], row[2], float(row[4]) * 1000.0, row[5], row[6]
            if role.startswith("output"):
                port = pin
            elif "/" not in start and start:
                port = start
            else:
                continue
            if role in ("recovery", "removal"):
                continue
            key = (side, port)
            found[key] = min(slack, found.get(key, slack))
    if not ended:
        fail(f"{tsv} has no end line, so sign-off's run did not finish")
    return found, references


def signoff_libraries(tcl):
    text = open(tcl).read()
    m = re.search(r'set ::so::libs \[list (.*?)\]\n', text)
    if not m:
        fail(f"{tcl}: no library list")
    return re.findall(r'"([^"]+)"', m.group(1))


def block_session(mode, corner, signoff, out_dir):
    """Reference arrivals (early and late) and port slacks of the routed block, with and without derates,
    set up as sign-off sets up its own session."""
    timing = os.path.join(signoff, "timing", mode, corner)
    libraries = signoff_libraries(need(os.path.join(timing, "sta.tcl")))
    odb = need(os.path.join(signoff, "layout", "final.odb"))
    spef = need(os.path.join(signoff, "parasitics", f"{corner}.spef"))
    divider = "/"
    for line in open(spef):
        if line.startswith("*DIVIDER"):
            divider = line.split()[1]
            break
    script = os.path.join(out_dir, "block.tcl")
    result = os.path.join(out_dir, "block.tsv")
    lines = [f"read_liberty {{{lib}}}" for lib in libraries]
    lines += [f"read_db {{{odb}}}",
              f"sta::set_path_divider {{{divider}}}",
              f"read_spef {{{spef}}}",
              "sta::set_path_divider /",
              "source /opt/signoff/sdc.tcl",
              "set ::clock_tree_built 1",
              f"set ::SIGNOFF_MODE {mode}", f"set ::SIGNOFF_CORNER {corner}",
              f"cd {{{ROOT}}}",
              f"source constraints/merganser_oeq_{mode}.sdc",
              f"set out [open {{{result}}} w]",
              BLOCK_PROCS,
              "emit_loads",
              "emit_state ocv",
              "# OCV off, the macros' typical-only derate too",
              "set_timing_derate -early 1.0",
              "set_timing_derate -late 1.0",
              "foreach cell [get_lib_cells { */fakeregfile_128x64 */fakeram_256x64 */fakeram_32x46 }] {",
              "  set_timing_derate -cell_delay -early 1.0 $cell",
              "  set_timing_derate -cell_delay -late 1.0 $cell",
              "}",
              "# CRPR off too, as in a check arc of the model",
              "sta::set_crpr_enabled 0",
              "emit_state nominal",
              "puts $out end",
              "close $out"]
    open(script, "w").write("\n".join(lines) + "\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                         capture_output=True, text=True)
    open(os.path.join(out_dir, "block.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the block session stopped in {mode} {corner}, see {out_dir}/block.log")
    return result


BLOCK_PROCS = r"""
proc emit_state { tag } {
  sta::worst_slack_cmd max
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    set vertex [lindex [$::clock_arrival::chosen($key) vertices] 0]
    foreach side { max min } {
      dict for {edge seconds} [::clock_arrival::edges $vertex rise $side] {
        lassign $edge name corner source
        if { $name eq $clock && $source eq "rise" } {
          puts $::out "arrival\t$tag\t$side\t$clock\t$label\t[expr { $seconds * 1e12 }]"
        }
      }
    }
  }
  foreach side { max min } {

    # Sign-off's own list, the worst path of each endpoint in each path group
    if { $tag eq "ocv" } {
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set port [port_of $end]
        if { $port ne "" } {
          emit_end $tag $side $port signoff either $end
        }
      }
    }

    # The worst path from each input. A search by endpoint is not enough, because at a decoder
    # register the paths from fab_in_valid come first and one from a data bit can be the tenth.
    foreach port [all_inputs -no_clocks] {
      set name [get_full_name $port]
      foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if { [$end check_role] ni { recovery removal } } {
          emit_end $tag $side $name port either $end
        }
      }
    }

    # Each output edge apart, since the model has one arc an edge
    foreach port [all_outputs] {
      set name [get_full_name $port]
      foreach edge { rise fall } {
        foreach end [sta::find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
                       -endpoint_path_count 1] {
          emit_end $tag $side $name port $edge $end
        }
      }
    }
  }
}

# Timing arcs that leave each input, none where no cell reads the port
proc emit_loads { } {
  foreach port [all_inputs -no_clocks] {
    set loads 0
    set edges [[lindex [[sta::get_port_pin $port] vertices] 0] out_edge_iterator]
    while { [$edges has_next] } {
      $edges next
      incr loads
    }
    $edges finish
    puts $::out "loads\t[get_full_name $port]\t$loads"
  }
}

proc port_of { end } {
  if { [$end check_role] in { recovery removal } } {
    return ""
  }
  set pin [$end pin]
  set start [get_property $end startpoint]
  if { [$pin is_top_level_port] } {
    return [get_full_name $pin]
  } elseif { $start ne "NULL" && [$start is_top_level_port] } {
    return [get_full_name $start]
  }
  return ""
}

proc emit_end { tag side port source edge end } {
  puts $::out [join [list slack $tag $side $port $source $edge [expr { [$end slack] * 1e12 }] \
    [expr { [$end data_arrival_time] * 1e12 }] [expr { [$end data_required_time] * 1e12 }]] \t]
}
"""


def read_block(path, references):
    """Reference arrivals {(tag, side, clock): ps}, the worst path of each port {(tag, side, port): (slack,
    arrival, required)}, the same for each output edge {(tag, side, port, edge): ...}, and the slack of
    each port where it is the endpoint's worst, as sign-off lists it, and the arcs that leave each input."""
    arrivals, ends, edges, first, loads, ended = {}, {}, {}, {}, {}, False
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "end":
            ended = True
        elif row[0] == "loads" and len(row) == 3 and row[2].isdigit():
            loads[row[1]] = int(row[2])
        elif row[0] == "arrival" and len(row) == 6:
            _, tag, side, clock, label, value = row
            if references.get(clock) != label:
                fail(f"{path}: the block session took {label} as the reference of {clock}, sign-off "
                     f"{references.get(clock)}")
            arrivals[(tag, side, clock)] = float(value)
        elif row[0] == "slack" and len(row) == 9 and row[4] in ("signoff", "port") and \
                row[5] in ("either", "rise", "fall"):
            _, tag, side, port, source, edge, slack, arrival, required = row
            path_end = (float(slack), float(arrival), float(required))
            if (tag, side, port) not in ends or path_end[0] < ends[(tag, side, port)][0]:
                ends[(tag, side, port)] = path_end
            if edge != "either" and ((tag, side, port, edge) not in edges or
                                     path_end[0] < edges[(tag, side, port, edge)][0]):
                edges[(tag, side, port, edge)] = path_end
            if tag == "ocv" and source == "signoff":
                first[(side, port)] = min(path_end[0], first.get((side, port), path_end[0]))
        else:
            fail(f"{path}: cannot read '{line.strip()[:120]}'")
    if not ended:
        fail(f"{path} has no end line")
    for clock in references:
        for tag in ("ocv", "nominal"):
            for side in ("max", "min"):
                if (tag, side, clock) not in arrivals:
                    fail(f"{path}: no {tag} {side} arrival at the reference register of {clock}")
    return arrivals, ends, edges, first, loads


# Model side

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


def top_constraints(sdc, arrivals):
    """The block's constraints for the top, in ns: the clocks on their ports, propagated, the derates,
    drivers and loads, and each port delay counted from the clock edge at the port. A -reference_pin
    delay gets the reference register's arrival, late for -max and early for -min, and an output
    delay subtracts it. Also the ports that case analysis holds and the top's early derate."""
    masters, out, port_clocks, held, early = {}, [], {}, set(), 1.0
    for line in open(sdc):
        m = re.match(r"create_generated_clock -name (\w+) .*-master_clock \[get_clocks \{(\w+)\}\]", line)
        if m:
            masters[m.group(1)] = m.group(2)
    for line in open(sdc):
        line = line.rstrip("\n")
        if line.startswith("create_clock"):
            if "get_ports" not in line:
                fail(f"{sdc}: a clock that is not on a port: '{line[:120]}'")
            out.append(line)
        elif line.startswith("set_clock_uncertainty"):
            if line.split()[-1] not in masters:
                out.append(line)
        elif line.startswith(("set_driving_cell", "set_load")) or \
                (line.startswith("set_case_analysis") and "get_ports" in line) or \
                re.match(r"set_timing_derate -(early|late) [\d.]+$", line):
            out.append(line)
            if line.startswith("set_case_analysis"):
                held.add(re.search(r"\{(.*)\}", line).group(1))
            elif line.startswith("set_timing_derate -early"):
                early = float(line.split()[-1])
        elif line.startswith(("set_input_delay", "set_output_delay")):
            m = re.match(r"(set_\w+_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\] "
                         r"(-min|-max) (-add_delay )?(-reference_pin \[get_pins \{[^}]+\}\] )?(\[get_ports \{[^}]+\}\])$", line)
            if not m:
                fail(f"{sdc}: cannot read '{line[:160]}'")
            command, value, clock, side, add, reference, port = m.groups()
            value = float(value)
            if reference:
                key = ("ocv", side[1:], clock)
                if key not in arrivals:
                    fail(f"no {side[1:]} arrival of the reference register of {clock}")
                shift = arrivals[key] / 1000.0
                value += shift if command == "set_input_delay" else -shift
                port_clocks.setdefault((side[1:], re.search(r"\{(.*)\}", port).group(1)), set()).add(clock)
            out.append(f"{command} {value:.6f} -clock [get_clocks {{{masters.get(clock, clock)}}}] {side} {add or ''}{port}")
        # Exceptions bound the resets and crossings inside, the model was written under the case analysis
        # of inner pins, and the macros' derate has no cell at the top
        elif line.startswith(("set_max_delay", "set_false_path", "set_propagated_clock", "current_design",
                              "create_generated_clock", "set_timing_derate -cell_delay", "set_case_analysis",
                              " ", "#")) or not line:
            continue
        else:
            fail(f"{sdc}: no rule for '{line[:120]}'")
    for clock, master in masters.items():
        for side in ("setup", "hold"):
            ours = [l for l in open(sdc) if l.startswith(f"set_clock_uncertainty -{side}") and l.split()[-1] == clock]
            theirs = [l for l in open(sdc) if l.startswith(f"set_clock_uncertainty -{side}") and l.split()[-1] == master]
            if [l.split()[2] for l in ours] != [l.split()[2] for l in theirs]:
                fail(f"{sdc}: {clock} and its master {master} differ in {side} uncertainty")
    out.append("set_propagated_clock [all_clocks]")
    return out, port_clocks, held, early


TOP_PROCS = r"""
proc emit_slacks { tag } {
  foreach side { max min } {
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
      set pin [$end pin]
      if { [$pin is_top_level_port] } {
        set port [get_full_name $pin]
      } else {
        set port [get_name [$pin port]]
      }
      puts "slack\t$tag\t$side\t$port\t[expr { [$end slack] * 1e12 }]"
    }
  }
}
"""


def model_session(lib, sdc, arrivals, corner, out_dir):
    ports = ports_of(lib)
    top = os.path.join(out_dir, "top.v")
    write_top(ports, top)
    driver_lib = f"{os.environ['FLOW_HOME']}/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_LVT_{corner}_nldm_220122.lib.gz"
    # The first library sets the command units, so the constraints' ns come after it
    lines = [f"read_liberty {{{need(driver_lib)}}}",
             f"read_liberty {{{lib}}}",
             f"read_verilog {{{top}}}",
             "link_design top",
             "set_cmd_units -time ns -capacitance fF"]
    constraints, port_clocks, held, early = top_constraints(sdc, arrivals)
    lines += constraints
    # Again without derates, to learn what the top's own derates on its drivers give
    lines += [TOP_PROCS, "emit_slacks derated",
              "set_timing_derate -early 1.0", "set_timing_derate -late 1.0",
              "emit_slacks underated", "puts end"]
    script = os.path.join(out_dir, "model.tcl")
    open(script, "w").write("\n".join(lines) + "\n")
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", script], capture_output=True, text=True)
    open(os.path.join(out_dir, "model.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or "\nend" not in "\n" + run.stdout or re.search(r"^(Error|Warning)", run.stdout + run.stderr, re.M):
        fail(f"the model session stopped or warned in {out_dir}, see {out_dir}/model.log")
    slacks = {}
    for line in run.stdout.splitlines():
        row = line.split("\t")
        if row[0] == "slack" and len(row) == 5:
            key = (row[2], row[3]) if row[1] == "derated" else (row[1], row[2], row[3])
            slacks[key] = min(float(row[4]), slacks.get(key, float(row[4])))
        elif row[0] == "slack":
            fail(f"{out_dir}/model.log: cannot read '{line[:120]}'")
    port_names = []
    for name, direction, width in ports:
        port_names += [(f"{name}[{i}]", direction) for i in range(width)] if width else [(name, direction)]
    return slacks, port_names, port_clocks, held, early


# Comparison

def predicted(causes, side, port, block, arrivals, port_clocks, model, early):
    """The model's slack at one port that the known causes predict from the block session."""
    ends, edges = block
    clocks = port_clocks.get((side, port), set())
    if len(clocks) != 1:
        return None
    clock = next(iter(clocks))
    cause = causes[0]
    if cause == "ocv":
        if ("nominal", side, port) not in ends or ("underated", side, port) not in model:
            return None
        # The nominal session has CRPR off, which is the crpr cause
        slack = ends[("nominal", side, port)][0]
        # The top counts from the derated reference arrival, the nominal block from its own
        shift = arrivals[("ocv", side, clock)] - arrivals[("nominal", side, clock)]
        drivers = model[(side, port)] - model[("underated", side, port)]
        return slack + (-shift if side == "max" else shift) + drivers
    if cause == "late_clock_to_output":
        figures = []
        for edge in ("rise", "fall"):
            if ("ocv", "min", port, edge) not in edges:
                continue
            if ("nominal", "max", port, edge) not in edges:
                return None
            late_arrival = edges[("nominal", "max", port, edge)][1]
            # An output's nominal setup arrival counts from the clock edge, as does the top's
            figures.append(early * late_arrival - edges[("ocv", "min", port, edge)][2])
        return min(figures) if figures else None
    return None


def compare(model, port_names, signoff, block, first, arrivals, port_clocks, held, early, loads):
    """Rows of the table, every port's comparison and the reasons for failing."""
    ends = block[0]
    rows, ports, problems, grouped = [], [], [], set()
    for label, direction, pattern in GROUPS:
        members = [p for p, d in port_names if d == direction and re.match(pattern, p)]
        grouped.update(members)
        row = {"group": label}
        for side, word in (("max", "setup"), ("min", "hold")):
            listed = [p for p in members if (side, p) in signoff]
            unmatched = [p for p in listed if (side, p) not in first or abs(first[(side, p)] - signoff[(side, p)]) > 1.0]
            if unmatched:
                problems.append(f"{label} {word}: the block session does not reproduce sign-off at "
                                f"{len(unmatched)} ports, for example {unmatched[0]}")
            timed = [p for p in members if ("ocv", side, p) in ends]
            only_block = [p for p in timed if (side, p) not in model]
            only_model = [p for p in members if (side, p) in model and p not in timed]
            for missing, where in ((only_block, "the block times but the model does not"),
                                   (only_model, "the model times but the block does not")):
                if missing:
                    problems.append(f"{label} {word}: {len(missing)} ports that {where}, for example {missing[0]}")
            neither = [p for p in members if p not in timed and (side, p) not in model]
            unread = [p for p in neither if p not in held and loads.get(p) == 0]
            unexplained = [p for p in neither if p not in held and p not in unread]
            if unexplained:
                problems.append(f"{label} {word}: {len(unexplained)} ports that neither side times, that no case "
                                f"analysis holds and that drive a cell, for example {unexplained[0]}")
            both = [p for p in timed if (side, p) in model]
            cell = {"model": None, "block": None, "difference": None, "cause": "", "compared": len(both),
                    "held": len([p for p in neither if p in held]), "unread": unread, "worst": None,
                    "worst_port": ""}
            row[word] = cell
            if not both:
                continue
            known = KNOWN.get((direction, word))
            causes = [name for name, _ in known] if known else []
            label_causes = "+".join(causes)

            # Every port, against the block or its prediction, whichever is closer
            failed = []
            for port in both:
                model_slack, block_slack = model[(side, port)], ends[("ocv", side, port)][0]
                expected = predicted(causes, side, port, block, arrivals, port_clocks, model, early) if causes else None
                if expected is not None and abs(model_slack - expected) <= abs(model_slack - block_slack):
                    reference, verdict = expected, label_causes
                else:
                    reference, verdict = block_slack, "block"
                if abs(model_slack - reference) > TOLERANCE:
                    verdict = "FAIL"
                    failed.append(port)
                ports.append((label, word, port, model_slack, block_slack, expected, model_slack - reference, verdict))
                if cell["worst"] is None or abs(model_slack - reference) > abs(cell["worst"]):
                    cell["worst"], cell["worst_port"] = model_slack - reference, port
            if failed:
                worst = cell["worst_port"]
                expected = [entry[5] for entry in ports if entry[:3] == (label, word, worst)][0]
                problems.append(f"{label} {word}: {len(failed)} of {len(both)} ports neither match the block nor "
                                f"{label_causes or 'a known cause'} within {TOLERANCE:.0f} ps, worst {worst}: model "
                                f"{model[(side, worst)]:.1f} block {ends[('ocv', side, worst)][0]:.1f} predicted "
                                f"{figure(expected) or 'none'}")

            # The worst port of the group
            cell["model"] = min(model[(side, p)] for p in both)
            cell["block"] = min(ends[("ocv", side, p)][0] for p in both)
            cell["difference"] = cell["model"] - cell["block"]
            if abs(cell["difference"]) <= TOLERANCE:
                continue
            if not known:
                problems.append(f"{label} {word}: model {cell['model']:.1f} block {cell['block']:.1f} "
                                f"({cell['difference']:+.1f} ps), no known cause")
                continue
            expected = [predicted(causes, side, p, block, arrivals, port_clocks, model, early) for p in both]
            if None in expected:
                problems.append(f"{label} {word}: {cell['difference']:+.1f} ps, and the block session gives "
                                f"no prediction for the known causes ({label_causes})")
                continue
            cell["predicted"] = min(expected)
            if abs(cell["model"] - cell["predicted"]) > TOLERANCE:
                problems.append(f"{label} {word}: model {cell['model']:.1f} block {cell['block']:.1f} "
                                f"({cell['difference']:+.1f} ps), and {label_causes} predicts {cell['predicted']:.1f}")
                continue
            cell["cause"] = label_causes
        rows.append(row)

    # Ports outside the groups
    outside = {}
    for port, _ in port_names:
        if port in grouped:
            continue
        reasons = [reason for pattern, reason in OUTSIDE if re.match(pattern, port)]
        if port in held:
            reasons.append("held by case analysis")
        if not reasons:
            problems.append(f"{port} is in no group and in no class that is left out")
            continue
        timed = [side for side in ("max", "min") if (side, port) in model]
        if timed:
            problems.append(f"{port} is left out ({reasons[0]}), but the top times it")
        outside.setdefault(reasons[0], []).append(port)
    return rows, ports, outside, problems


def figure(value):
    return "" if value is None else f"{value:.1f}"


def signed(value):
    return "" if value is None else f"{value:+.1f}"


def write_table(report, path):
    lines = []
    for mode, corner, rows, ports, outside, problems in report:
        lines.append(f"{mode} {corner}")
        header = ["group"]
        for word in ("setup", "hold"):
            header += [f"model {word}", f"block {word}", "difference", "predicted", "cause", "ports",
                       "worst port after prediction", "at"]
        lines.append("\t".join(header))
        for row in rows:
            cells = [row["group"]]
            for word in ("setup", "hold"):
                cell = row[word]
                cells += [figure(cell["model"]), figure(cell["block"]), signed(cell["difference"]),
                          figure(cell.get("predicted")), cell["cause"], str(cell["compared"]),
                          signed(cell["worst"]), cell["worst_port"]]
            lines.append("\t".join(cells))
        for row in rows:
            for word in ("setup", "hold"):
                if row[word]["held"]:
                    lines.append(f"not compared: {row['group']} {word}, {row[word]['held']} ports held by case "
                                 f"analysis, which neither side times")
                if row[word]["unread"]:
                    lines.append(f"not compared: {row['group']} {word}, {len(row[word]['unread'])} ports that no "
                                 f"cell of the block reads ({', '.join(row[word]['unread'])})")
        for reason, names in outside.items():
            lines.append(f"not compared: {len(names)} ports ({', '.join(names)}), {reason}")
        lines.append(f"compared: {len(ports)} port checks, {sum(1 for p in ports if p[7] == 'block')} closest to "
                     f"the block and {sum(1 for p in ports if p[7] not in ('block', 'FAIL'))} to a known cause's "
                     f"prediction within {TOLERANCE:.0f} ps, {sum(1 for p in ports if p[7] == 'FAIL')} failed")
        lines += [f"FAIL {problem}" for problem in problems]
        lines.append("")
    lines.append("Known causes:")
    for (direction, word), causes in sorted(KNOWN.items()):
        for cause, text in causes:
            lines.append(f"  {cause} ({direction} {word}): {text}")
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


def write_ports(ports, path):
    lines = ["# Generated by scripts/model_ports.py, slack in ps",
             "\t".join(["group", "check", "port", "model", "block", "difference", "predicted",
                        "after prediction", "verdict"])]
    for label, word, port, model_slack, block_slack, expected, residual, verdict in ports:
        lines.append("\t".join([label, word, port, f"{model_slack:.2f}", f"{block_slack:.2f}",
                                f"{model_slack - block_slack:+.2f}", "" if expected is None else f"{expected:.2f}",
                                f"{residual:+.2f}", verdict]))
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Ports timed through the Liberty models against the block.")
    parser.add_argument("--views", default="build/handoff")
    parser.add_argument("--signoff", default="build/signoff/full")
    parser.add_argument("--out", default="build/own/model_ports")
    parser.add_argument("--reuse-block", action="store_true",
                        help="keep the finished block session of an earlier run in the same folder")
    parser.add_argument("runs", nargs="*", help="MODE:CORNER, all nine by default")
    args = parser.parse_args()
    runs = [tuple(run.split(":")) for run in args.runs] or [(m, c) for m in MODES for c in CORNERS]
    report = []
    for mode, corner in runs:
        if mode not in MODES or corner not in CORNERS:
            fail(f"unknown run {mode}:{corner}")
        out_dir = os.path.join(args.out, f"{mode}_{corner}")
        os.makedirs(out_dir, exist_ok=True)
        timing = os.path.join(args.signoff, "timing", mode, corner)
        lib = need(os.path.join(args.views, f"merganser_oeq_{mode}_{corner}.lib"))
        sdc = need(os.path.join(timing, "effective.sdc"))
        signoff, references = signoff_slacks(need(os.path.join(timing, "sta.tsv")))
        block_tsv = os.path.join(out_dir, "block.tsv")
        if not (args.reuse_block and os.path.isfile(block_tsv)):
            block_session(mode, corner, args.signoff, out_dir)
        arrivals, ends, edges, first, loads = read_block(block_tsv, references)
        model, port_names, port_clocks, held, early = model_session(lib, sdc, arrivals, corner, out_dir)
        rows, ports, outside, problems = compare(model, port_names, signoff, (ends, edges), first, arrivals,
                                                 port_clocks, held, early, loads)
        write_ports(ports, os.path.join(out_dir, "ports.tsv"))
        report.append((mode, corner, rows, ports, outside, problems))
    write_table(report, os.path.join(args.out, "model_ports.txt"))
    failed = sum(len(problems) for _, _, _, _, _, problems in report)
    compared = sum(len(ports) for _, _, _, ports, _, _ in report)
    print(f"{'FAIL' if failed else 'PASS'} model_ports: {len(report)} runs, {compared} port checks, {failed} "
          f"groups or classes of ports over {TOLERANCE:.0f} ps without a confirmed cause")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
