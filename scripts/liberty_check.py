#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile

TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
DERATE = re.compile(r"^set_timing_derate\s+(-early|-late)\s+([0-9.]+)\s*(?:;.*|#.*)?$")
CLOCK_PIN_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
ROUNDING = 0.005   # values written to 0.01 ps
FIGURE = "liberty check figure"
DONE = "liberty check: done"


class Unreadable(Exception):
    pass


class Group:
    def __init__(self, name, args):
        self.name, self.args = name, args
        self.attrs, self.groups = {}, []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


# LIBERTY READER
def tokens(text):
    found, position, line = [], 0, 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise Unreadable(f"line {line}: unexpected {text[position:position + 20]!r}")
        word = match.group()
        if not (word.isspace() or word.startswith("/*") or word == "\\\n"):
            found.append((word[1:-1] if word.startswith('"') else word, line))
        line += word.count("\n")
        position = match.end()
    return found


def parse(text):
    words = tokens(text) + [(None, text.count("\n") + 1)]
    position = 0

    def peek():
        return words[position][0]

    def take(expected=None):
        nonlocal position
        word, line = words[position]
        if word is None or (expected is not None and word != expected):
            found = "the end of the file" if word is None else repr(word)
            raise Unreadable(f"line {line}: expected {expected or 'more'}, found {found}")
        position += 1
        return word

    def statement(parent):
        name = take()
        if peek() == ":":
            take(":")
            parent.attrs[name] = take()
            take(";")
            return
        take("(")
        args = []
        while peek() != ")":
            args.append(take())
            if peek() == ",":
                take(",")
        take(")")
        if peek() != "{":
            parent.attrs[name] = args
            take(";")
            return
        take("{")
        group = Group(name, args)
        while peek() != "}":
            statement(group)
        take("}")
        parent.groups.append(group)

    top = Group("", [])
    statement(top)
    if peek() is not None or [group.name for group in top.groups] != ["library"]:
        raise Unreadable(f"line {words[position][1]}: not one library group")
    return top.groups[0]


def numbers(text, where):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"{where}: not a list of numbers: {text!r}")


def table(group, templates, point, where):
    """Value of a table at a point, and a bound on the error of its linear interpolation there."""
    if group.args == ["scalar"]:
        return numbers(group.attrs["values"][0], where)[0], 0.0
    template = templates.get(group.args[0])
    if template is None:
        raise Unreadable(f"{where}: no template {group.args[0]}")
    variables = [template.attrs[key] for key in ("variable_1", "variable_2") if key in template.attrs]
    indexes = [numbers((group.attrs.get(f"index_{n}") or template.attrs[f"index_{n}"])[0], where)
               for n in range(1, len(variables) + 1)]
    grid = [numbers(row, where) for row in group.attrs["values"]]
    if len(variables) == 1:
        grid = [[value] for value in grid[0]] if len(grid) == 1 else grid
        variables.append(None)
        indexes.append([0.0])
    if len(grid) != len(indexes[0]) or any(len(row) != len(indexes[1]) for row in grid):
        raise Unreadable(f"{where}: values do not fill the {len(indexes[0])} x {len(indexes[1])} table")
    missing = [variable for variable in variables if variable is not None and variable not in point]
    if missing:
        raise Unreadable(f"{where}: no value for {missing[0]}")
    i, tx, bound_x = segment(indexes[0], point[variables[0]], where)
    j, ty, bound_y = segment(indexes[1], point.get(variables[1], 0.0), where)
    i1, j1 = min(i + 1, len(indexes[0]) - 1), min(j + 1, len(indexes[1]) - 1)
    value = ((1 - tx) * (1 - ty) * grid[i][j] + tx * (1 - ty) * grid[i1][j] + (1 - tx) * ty * grid[i][j1]
             + tx * ty * grid[i1][j1])
    bound = 0.0
    if bound_x:
        bound += bound_x * max(curvature(indexes[0], [row[k] for row in grid], i) for k in {j, j1})
    if bound_y:
        bound += bound_y * max(curvature(indexes[1], grid[k], j) for k in {i, i1})
    return value, bound


