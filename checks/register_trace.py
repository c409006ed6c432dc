#!/usr/bin/env python3
"""Play every run of the B0 testbenches with the A1 RTL beside the B0 RTL, as the port lockstep check does, and
compare every register of B0 that also exists in A1 with its A1 namesake after each rising edge of its own clock.

The registers and their clocks come from the flops of B0's synthesized netlist, named as in the RTL, with the bit
and cell suffixes removed. A register is looked up by its hierarchical name in both RTL trees; one that A1 does not
have is listed as not compared. A register is compared from the first edge at which its A1 value holds no X, and
every later difference counts. Unpacked and packed forms of an array are compared element by element.

--exclude NAME=REASON takes a register, or with NAME[HIGH:LOW] some of its bits, out of the pass or fail result;
[*] in NAME matches any generate index. The excluded part is still compared, and its differences are printed with
the reason. An exclusion that matches no register fails the check.

The simulator command follows '--', with {files} for the file list and {top} for the top module; a run's plusargs
are appended to it.
"""

import argparse
import itertools
import math
import re
import shlex
import sys
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import gating_report
import lockstep
from benches import kit_models

TRACE_TOP = "register_trace_top"
B0_PATH = "u_lockstep.u_tb.dut"
A1_PATH = "u_lockstep.u_a1"
CLOCKS = ("clk_core", "clk_ifft", "clk_reg")
MASK_BITS = 1024
SHOWN = 3

TYPES = {"logic", "reg", "bit", "wire", "var", "int", "integer", "byte", "shortint", "longint", "signed", "unsigned",
         "input", "output", "inout", "enum", "struct", "packed"}
RESULT = re.compile(r"^REGISTER RESULT (\d+) samples (\d+) skipped (\d+) mismatches (\d+) first (\S+) "
                    r"known (\d+) first (\S+)$", re.M)
WIDTH = re.compile(r"^REGISTER WIDTH (\d+) a1 (\d+) b0 (\d+)$", re.M)
MISMATCH = re.compile(r"^REGISTER MISMATCH (\d+) at (\S+ ns): (.*)$", re.M)


class Fail(Exception):
    pass


# netlist registers and their clocks

def netlist_registers(path):
    """{register: (clock port, flops)} of every flop of the netlist, named as in the RTL."""
    try:
        cells, inputs = gating_report.parse_netlist(path)
    except gating_report.Fail as error:
        raise Fail(str(error))
    driver = {}
    for name, (cell_type, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "X", "Y", "GCLK") or (cell_type == "assign" and pin == "X"):
                net = gating_report.net_name(net)
                if net:
                    driver[net] = (name, pin)

    clocks = defaultdict(set)
    flops = defaultdict(int)
    for name, (cell_type, pins) in cells.items():
        if not gating_report.FLOP.match(cell_type):
            continue
        register = re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+$", "", name))
        net = gating_report.net_name(pins.get("CLK", ""))
        if net is None:
            raise Fail(f"flop {name} has no clock net")
        try:
            port, _, _ = gating_report.trace(cells, inputs, driver, net, set())
        except gating_report.Fail as error:
            raise Fail(f"flop {name}: {error}")
        clocks[register].add(port)
        flops[register] += 1
    if not flops:
        raise Fail(f"no flops in {path}")

    registers = {}
    for register, ports in clocks.items():
        if len(ports) != 1 or next(iter(ports)) not in CLOCKS:
            raise Fail(f"register {register} is clocked from {', '.join(sorted(ports))}")
        registers[register] = (ports.pop(), flops[register])
    return registers


# RTL scopes, constants and declarations

def without_bodies(words):
    """The words of a scope without attributes, and without function, task and typedef bodies, whose names are no
    registers."""
    kept = []
    index = 0
    ends = {"function": "endfunction", "task": "endtask"}
    while index < len(words):
        word = words[index]
        if word in ends:
            index = words.index(ends[word], index) + 1
            continue
        if word == "(" and words[index + 1:index + 2] == ["*"]:
            index += 2
            while words[index:index + 2] != ["*", ")"]:
                index += 1
            index += 2
            continue
        if word == "typedef":
            depth = 0
            while not (words[index] == ";" and depth == 0):
                depth += {"{": 1, "}": -1}.get(words[index], 0)
                index += 1
            kept.append(words[index - 1])
            index += 1
            continue
        kept.append(word)
        index += 1
    return kept


