#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

HEADER = ["mode", "port", "direction", "instance", "corner", "outside_max", "outside_min", "setup", "hold", "mean"]
FIGURES = ["outside_max", "outside_min", "setup", "hold"]
ROW = re.compile(r"^(\S+)  (\S+)  (input|output)  (\S+)  (\S+)  (\S+)  (\S+)  (\S+)  (\S+)  (\S+)(?:  (\S.*))?$")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
STEP = 5


class RecordError(Exception):
    pass


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: not a number: {text}") from None


def read_report(path, mode):
    """{port: {"direction": d, "rows": {(instance, corner): figures}}}, with the reason of each "-"."""
    path = Path(path)
    if not path.is_file():
        raise RecordError(f"missing report {path}")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split() != HEADER:
        raise RecordError(f"{path}:1: not the header of an outside-part report")
    closing = re.match(r"^(\d+) rows$", lines[-1]) if len(lines) > 1 else None
    if not closing:
        raise RecordError(f"{path}: no closing count of rows, so the report may be cut")
    if int(closing.group(1)) != len(lines) - 2:
        raise RecordError(f"{path}: {len(lines) - 2} rows where the closing line counts {closing.group(1)}")

    ports = {}
    for line_number, line in enumerate(lines[1:-1], start=2):
        where = f"{path}:{line_number}"
        match = ROW.match(line)
        if not match:
            raise RecordError(f"{where}: unparsed line: {line}")
        row_mode, port, direction, instance, corner, *texts, mean, reason = match.groups()
        if row_mode != mode:
            raise RecordError(f"{where}: mode {row_mode} in the report given for {mode}")
        figures = dict(zip(FIGURES, (number(text, where) for text in texts)))
        if number(mean, where) is None:
            raise RecordError(f"{where}: no mean clock arrival")
        if (None in figures.values()) != (reason is not None):
            raise RecordError(f"{where}: a \"-\" needs a reason, and only a \"-\" has one: {line}")
        entry = ports.setdefault(port, {"direction": direction, "rows": {}, "reasons": set()})
        if entry["direction"] != direction:
            raise RecordError(f"{where}: {port} is {entry['direction']} on an earlier line")
        if (instance, corner) in entry["rows"]:
            raise RecordError(f"{where}: second row for {port} in {instance} at {corner}")
        entry["rows"][(instance, corner)] = figures
        if reason:
            entry["reasons"].add(reason)

    contexts = set()
    for entry in ports.values():
        contexts |= set(entry["rows"])
    for port, entry in ports.items():
        missing = contexts - set(entry["rows"])
        if missing:
            instance, corner = sorted(missing)[0]
            raise RecordError(f"{path}: {port} has no row for {instance} at {corner}, and {len(missing) - 1} more are missing")
    return ports


