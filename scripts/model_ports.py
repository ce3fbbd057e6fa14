#!/usr/bin/env python3
"""Times the block's ports through its Liberty models and compares them with the block's own timing.

For each mode and corner the model's cell is placed alone in a top and timed in sta against the
constraints that sign-off timed the block with (its effective.sdc). The worst setup and hold slack of
each port group is compared with the block's, from a session set up as sign-off's and held to sign-off's
own figures (sta.tsv). A difference over the tolerance fails unless KNOWN explains it and the block
session confirms the figure that the explanation predicts.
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

# What the model leaves out by construction. Each cause names the figure of the block session that the
# model must then reproduce within the tolerance, in place of sign-off's.
OCV = ("write_timing_model sets the SDC's derates aside, so a setup or hold value holds the nominal "
       "insertion and internal path, and the top's derates cannot reach inside a check arc. The model "
       "matches the block timed without derates, counted from sign-off's reference arrival, with the top's "
       "own derates on its drivers added (the top timed again without derates gives them).")
CRPR = ("The model times each input from an unclocked arrival, so a check arc cannot give back the clock "
        "reconvergence credit that the block's input path gets between the reference register's clock and "
        "the capture clock. The model matches the block's nominal slack less its nominal CRPR credit, port "
        "by port.")
LATE_OUTPUT = ("The model has one clock-to-output arc, from the late path, which the top derates by 0.95 for "
               "hold. It matches the block's nominal late arrival derated so, against sign-off's hold "
               "requirement, and is optimistic by the spread between the late and early paths.")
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
              "emit_state ocv",
              "# OCV off, the macros' typical-only derate too",
              "set_timing_derate -early 1.0",
              "set_timing_derate -late 1.0",
              "foreach cell [get_lib_cells { */fakeregfile_128x64 */fakeram_256x64 */fakeram_32x46 }] {",
              "  set_timing_derate -cell_delay -early 1.0 $cell",
              "  set_timing_derate -cell_delay -late 1.0 $cell",
              "}",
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
    set ports_seen [dict create]

    # Sign-off's own list, the worst path of each endpoint in each path group
    if { $tag eq "ocv" } {
      foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000] {
        set port [port_of $end]
        if { $port ne "" } {
          dict set ports_seen $port 1
          emit_end $tag $side $port 0 $end
        }
      }
    }

    # Several paths an endpoint, so that a port path behind a worse internal one is seen too
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 8 \
                   -unique_paths_to_endpoint] {
      set port [port_of $end]
      if { $port ne "" } {
        dict set ports_seen $port 1
        emit_end $tag $side $port 1 $end
      }
    }

    # Inputs whose every path is behind eight others at its endpoints
    foreach port [all_inputs -no_clocks] {
      set port [get_full_name $port]
      if { [dict exists $ports_seen $port] } {
        continue
      }
      foreach end [sta::find_timing_paths -from [get_ports $port] -path_delay $side -group_path_count 1 \
                     -endpoint_path_count 1] {
        if { [$end check_role] ni { recovery removal } } {
          emit_end $tag $side $port 1 $end
        }
      }
    }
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

# The nominal input paths also give their CRPR credit, which only the path report shows
proc emit_end { tag side port rank end } {
  set credit -
  if { $tag eq "nominal" && ![[$end pin] is_top_level_port] } {
    sta::redirect_string_begin
    sta::report_path_end $end
    set text [sta::redirect_string_end]
    # The report's slack must be the path's own, or its unit is not ps
    if { ![regexp {(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism} $text -> credit]
         || ![regexp {(-?[\d.]+)\s+slack \(} $text -> reported]
         || abs($reported - [$end slack] * 1e12) > 0.01 } {
      set credit none
    }
  }
  puts $::out [join [list slack $tag $side $port $rank [expr { [$end slack] * 1e12 }] \
    [expr { [$end data_arrival_time] * 1e12 }] [expr { [$end data_required_time] * 1e12 }] $credit] \t]
}
"""