def design_units(files):
    """{module: words}, {constant: expression words} of the design's modules and packages."""
    modules = {}
    constants = {}
    for path in files:
        words = [word for _, _, word in lockstep.code_tokens(path.read_text())]
        index = 0
        while index < len(words):
            if words[index] in ("module", "package"):
                end = words.index("end" + words[index], index)
                if words[index] == "module":
                    modules[words[index + 1]] = words[index:end]
                else:
                    constants.update(parameters(words[index:end]))
                index = end
            index += 1
    return modules, constants


def group_end(words, start):
    """The index after the bracket group that opens at start."""
    depth = 0
    for index in range(start, len(words)):
        if words[index] in ("(", "[", "{"):
            depth += 1
        elif words[index] in (")", "]", "}"):
            depth -= 1
            if depth == 0:
                return index + 1
    raise Fail(f"unbalanced brackets after {' '.join(words[start:start + 8])}")


def expression_end(words, start):
    index = start
    while index < len(words) and words[index] not in (",", ";", ")"):
        index = group_end(words, index) if words[index] in ("(", "[", "{") else index + 1
    return index


def parameters(words):
    """{name: expression words} of the parameters and localparams in words."""
    found = {}
    for index, word in enumerate(words):
        if word not in ("parameter", "localparam"):
            continue
        equals = index + 1
        while equals < len(words) and words[equals] not in ("=", ";"):
            equals = group_end(words, equals) if words[equals] in ("[", "(", "{") else equals + 1
        if equals < len(words) and words[equals] == "=" and lockstep.is_identifier(words[equals - 1]):
            found[words[equals - 1]] = words[equals + 1:expression_end(words, equals + 1)]
    return found


def evaluate(words, scope, depth=0):
    if depth > 40:
        raise Fail(f"constant loop at {' '.join(words)}")
    text = []
    index = 0
    while index < len(words):
        word = words[index]
        if index + 1 < len(words) and words[index + 1] == "::":
            index += 2
            continue
        if word == "$" and words[index + 1:index + 2] == ["clog2"]:
            text.append("clog2")
            index += 2
            continue
        if re.fullmatch(r"\d+", word):
            text.append(word)
        elif lockstep.is_identifier(word):
            if word not in scope:
                raise Fail(f"unknown constant {word}")
            expression, outer = scope[word]
            text.append(str(evaluate(expression, outer, depth + 1)))
        elif word == "/":
            text.append("//")
        elif word in ("+", "-", "*", "%", "(", ")", "<", ">", "&", "|", "^"):
            text.append(word)
        else:
            raise Fail(f"can't evaluate {' '.join(words)}")
        index += 1
    try:
        return int(eval("".join(text), {"__builtins__": {}, "clog2": lambda value: math.ceil(math.log2(value))}))
    except (SyntaxError, ValueError, ZeroDivisionError) as error:
        raise Fail(f"can't evaluate {' '.join(words)}: {error}")


def statement_start(words, index):
    before = words[index - 1] if index else ";"
    labelled = index >= 3 and words[index - 2] == ":" and words[index - 3] == "begin"
    return before in (";", "begin", "end", "generate", "(", ",") or labelled


def declarations(words):
    """{name: [unpacked dimension words]} of the variables declared in words."""
    found = {}
    for start, word in enumerate(words):
        if not (word in TYPES or (word.endswith("_t") and lockstep.is_identifier(word))):
            continue
        if not statement_start(words, start) or words[start + 1:start + 2] == ["'"]:
            continue
        index = start
        while index < len(words) and (words[index] in TYPES or words[index].endswith("_t")
                                      or words[index] in ("[", "{")):
            index = group_end(words, index) if words[index] in ("[", "{") else index + 1
        while index < len(words) and lockstep.is_identifier(words[index]) and words[index] not in TYPES:
            name = words[index]
            index += 1
            dimensions = []
            while index < len(words) and words[index] == "[":
                end = group_end(words, index)
                dimensions.append(words[index + 1:end - 1])
                index = end
            found.setdefault(name, dimensions)
            if index < len(words) and words[index] == "=":
                index = expression_end(words, index + 1)
            if index + 1 < len(words) and words[index] == ",":
                index += 1
            else:
                break
    return found