def tcl_words(command, where):
    words = []
    index = 0
    while index < len(command):
        if command[index].isspace():
            index += 1
            continue
        start = index
        depth = {"{": 0, "[": 0}
        quoted = False
        while index < len(command):
            char = command[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and not depth["{"] and not depth["["]:
                quoted = not quoted
            elif char == "{" and not quoted:
                depth["{"] += 1
            elif char == "}" and not quoted:
                depth["{"] -= 1
            elif char == "[" and not depth["{"]:
                depth["["] += 1
            elif char == "]" and not depth["{"]:
                depth["["] -= 1
            elif char.isspace() and not quoted and not depth["{"] and not depth["["]:
                break
            if depth["{"] < 0 or depth["["] < 0:
                raise RecordError(f"{where}: unbalanced brackets")
            index += 1
        words.append(command[start:index])
    return words


def unbraced(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def port_patterns(word, variables, where):
    if word.startswith("$"):
        name = word[1:]
        if variables.get(name) is None:
            raise RecordError(f"{where}: {word} is not a set of ports")
        return variables[name]
    match = re.fullmatch(r"\[get_ports\s+(.+)\]", word, re.S)
    if not match:
        raise RecordError(f"{where}: ports given as {word}, which this record does not read")
    inner = tcl_words(match.group(1), where)
    if len(inner) != 1 or inner[0].startswith("-"):
        raise RecordError(f"{where}: get_ports with options: {word}")
    return unbraced(inner[0]).split()


def sdc_commands(path):
    text = Path(path).read_text()
    command, first = "", 0
    for line_number, line in enumerate(text.split("\n"), start=1):
        if not command and (not line.strip() or line.lstrip().startswith("#")):
            continue
        if not command:
            first = line_number
        command += line + "\n"
        words_open = command.count("{") - command.count("}") + command.count("[") - command.count("]")
        if words_open > 0 or command.rstrip("\n").endswith("\\"):
            continue
        if words_open < 0:
            raise RecordError(f"{path}:{first}: unbalanced brackets")
        yield f"{path}:{first}", command.replace("\\\n", " ").strip()
        command = ""
    if command:
        raise RecordError(f"{path}:{first}: command runs past the end of the file")


def read_budgets(path):
    """[(patterns, kind, side, value, where)] of the SDC's input and output delays, in order."""
    if not Path(path).is_file():
        raise RecordError(f"missing constraints {path}")
    variables = {}
    delays = []
    for where, command in sdc_commands(path):
        words = tcl_words(command, where)
        if words[0] == "set" and len(words) == 3:
            ports = re.fullmatch(r"\[get_ports\s.+\]", words[2], re.S)
            variables[words[1]] = port_patterns(words[2], variables, where) if ports else None
            continue
        if words[0] not in ("set_input_delay", "set_output_delay"):
            if re.search(r"\bset_(input|output)_delay\b", command):
                raise RecordError(f"{where}: a delay inside {words[0]}, which this record does not read")
            continue
        kind = "input" if words[0] == "set_input_delay" else "output"
        sides = []
        positional = []
        rest = words[1:]
        while rest:
            word = rest.pop(0)
            if word.startswith("{*}$") and word[4:] in variables:
                continue
            if word in ("-clock", "-reference_pin") and rest:
                rest.pop(0)
            elif word in ("-max", "-min"):
                sides.append(word[1:])
            elif word.startswith("-") and not re.fullmatch(r"-[0-9.]+", word):
                raise RecordError(f"{where}: {words[0]} {word} is not read by this record")
            else:
                positional.append(word)
        if len(positional) != 2:
            raise RecordError(f"{where}: unparsed delay: {command}")
        value = number(positional[0], where)
        if value is None:
            raise RecordError(f"{where}: no delay value: {command}")
        for side in sides or ["max", "min"]:
            delays.append((port_patterns(positional[1], variables, where), kind, side, value, where))
    return delays


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def bus_of(port):
    match = BIT.match(port)
    return (match.group(1), int(match.group(2))) if match else (port, None)


def assign_budgets(delays, ports, path):
    """{port: {"max": value, "min": value}} for every reported port, the last matching delay winning."""
    budgets = {}
    for patterns, kind, side, value, where in delays:
        for pattern in patterns:
            matched = [port for port in ports if glob_match(pattern, port) or glob_match(pattern, bus_of(port)[0])]
            if not matched:
                raise RecordError(f"{where}: {pattern} matches no port of the report")
            for port in matched:
                if ports[port]["direction"] != kind:
                    raise RecordError(f"{where}: {kind} delay on {ports[port]['direction']} port {port}")
                budgets.setdefault(port, {})[side] = value
    for port in ports:
        for side in ("max", "min"):
            if side not in budgets.get(port, {}):
                raise RecordError(f"{path}: no -{side} {ports[port]['direction']} delay for {port}")
    return budgets


def load(reports, constraints, modes):
    runs = {}
    for mode in modes:
        ports = read_report(reports[mode], mode)
        runs[mode] = (ports, assign_budgets(read_budgets(constraints[mode]), ports, constraints[mode]))
    for one in modes:
        for other in modes:
            missing = set(runs[one][0]) - set(runs[other][0])
            if missing:
                raise RecordError(f"{sorted(missing)[0]} is in the {one} report but not in the {other} one")
    return runs


def buses(ports):
    grouped = {}
    for port in ports:
        name, bit = bus_of(port)
        grouped.setdefault(name, []).append((bit, port))
    return {name: sorted(bits, key=lambda item: -1 if item[0] is None else item[0]) for name, bits in grouped.items()}


def worst(ports, members, figure, largest):
    best = None
    for bit, port in members:
        for (instance, corner), figures in sorted(ports[port]["rows"].items()):
            value = figures[figure]
            if value is None:
                continue
            if best is None or (value > best[0] if largest else value < best[0]):
                best = (value, instance, bit, corner)
    return best


def summary(ports, budgets, members):
    return {
        "max": [budgets[port]["max"] for _, port in members],
        "min": [budgets[port]["min"] for _, port in members],
        "outside_max": worst(ports, members, "outside_max", True),
        "outside_min": worst(ports, members, "outside_min", False),
        "setup": worst(ports, members, "setup", False),
        "hold": worst(ports, members, "hold", False),
    }


def overruns(ports, budgets, grouped, label):
    notes = []
    for name, members in grouped.items():
        for side, figure, largest, word in (("max", "outside_max", True, "above"), ("min", "outside_min", False, "below")):
            found = None
            for bit, port in members:
                budget = budgets[port][side]
                for (instance, corner), figures in sorted(ports[port]["rows"].items()):
                    value = figures[figure]
                    if value is None or (value <= budget if largest else value >= budget):
                        continue
                    excess = abs(value - budget)
                    if found is None or excess > found[0]:
                        found = (excess, value, budget, (value, instance, bit, corner))
            if found:
                excess, value, budget, context = found
                notes.append(f"- ``{name}``: {value:.1f} ps in {context_text(context)}, {excess:.1f} ps {word} "
                             f"the -{side} budget of {ps(budget)} ps {label}.")
    return notes


def ps(value):
    return str(int(value)) if value == int(value) else f"{value:.1f}"


def budget_text(values):
    return "/".join(ps(value) for value in sorted(set(values)))


def figure_text(found):
    return "\\-" if found is None else f"{found[0]:.1f}"


def context_text(found):
    if found is None:
        return ""
    value, instance, bit, corner = found
    return f"{instance}{'' if bit is None else f' [{bit}]'} {corner.upper()}"


def round_up(value):
    return STEP * math.ceil(round(value * 10) / (STEP * 10))


def round_down(value):
    return STEP * math.floor(round(value * 10) / (STEP * 10))


def table(caption, header, rows):
    cells = [header] + rows
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "   " + "  ".join("=" * width for width in widths)
    out = [f".. table:: {caption}", ""]
    out.append(rule)
    out.append("   " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    out.append(rule)
    for row in rows:
        out.append("   " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    out.append(rule)
    return "\n".join(out) + "\n"


def unmeasured(ports, grouped):
    notes = []
    for name, members in grouped.items():
        reasons = {}
        for bit, port in members:
            for reason in sorted(ports[port]["reasons"]):
                reasons.setdefault(reason, []).append(bit)
        for reason, bits in reasons.items():
            where = "" if bits == [None] else f" bit{'s' if len(bits) > 1 else ''} {', '.join(str(bit) for bit in bits)}"
            notes.append(f"- ``{name}``{where}: {reason}.")
    return notes


def record(runs, after, margin, modes):
    out = []
    for mode in modes:
        ports, budgets = runs[mode]
        grouped = buses(ports)
        before = {name: summary(ports, budgets, members) for name, members in grouped.items()}
        later = None
        if after:
            after_ports, after_budgets = after[mode]
            later = {name: summary(after_ports, after_budgets, members) for name, members in grouped.items()}

        for side, outside, slack, title in (("max", "outside_max", "setup", "latest"), ("min", "outside_min", "hold", "earliest")):
            header = ["port", "bits", "dir", "budget", "outside", "set by", slack, "at"]
            if later:
                header += ["new budget", "outside after", "set by", f"{slack} after", "at"]
            rows = []
            for name, members in grouped.items():
                entry = before[name]
                direction = ports[members[0][1]]["direction"]
                row = [f"``{name}``", str(len(members)), "in" if direction == "input" else "out",
                       budget_text(entry[side]), figure_text(entry[outside]), context_text(entry[outside]),
                       figure_text(entry[slack]), context_text(entry[slack])]
                if later:
                    new = later[name]
                    row += [budget_text(new[side]), figure_text(new[outside]), context_text(new[outside]),
                            figure_text(new[slack]), context_text(new[slack])]
                rows.append(row)
            out.append(table(f"Outside part, {title}, and {slack} slack through each port, {mode} (ps)", header, rows))

        rows = []
        for name, members in grouped.items():
            entry = before[name]
            old_min = min(entry["min"])
            new_max = "\\-" if entry["outside_max"] is None else ps(round_up(entry["outside_max"][0] + margin))
            new_min = "\\-" if entry["outside_min"] is None else ps(min(old_min, round_down(entry["outside_min"][0] - margin)))
            rows.append([f"``{name}``", budget_text(entry["max"]), new_max, budget_text(entry["min"]), new_min])
        out.append(table(f"Proposed budget, {mode}, with a margin of {ps(margin)} ps (ps)",
                         ["port", "max now", "max proposed", "min now", "min proposed"], rows))

        notes = overruns(ports, budgets, grouped, "before revision")
        if later:
            notes += overruns(after[mode][0], after[mode][1], grouped, "after revision")
        out.append(f"Outside parts beyond their budget in the {mode} mode:\n\n" + ("\n".join(notes) if notes else "None.") + "\n")

        notes = unmeasured(ports, grouped)
        if notes:
            out.append(f"Without a figure in the {mode} report:\n\n" + "\n".join(notes) + "\n")
    return "\n".join(out)


def held(run, modes):
    misses = []
    for mode in modes:
        ports, budgets = run[mode]
        grouped = buses(ports)
        misses += [f"{mode}: {note[2:]}" for note in overruns(ports, budgets, grouped, "in this run")]
        for port, entry in sorted(ports.items()):
            for (instance, corner), figures in sorted(entry["rows"].items()):
                for slack in ("setup", "hold"):
                    if figures[slack] is not None and figures[slack] < 0:
                        misses.append(f"{mode}: {slack} slack {figures[slack]:.1f} ps through {port} in {instance} at {corner}")
    return misses


def pairs(values, option):
    found = {}
    for value in values or []:
        mode, separator, path = value.partition("=")
        if not separator or not mode or not path:
            raise RecordError(f"{option} takes MODE=PATH, not {value}")
        if mode in found:
            raise RecordError(f"{option} names {mode} twice")
        found[mode] = path
    return found


def main():
    parser = argparse.ArgumentParser(description="Port budget tables from the outside parts that flat timing reports.")
    parser.add_argument("--report", action="append", metavar="MODE=PATH", help="outside-part report of a mode")
    parser.add_argument("--sdc", action="append", metavar="MODE=PATH", help="partition constraints of a mode")
    parser.add_argument("--after-report", action="append", metavar="MODE=PATH", help="report of the run after revision")
    parser.add_argument("--after-sdc", action="append", metavar="MODE=PATH", help="revised partition constraints")
    parser.add_argument("--margin", type=float, required=True, help="margin in ps added to the worst outside part")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--check", action="store_true",
                        help="fail if, in the last run given, an outside part lies beyond its budget or a slack is negative")
    arguments = parser.parse_args()

    try:
        if arguments.margin < 0:
            raise RecordError("the margin can't be negative")
        reports = pairs(arguments.report, "--report")
        constraints = pairs(arguments.sdc, "--sdc")
        after_reports = pairs(arguments.after_report, "--after-report")
        after_constraints = pairs(arguments.after_sdc, "--after-sdc")
        for given, option in ((reports, "--report"), (constraints, "--sdc")):
            for mode in arguments.modes:
                if mode not in given:
                    raise RecordError(f"no {option} for mode {mode}")
        if after_reports or after_constraints:
            for given, option in ((after_reports, "--after-report"), (after_constraints, "--after-sdc")):
                for mode in arguments.modes:
                    if mode not in given:
                        raise RecordError(f"no {option} for mode {mode}")
        runs = load(reports, constraints, arguments.modes)
        after = None
        if after_reports:
            after = load(after_reports, after_constraints, arguments.modes)
            for mode in arguments.modes:
                for one, other, label in ((runs, after, "after"), (after, runs, "before")):
                    missing = set(one[mode][0]) - set(other[mode][0])
                    if missing:
                        raise RecordError(f"{sorted(missing)[0]} has no row in the {mode} report {label} revision")
        print(record(runs, after, arguments.margin, arguments.modes), end="")
        if arguments.check:
            misses = held(after or runs, arguments.modes)
            if misses:
                raise RecordError("the budget does not hold:\n" + "\n".join(misses))
            print("budget_record: every outside part lies within its budget and every slack through a port is "
                  "positive, in every instance, mode and corner", file=sys.stderr)
    except RecordError as error:
        print(f"budget_record: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