def segment(index, x, where):
    """Segment of an index that holds x, the position in it, and (x - a)(b - x) / 2 between points."""
    if len(index) == 1 or x == index[0]:
        return 0, 0.0, 0.0
    if not index[0] <= x <= index[-1]:
        raise Unreadable(f"{where}: {x:g} is outside the table's range {index[0]:g} to {index[-1]:g}")
    for n in range(len(index) - 1):
        low, high = index[n], index[n + 1]
        if low <= x <= high:
            if x in (low, high):
                return (n, 0.0, 0.0) if x == low else (n, 1.0, 0.0)
            return n, (x - low) / (high - low), (x - low) * (high - x) / 2
    raise Unreadable(f"{where}: index not increasing")


def curvature(index, values, n):
    """Largest second derivative that the table shows next to segment n."""
    found = [0.0]
    for first in (n - 1, n):
        if first >= 0 and first + 2 < len(index):
            x0, x1, x2 = index[first:first + 3]
            f0, f1, f2 = values[first:first + 3]
            found.append(abs(2 * ((f2 - f1) / (x2 - x1) - (f1 - f0) / (x1 - x0)) / (x2 - x0)))
    return max(found)


def liberty_arcs(library):
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, not one")
    pins = []
    for group in cells[0].groups:
        if group.name == "bus" and group.children("timing"):
            raise Unreadable(f"bus {group.args[0]} has arcs of its own")
        pins += [group] if group.name == "pin" else group.children("pin") if group.name == "bus" else []
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.children("timing"):
            kind = timing.attrs.get("timing_type", "combinational")
            clock = timing.attrs.get("related_pin")
            if kind in CLOCK_PIN_ARCS:
                continue
            if kind in CHECKS:
                side = CHECKS[kind]
            elif kind == "rising_edge":
                # The writer puts the early clock-to-output in the group with an sdf_cond.
                side = "min" if "sdf_cond" in timing.attrs else "max"
            else:
                raise Unreadable(f"{name}: a {kind} arc from {clock}, which this check does not compare")
            for group in timing.groups:
                if group.name in TABLES:
                    key = (name, clock, side, TABLES[group.name])
                    if key in arcs:
                        raise Unreadable(f"{name}: two {side} {TABLES[group.name]} arcs from {clock}")
                    arcs[key] = (pin, group)
    return templates, arcs


def sdc_derates(path):
    derates = {"-early": 1.0, "-late": 1.0}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["set_timing_derate"] and not any(word.startswith("[") for word in words):
                match = DERATE.match(line.strip())
                if not match:
                    raise Unreadable(f"{path}: cannot read the derate in {line.strip()!r}")
                derates[match.group(1)] = float(match.group(2))
    return derates