def generate_block(words, label):
    for index in range(len(words) - 2):
        if words[index] == "begin" and words[index + 1] == ":" and words[index + 2] == label:
            depth = 0
            for end in range(index, len(words)):
                depth += {"begin": 1, "end": -1}.get(words[end], 0)
                if depth == 0:
                    return words[index + 3:end]
    return None


def instance(words, name, modules):
    """(module, {parameter: expression words}) of instance name in words."""
    for index in range(1, len(words) - 1):
        if words[index] != name or words[index + 1] not in ("(", "["):
            continue
        if words[index - 1] in modules:
            return words[index - 1], {}
        if words[index - 1] == ")":
            depth = 0
            for opening in range(index - 1, 0, -1):
                depth += {")": 1, "(": -1}.get(words[opening], 0)
                if depth == 0:
                    break
            if words[opening - 1] == "#" and words[opening - 2] in modules:
                overrides = {}
                inner = words[opening + 1:index - 1]
                for position, word in enumerate(inner[:-2]):
                    if word == "." and inner[position + 2] == "(":
                        end = group_end(inner, position + 2)
                        overrides[inner[position + 1]] = inner[position + 3:end - 1]
                return words[opening - 2], overrides
    return None


class Design:
    def __init__(self, files):
        self.modules, package_constants = design_units(files)
        if lockstep.TOP not in self.modules:
            raise Fail(f"no module {lockstep.TOP}")
        self.scope = {}
        self.scope.update({name: (words, self.scope) for name, words in package_constants.items()})
        self.bodies = {name: without_bodies(words) for name, words in self.modules.items()}

    def module_scope(self, module, overrides, outer):
        scope = dict(self.scope)
        scope.update({name: (words, scope) for name, words in parameters(self.modules[module]).items()})
        scope.update({name: (words, outer) for name, words in overrides.items()})
        return scope

    def lookup(self, path):
        """The unpacked dimensions, as lists of indices, of register path, or None where the design has none."""
        scope = self.module_scope(lockstep.TOP, {}, self.scope)
        words = self.bodies[lockstep.TOP]
        parts = path.split(".")
        for part in parts[:-1]:
            name = part.split("[")[0]
            block = generate_block(words, name)
            if block is not None:
                words = block
                continue
            found = instance(words, name, self.modules)
            if found is None:
                return None
            module, overrides = found
            scope = self.module_scope(module, overrides, scope)
            words = self.bodies[module]
        dimensions = declarations(words).get(parts[-1])
        if dimensions is None:
            return None
        ranges = []
        for dimension in dimensions:
            bounds = [[]]
            for word in dimension:
                if word == ":":
                    bounds.append([])
                else:
                    bounds[-1].append(word)
            if len(bounds) == 1:
                ranges.append(list(range(evaluate(bounds[0], scope))))
            else:
                left, right = evaluate(bounds[0], scope), evaluate(bounds[1], scope)
                ranges.append(list(range(left, right + (1 if right >= left else -1), 1 if right >= left else -1)))
        return ranges


# exclusions

def parse_exclusion(text):
    name, _, reason = text.partition("=")
    if not reason.strip():
        raise Fail(f"exclusion {text} has no reason")
    match = re.fullmatch(r"(.+?)(?:\[(\d+)(?::(\d+))?\])?", name.strip())
    pattern = re.escape(match.group(1)).replace(r"\[\*\]", r"\[\d+\]")
    bits = None
    if match.group(2):
        high = int(match.group(2))
        low = int(match.group(3)) if match.group(3) else high
        bits = (max(high, low), min(high, low))
    return name.strip(), re.compile(pattern + "$"), bits, reason.strip()


# compare top

def element_expression(prefix, path, ranges):
    if not ranges:
        return f"{prefix}.{path}"
    elements = [f"{prefix}.{path}" + "".join(f"[{index}]" for index in combination)
                for combination in itertools.product(*ranges)]
    return "{" + ", ".join(elements) + "}"