def read_block(path, references):
    """Reference arrivals {(tag, side, clock): ps}, the worst path of each port {(tag, side, port): (slack,
    arrival, required, CRPR credit or None)}, and the slack of each port where it is the endpoint's worst, as sign-off lists it."""
    arrivals, ends, first, ended = {}, {}, {}, False
    for line in open(path):
        row = line.rstrip("\n").split("\t")
        if row[0] == "end":
            ended = True
        elif row[0] == "arrival" and len(row) == 6:
            _, tag, side, clock, label, value = row
            if references.get(clock) != label:
                fail(f"{path}: the block session took {label} as the reference of {clock}, sign-off "
                     f"{references.get(clock)}")
            arrivals[(tag, side, clock)] = float(value)
        elif row[0] == "slack" and len(row) == 9:
            _, tag, side, port, rank, slack, arrival, required, credit = row
            key = (tag, side, port)
            credit = abs(float(credit)) if re.match(r"-?[\d.]+$", credit) else None
            if key not in ends or float(slack) < ends[key][0]:
                ends[key] = (float(slack), float(arrival), float(required), credit)
            if tag == "ocv" and rank == "0":
                first[(side, port)] = min(float(slack), first.get((side, port), float(slack)))
        else:
            fail(f"{path}: cannot read '{line.strip()[:120]}'")
    if not ended:
        fail(f"{path} has no end line")
    for clock in references:
        for tag in ("ocv", "nominal"):
            for side in ("max", "min"):
                if (tag, side, clock) not in arrivals:
                    fail(f"{path}: no {tag} {side} arrival at the reference register of {clock}")
    return arrivals, ends, first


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
    delay subtracts it."""
    masters, out, port_clocks = {}, [], {}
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
    return out, port_clocks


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
    constraints, port_clocks = top_constraints(sdc, arrivals)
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
    return slacks, port_names, port_clocks


# Comparison

def predicted(causes, side, port, ends, arrivals, port_clocks, model):
    """The model's slack at one port that the known causes predict from the block session."""
    clocks = port_clocks.get((side, port), set())
    if len(clocks) != 1:
        return None
    clock = next(iter(clocks))
    cause = causes[0]
    if cause == "ocv":
        if ("nominal", side, port) not in ends or ("underated", side, port) not in model:
            return None
        slack, _, _, credit = ends[("nominal", side, port)]
        if "crpr" in causes:
            if credit is None:
                return None
            slack -= credit
        # The top counts from the derated reference arrival, the nominal block from its own
        shift = arrivals[("ocv", side, clock)] - arrivals[("nominal", side, clock)]
        drivers = model[(side, port)] - model[("underated", side, port)]
        return slack + (-shift if side == "max" else shift) + drivers
    if cause == "late_clock_to_output":
        if ("nominal", "max", port) not in ends or ("ocv", "min", port) not in ends:
            return None
        late_arrival = ends[("nominal", "max", port)][1]
        # An output's nominal setup arrival counts from the clock edge, as does the top's
        return 0.95 * late_arrival - ends[("ocv", "min", port)][2]
    return None


def compare(model, port_names, signoff, ends, first, arrivals, port_clocks):
    """Rows of the table and the reasons for failing."""
    rows, problems = [], []
    for label, direction, pattern in GROUPS:
        members = [p for p, d in port_names if d == direction and re.match(pattern, p)]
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
            for ports, where in ((only_block, "the block times but the model does not"),
                                 (only_model, "the model times but the block does not")):
                if ports:
                    problems.append(f"{label} {word}: {len(ports)} ports that {where}, for example {ports[0]}")
            cell = {"model": None, "block": None, "difference": None, "cause": "", "ports": len(timed),
                    "listed": len(listed)}
            row[word] = cell
            if not timed or only_block:
                continue
            cell["model"] = min(model[(side, p)] for p in timed)
            cell["block"] = min(ends[("ocv", side, p)][0] for p in timed)
            cell["difference"] = cell["model"] - cell["block"]
            if abs(cell["difference"]) <= TOLERANCE:
                continue
            known = KNOWN.get((direction, word))
            if not known:
                problems.append(f"{label} {word}: model {cell['model']:.1f} block {cell['block']:.1f} "
                                f"({cell['difference']:+.1f} ps), no known cause")
                continue
            causes = [name for name, _ in known]
            label_causes = "+".join(causes)
            expected = [predicted(causes, side, p, ends, arrivals, port_clocks, model) for p in timed]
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
    return rows, problems


def figure(value):
    return "" if value is None else f"{value:.1f}"


def write_table(report, path):
    lines = []
    for mode, corner, rows, problems in report:
        lines.append(f"{mode} {corner}")
        lines.append("\t".join(["group", "ports", "model setup", "block setup", "difference", "predicted", "cause",
                                "model hold", "block hold", "difference", "predicted", "cause"]))
        for row in rows:
            cells = [row["group"], f"{row['setup']['ports']}/{row['hold']['ports']}"]
            for word in ("setup", "hold"):
                cell = row[word]
                cells += [figure(cell["model"]), figure(cell["block"]),
                          "" if cell["difference"] is None else f"{cell['difference']:+.1f}",
                          figure(cell.get("predicted")), cell["cause"]]
            lines.append("\t".join(cells))
        lines += [f"FAIL {problem}" for problem in problems]
        lines.append("")
    lines.append("Known causes:")
    for (direction, word), causes in sorted(KNOWN.items()):
        for cause, text in causes:
            lines.append(f"  {cause} ({direction} {word}): {text}")
    open(path, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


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
        arrivals, ends, first = read_block(block_tsv, references)
        model, port_names, port_clocks = model_session(lib, sdc, arrivals, corner, out_dir)
        rows, problems = compare(model, port_names, signoff, ends, first, arrivals, port_clocks)
        report.append((mode, corner, rows, problems))
    write_table(report, os.path.join(args.out, "model_ports.txt"))
    failed = sum(len(problems) for _, _, _, problems in report)
    print(f"{'FAIL' if failed else 'PASS'} model_ports: {len(report)} runs, {failed} groups over "
          f"{TOLERANCE:.0f} ps without a confirmed cause")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