# BLOCK TIMING
# The worst path from each input, for each transition and each of setup and
# hold, comes from one search over all inputs. A port whose worst path is not
# among those found is searched again on its own, and every figure must carry
# the slack that the timer holds at the port.
FLAT_TIMING = r"""
proc worst_from {ports rf side count} {
  set worst {}
  foreach end [find_timing_paths -${rf}_from $ports -path_delay $side -group_path_count 1000000 \
                 -endpoint_path_count $count -unique_paths_to_endpoint] {
    if {[$end is_unconstrained] || ![$end is_check]} continue
    set start [[$end path] start_path]
    set name [get_full_name [$start pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $worst $name] && $slack >= [lindex [dict get $worst $name] 0]} continue
    set data [expr {[$end data_arrival_time] - [$start arrival]}]
    set value [expr {$side eq "max" ? $data + [$end margin] - [$end target_clk_delay]
                                     : [$end target_clk_delay] + [$end margin] - $data}]
    dict set worst $name [list $slack [get_name [$end target_clk]] [[$end target_clk_edge] transition] \
                            [expr {$value * 1e12}]]
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  lappend clock_ports [get_full_name $port]
  puts [format "%s\tclock\t%s\t%s\t%.4f\t%.4f" $FIGURE [get_name $clock] [get_full_name $port] \
          [get_property $port slew_min_rise] [get_property $port slew_max_rise]]
}
set inputs [lmap port [all_inputs] {if {[get_full_name $port] in $clock_ports} continue; set port}]
set found {}
foreach rf {rise fall} {
  foreach side {max min} {
    dict set found $rf $side [worst_from $inputs $rf $side 50]
  }
}
foreach port $inputs {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    foreach side {max min} {
      set slack [get_property $port slack_${side}_$rf]
      if {$slack > 1e20} continue
      if {![dict exists $found $rf $side $name] || abs([lindex [dict get $found $rf $side $name] 0] - $slack) > 1e-3} {
        set alone [worst_from [list $port] $rf $side 1]
        if {![dict exists $alone $name]} continue
        dict set found $rf $side $name [dict get $alone $name]
      }
      lassign [dict get $found $rf $side $name] path_slack clock edge value
      if {abs($path_slack - $slack) > 1e-3} {
        error "$name: the worst $side path of a $rf has slack $path_slack, the port $slack"
      }
      puts [format "%s\tport\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $FIGURE $name $clock $edge \
              [expr {$side eq "max" ? "setup" : "hold"}] $rf $value [get_property $port slew_${side}_$rf]]
    }
  }
}

# Clock to output, counted from the launching clock's edge at its port.
foreach rf {rise fall} {
  foreach side {max min} {
    foreach end [find_timing_paths -${rf}_to [all_outputs] -path_delay $side -group_path_count 1000000 \
                   -endpoint_path_count 1] {
      if {[$end is_unconstrained]} continue
      set path [$end path]
      if {![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } [$path tag] -> clock edge]} {
        error "no launching clock in the path tag [$path tag]"
      }
      set port [get_ports [get_full_name [$end pin]]]
      set launch [lindex [[get_clocks $clock] waveform] [expr {$edge eq "^" ? 0 : 1}]]
      set load [expr {([sta::port_ext_pin_cap $port $side] + [sta::port_ext_wire_cap $port $side]) * 1e15}]
      puts [format "%s\tport\t%s\t%s\t%s\t%s\t%s\t%.4f\t%.4f" $FIGURE [get_full_name $port] $clock $edge $side $rf \
              [expr {([$end data_arrival_time] - $launch) * 1e12}] $load]
    }
  }
}
"""


def session_script(args):
    lines = [f"read_liberty {{{path}}}" for path in args.cell_liberty]
    lines += [f"read_verilog {{{args.netlist}}}", f"link_design {args.top}"]
    lines += [f"read_spef {{{path}}}" for path in args.spef]
    lines += [f"read_sdc {{{args.sdc}}}", "set_propagated_clock [all_clocks]", f'set FIGURE "{FIGURE}"',
              FLAT_TIMING, f'puts "{DONE}"']
    return "\n".join(lines) + "\n"