def write_top(compared, path):
    lines = [f"module {TRACE_TOP};", "", "  lockstep_top u_lockstep ();", "",
             f"  localparam int REGISTERS = {len(compared)};", "",
             "  bit      armed [REGISTERS];", "  longint  skipped [REGISTERS];", "  longint  samples [REGISTERS];",
             "  longint  mismatches [REGISTERS];", "  realtime first [REGISTERS];",
             "  longint  known [REGISTERS];", "  realtime first_known [REGISTERS];", "",
             "  // known counts the mismatches with a B0 value free of X, that is after B0's own first load",
             "  task automatic differ(int index, bit b0_known, string values);",
             "    if (mismatches[index] == 0)", "      first[index] = $realtime;", "    mismatches[index]++;",
             "    if (b0_known && known[index] == 0)", "      first_known[index] = $realtime;",
             "    known[index] += b0_known;",
             f"    if (mismatches[index] <= {SHOWN} || (b0_known && known[index] == 1))",
             '      $display("REGISTER MISMATCH %0d at %.3f ns: %s", index, $realtime, values);', "  endtask", "",
             "  // widths of both sides, which must agree", "  initial begin"]
    for index, register in enumerate(compared):
        lines.append(f'    $display("REGISTER WIDTH {index} a1 %0d b0 %0d", $bits({register["a1"]}), '
                     f'$bits({register["b0"]}));')
    lines += ["  end", ""]

    # one process a clock, each register sampled after the rising edge of its own
    for clock in CLOCKS:
        members = [(index, register) for index, register in enumerate(compared) if register["clock"] == clock]
        if not members:
            continue
        lines += [f"  always @(posedge {B0_PATH}.{clock}) begin", "    #100ps;"]
        for index, register in members:
            a1, b0 = register["a1"], register["b0"]
            if register["mask"] is not None:
                mask = f"{MASK_BITS}'h{register['mask']:x}"
                a1, b0 = f"({a1} & {mask})", f"({b0} & {mask})"
            lines += [f"    if (armed[{index}] || !$isunknown({a1})) begin",
                      f"      armed[{index}] = 1'b1;",
                      f"      samples[{index}]++;",
                      f"      if ({a1} !== {b0})",
                      f'        differ({index}, !$isunknown({b0}), $sformatf("a1 %h b0 %h", {a1}, {b0}));',
                      f"    end else begin",
                      f"      skipped[{index}]++;",
                      f"    end"]
        lines += ["  end", ""]

    lines += ["  final", "    for (int index = 0; index < REGISTERS; index++)",
              '      $display("REGISTER RESULT %0d samples %0d skipped %0d mismatches %0d first %.3f known %0d '
              'first %.3f", index, samples[index], skipped[index], mismatches[index], first[index], known[index], '
              "first_known[index]);", "", "endmodule", ""]
    path.write_text("\n".join(lines))


# runs

def judge(output, code, compared):
    """(problem or None, {index: (samples, mismatches, first, known, first known)}, [mismatch lines],
    {index: bits})"""
    own = [line for line in output.splitlines() if line.startswith("REGISTER")]
    rest = "\n".join(line for line in output.splitlines() if not line.startswith("REGISTER"))
    problem, _, _ = lockstep.judge(rest, code)
    results = {int(index): (int(samples), int(mismatches), float(first), int(known), float(first_known))
               for index, samples, _, mismatches, first, known, first_known in RESULT.findall("\n".join(own))}
    widths = [(int(index), int(a1), int(b0)) for index, a1, b0 in WIDTH.findall("\n".join(own))]
    if not problem and len(results) != len(compared):
        problem = f"{len(results)} register results, {len(compared)} expected"
    if not problem:
        for index, a1, b0 in widths:
            masked = compared[index]["mask"] is not None and max(a1, b0) > MASK_BITS
            if a1 != b0 or masked:
                problem = f"{compared[index]['name']} is {a1} bits in A1 and {b0} bits in B0"
                break
    return problem, results, MISMATCH.findall("\n".join(own)), dict((index, a1) for index, a1, _ in widths)


def describe(register, cases):
    bench, plusarg, _, first, _, _ = min(cases, key=lambda case: case[3])
    text = (f"{register['name']} ({register['clock']}): {sum(case[2] for case in cases)} in {len(cases)} runs, "
            f"first at {first:.3f} ns in {bench} {plusarg}")
    known = [case for case in cases if case[4]]
    if known:
        bench, plusarg, _, _, _, first = min(known, key=lambda case: case[5])
        text += (f", {sum(case[4] for case in known)} with B0 free of X, first at {first:.3f} ns in {bench} "
                 f"{plusarg}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--a1", required=True, help="A1 design file")
    parser.add_argument("--b0", required=True, help="B0 design file")
    parser.add_argument("--config", required=True, help="sign-off configuration with the extra benches")
    parser.add_argument("--netlist", help="B0 synthesized netlist, the configuration's synth file unless given")
    parser.add_argument("--work", required=True, help="folder for the A1 copy, the compare top, file lists and logs")
    parser.add_argument("--exclude", action="append", default=[], metavar="NAME=REASON",
                        help="register or register[HIGH:LOW] left out of the comparison, with the reason")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command with {files} and {top}")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or "{files}" not in " ".join(command) or "{top}" not in " ".join(command):
        parser.error("the simulator command after -- needs {files} and {top}")

    try:
        return check(args, command)
    except Fail as error:
        print(f"FAIL: {error}")
        return 1