def flat_figures(args):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as stream:
        stream.write(session_script(args))
        script_path = stream.name
    try:
        run = subprocess.run([args.timer, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script_path],
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
        text, status = run.stdout, run.returncode
    except subprocess.TimeoutExpired as error:
        text, status = (error.stdout or b"").decode(errors="replace"), f"time-out after {args.timeout} s"
    finally:
        os.unlink(script_path)
    with open(args.log, "w") as stream:
        stream.write(text)
    if status != 0 or DONE not in text.splitlines():
        raise Unreadable(f"the timing session did not finish (exit {status}, log {args.log})")
    clocks, figures = {}, {}
    for line in text.splitlines():
        if not line.startswith(FIGURE + "\t"):
            continue
        fields = line.split("\t")[1:]
        if fields[0] == "clock":
            clocks[fields[1]] = {"port": fields[2], "min": float(fields[3]), "max": float(fields[4])}
            continue
        port, clock, edge, side, rf, value, condition = fields[1:]
        if edge != "^":
            raise Unreadable(f"{port}: the {side} {rf} path is timed from a falling edge of {clock}")
        figures[(port, clock, side, rf)] = (float(value), float(condition))
    return clocks, figures


# COMPARISON
def compare(arcs, templates, clocks, figures, derates):
    missing = sorted(set(figures) - set(arcs))
    if missing:
        raise Unreadable(f"{len(missing)} paths of the block have no arc, such as {' '.join(missing[0])}")
    rows = []
    for key, (pin, group) in sorted(arcs.items()):
        port, clock, side, rf = key
        where = f"{port} {side} {rf} from {clock}"
        if key not in figures:
            raise Unreadable(f"{where}: an arc with no path in the block")
        if clock not in clocks:
            raise Unreadable(f"{where}: {clock} is not a clock of the SDC")
        block, condition = figures[key]
        if side in ("setup", "hold"):
            clock_slew = clocks[clock]["min" if side == "setup" else "max"]
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": condition}
            scale = 1.0
        else:
            capacitance = float(pin.attrs.get(f"{rf}_capacitance", pin.attrs.get("capacitance", "0")))
            point = {"input_net_transition": clocks[clock][side], "total_output_net_capacitance": condition + capacitance}
            # A top applies its own cell derate to the model's clock-to-output.
            scale = derates["-late" if side == "max" else "-early"]
        value, bound = table(group, templates, point, where)
        rows.append((port, clock, side, rf, value * scale, block, (bound + ROUNDING) * scale))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's port arcs with the block's own timing")
    parser.add_argument("liberty", help="timing model of the block")
    parser.add_argument("--sdc", required=True, help="the SDC that the model was written with")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--cell-liberty", action="append", required=True, help="libraries of the corner's cells")
    parser.add_argument("--log", required=True)
    parser.add_argument("--table", help="every arc with both figures, as TSV")
    parser.add_argument("--timer", default="sta", help="OpenSTA or OpenROAD binary")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    parser.add_argument("--timer-tolerance", type=float, default=0.5, metavar="PS",
                        help="difference allowed between the model writer's timer and this one")
    parser.add_argument("--joint-inputs", type=float, default=15.0, metavar="PS",
                        help="pessimism allowed for gate inputs that the model writer times as switching together")
    args = parser.parse_args()

    name = os.path.basename(args.liberty)
    try:
        for path in [args.liberty, args.sdc, args.netlist] + args.spef + args.cell_liberty:
            if not os.path.isfile(path):
                raise Unreadable(f"{path} is missing")
        with open(args.liberty) as stream:
            templates, arcs = liberty_arcs(parse(stream.read()))
        derates = sdc_derates(args.sdc)
        clocks, figures = flat_figures(args)
        rows = compare(arcs, templates, clocks, figures, derates)
    except (OSError, ValueError, KeyError, IndexError, Unreadable) as error:
        print(f"liberty check: FAIL: {name}: {error}")
        return 1
    if not rows:
        print(f"liberty check: FAIL: {name}: no port arc")
        return 1

    # Positive where the model is pessimistic: a higher setup, hold or late
    # clock-to-output, or a lower early one. The model writer times the inputs
    # of a gate that carry one signal as switching together and OpenSTA does
    # not, so the model may read worse than this session, never better.
    failures, worst = [], {}
    for port, clock, side, rf, model, block, bound in rows:
        excess = block - model if side == "min" else model - block
        allowed = bound + args.timer_tolerance
        label = f"{port} {side} {rf} from {clock}: model {model:.2f}, block {block:.2f} ps"
        if excess < -allowed or excess > allowed + args.joint_inputs:
            failures.append(f"{label}, {excess:+.2f} ps")
        for direction in ("optimistic", "pessimistic"):
            signed = -excess if direction == "optimistic" else excess
            if direction not in worst or signed > worst[direction][0]:
                worst[direction] = (signed, label, allowed + (args.joint_inputs if direction == "pessimistic" else 0))
    if args.table:
        with open(args.table, "w") as stream:
            stream.write("port\tclock\tside\ttransition\tmodel_ps\tblock_ps\tbound_ps\n")
            for row in rows:
                stream.write("\t".join(row[:4]) + "".join(f"\t{value:.3f}" for value in row[4:]) + "\n")
    print(f"liberty check: {name}: {len(rows)} arcs compared with the block's timing in {os.path.basename(args.netlist)}")
    for direction, (signed, label, allowed) in sorted(worst.items()):
        print(f"  most {direction}: {max(signed, 0.0):.2f} ps, {label} (allowed {allowed:.2f} ps)")
    interpolation = max(rows, key=lambda row: row[6])
    print(f"  largest interpolation bound: {interpolation[6]:.2f} ps, {interpolation[0]} {interpolation[2]} {interpolation[3]}")
    if failures:
        print(f"liberty check: FAIL: {name}: {len(failures)} of {len(rows)} arcs outside the tolerance")
        for failure in failures[:8]:
            print(f"  {failure}")
        return 1
    print(f"liberty check: PASS: {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