def check(args, command):
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    exclusions = [parse_exclusion(text) for text in args.exclude]
    netlist = args.netlist or tomllib.loads(lockstep.resolve(args.config).read_text()).get("files", {}).get("synth")
    if not netlist:
        raise Fail(f"no --netlist and no synth file in {args.config}")

    # registers of the netlist, looked up in both RTL trees
    _, a1_files = lockstep.load_design(args.a1)
    b0_design, b0_files = lockstep.load_design(args.b0)
    registers = netlist_registers(str(lockstep.resolve(netlist)))
    a1 = Design(a1_files)
    b0 = Design(b0_files)
    print(f"netlist {netlist}: {len(registers)} registers, {sum(flops for _, flops in registers.values())} flops")

    compared = []
    new = []
    for name in sorted(registers):
        clock, flops = registers[name]
        b0_ranges = b0.lookup(name)
        if b0_ranges is None:
            raise Fail(f"netlist register {name} is not declared in the B0 RTL, so the netlist is out of date")
        a1_ranges = a1.lookup(name)
        if a1_ranges is None:
            new.append((name, clock, flops))
            continue
        rule = next((rule for rule in exclusions if rule[1].match(name)), None)
        ranges = a1_ranges or b0_ranges
        register = {"name": name, "clock": clock, "flops": flops, "mask": None, "waived": None,
                    "a1": element_expression(A1_PATH, name, ranges), "b0": element_expression(B0_PATH, name, ranges),
                    "forms": "packed in B0, unpacked in A1" if a1_ranges and not b0_ranges else
                             "unpacked in B0, packed in A1" if b0_ranges and not a1_ranges else ""}

        # an excluded register or bit range is still compared, and its differences are reported without failing
        if rule and rule[2] is None:
            compared.append(dict(register, waived=rule))
            continue
        if rule:
            high, low = rule[2]
            bits = (1 << (high + 1)) - (1 << low)
            compared.append(dict(register, mask=bits, waived=rule))
            register["mask"] = (1 << MASK_BITS) - 1 - bits
        compared.append(register)
    unused = [rule[0] for rule in exclusions if not any(register["waived"] is rule for register in compared)]
    if unused:
        raise Fail(f"exclusions that match no register of both designs: {', '.join(unused)}")
    checked = [register for register in compared if not register["waived"]]
    if not checked:
        raise Fail("zero registers to compare")

    by_clock = defaultdict(int)
    for register in checked:
        by_clock[register["clock"]] += 1
    print(f"compared: {len(checked)} registers ({', '.join(f'{count} on {clock}' for clock, count in by_clock.items())})"
          f", {sum(register['flops'] for register in checked)} netlist flops")
    forms = [register for register in checked if register["forms"]]
    for register in forms:
        print(f"  whole array {register['name']}: {register['forms']}")
    print(f"not compared, B0 only: {len(new)} registers, {sum(flops for _, _, flops in new)} flops")
    for name, clock, flops in new:
        print(f"  {name} ({flops} flops, {clock})")

    # A1 copy, harness and compare top
    copies, _, _ = lockstep.write_a1_copy(a1_files, work / "a1")
    harness = work / lockstep.HARNESS.name
    harness.write_text(lockstep.resolve(lockstep.HARNESS).read_text())
    top = work / f"{TRACE_TOP}.sv"
    write_top(compared, top)
    models = [lockstep.resolve(path) for path in kit_models()]

    runs = []
    for number, (bench, files, plusargs, timescale) in enumerate(lockstep.bench_runs(b0_design, args.config), 1):
        bench_files = [lockstep.resolve(name) for name in files]
        listing = work / f"bench{number}.{bench}.f"
        listing.write_text("\n".join(["+define+FUNCTIONAL", f"+define+LOCKSTEP_BENCH={bench}",
                                      f"--timescale {timescale}"]
                                     + [str(path) for path in models + b0_files + bench_files + copies]
                                     + [str(harness), str(top)]) + "\n")
        for plusarg in plusargs:
            name = plusarg.replace("+", "").replace("=", "_").replace(" ", "_")
            line = [word.replace("{files}", str(listing)).replace("{top}", TRACE_TOP) for word in command]
            runs.append((bench, plusarg, line + shlex.split(plusarg), work / f"{bench}.{name}.log"))
    if not runs:
        raise Fail("no runs to play")

    start = time.time()
    failures = []
    samples = defaultdict(int)
    differences = defaultdict(list)
    shown = defaultdict(list)
    widths = {}
    with ThreadPoolExecutor(max_workers=lockstep.PARALLEL) as pool:
        results = pool.map(lambda run: lockstep.play(run[2], run[3]), runs)
        for (bench, plusarg, _, _), (output, code, seconds) in zip(runs, results):
            problem, counts, lines, run_widths = judge(output, code, compared)
            widths.update(run_widths)
            run_samples = sum(result[0] for index, result in counts.items() if not compared[index]["waived"])
            run_mismatches = sum(result[1] for index, result in counts.items() if not compared[index]["waived"])
            for index, (count, mismatches, first, known, first_known) in counts.items():
                samples[index] += count
                if mismatches:
                    differences[index].append((bench, plusarg, mismatches, first, known, first_known))
            for index, when, values in lines:
                shown[int(index)].append(f"{bench} {plusarg} at {when}: {values}")
            if run_mismatches and not problem:
                problem = f"{run_mismatches} register mismatches"
            print(f"{'FAIL' if problem else 'pass'} {bench} {plusarg}: "
                  f"{sum(1 for index, result in counts.items() if result[0] and not compared[index]['waived'])} "
                  f"registers sampled, {run_samples} samples, "
                  f"{run_mismatches} mismatches ({seconds:.1f} s)", flush=True)
            if problem:
                failures.append(f"{bench} {plusarg}: {problem}")

    # summary
    checked_indices = [index for index, register in enumerate(compared) if not register["waived"]]
    total = sum(samples[index] for index in checked_indices)
    never = [compared[index]["name"] for index in checked_indices if not samples[index]]
    print(f"registers compared: {len(checked)}, {sum(widths.get(index, 0) for index in checked_indices)} bits, "
          f"in {len(runs)} runs, {total} samples")
    if never:
        print(f"never compared, A1 value never free of X: {', '.join(never)}")
    failing = sorted((index for index in differences if index in checked_indices), key=lambda index: compared[index]["name"])
    print("mismatches by register:" if failing else "mismatches by register: none")
    for index in failing:
        print(f"  {describe(compared[index], differences[index])}")
        lines = shown[index][:SHOWN]
        known = [text for text in shown[index] if not re.search(r"b0 \S*[xXzZ]", text)]
        for text in lines + ([known[0]] if known and known[0] not in lines else []):
            print(f"    {text}")
    for index, register in enumerate(compared):
        if register["waived"]:
            text, _, _, reason = register["waived"]
            found = describe(register, differences[index]) if differences[index] else f"{register['name']}: none"
            print(f"excluded {text}: {reason}")
            print(f"  differences: {found}, {samples[index]} samples")
    passed = len(runs) - len(failures)
    if total == 0:
        failures.append("zero samples")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{passed} of {len(runs)} runs passed, {len(failing)} registers differ, "
          f"{time.time() - start:.0f} s")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
