#!/usr/bin/env python3
"""Play every run of the B0 design's testbench and of each extra testbench with the A1 RTL beside the B0 RTL, on
the same inputs, and compare every output port of the two after each edge of every clock.

The simulator command follows '--', with {files} for the file list that this script writes and {top} for the
harness's top module; a run's plusargs are appended to it. Each run must end with the line BENCH PASS and report
at least one check and no mismatch.

--leave-out names a TOML file whose [[left_out]] entries each give a reason and the runs it keeps out of the
comparison, as TOP:+test=NAME. Every run it names must be a run of the configuration.
"""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from benches import kit_models

PREFIX = "a1_"
TOP = "dlmap"
HARNESS = Path(__file__).resolve().parent.parent / "tests/lockstep/lockstep_top.sv"
HARNESS_TOP = "lockstep_top"
RUN_SECONDS = 300
PARALLEL = 4

TOKEN = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\\n])*"|`?[A-Za-z_][A-Za-z0-9_$]*|\\\S+|::|\S', re.S)
SUMMARY = re.compile(r"^LOCKSTEP checks (\d+) mismatches (\d+)$", re.M)
EXCUSED = re.compile(r"^LOCKSTEP excused (\d+)$", re.M)
RESET_EXCUSED = re.compile(r"^LOCKSTEP excused after resets (\d+)$", re.M)


def code_tokens(text):
    """(start, end, word) of every token outside comments and strings."""
    return [(match.start(), match.end(), match.group()) for match in TOKEN.finditer(text)
            if not match.group().startswith(("//", "/*", '"'))]


def defined_names(texts):
    names = set()
    for text in texts:
        tokens = [word for _, _, word in code_tokens(text)]
        for before, word in zip(tokens, tokens[1:]):
            if before in ("module", "macromodule", "package", "interface"):
                names.add(word)
    return names


def is_identifier(word):
    return re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", word) is not None


def rename(text, names):
    """Prefix the definitions of names, their end labels, package references and module instantiations."""
    tokens = code_tokens(text)
    edits = []
    for index, (start, end, word) in enumerate(tokens):
        if word not in names:
            continue
        before = tokens[index - 1][2] if index else ""
        after = tokens[index + 1][2] if index + 1 < len(tokens) else ""
        label = index >= 2 and before == ":" and tokens[index - 2][2] in ("endmodule", "endpackage", "endinterface")
        declared = before in ("module", "macromodule", "package", "interface", "import")
        scoped = after == "::"

        # an instantiation is NAME #(...) or NAME INSTANCE ( or NAME INSTANCE [
        following = tokens[index + 2][2] if index + 2 < len(tokens) else ""
        instance = after == "#" or (is_identifier(after) and following in ("(", "["))
        if label or declared or scoped or instance:
            edits.append((start, end))
    for start, end in reversed(edits):
        text = text[:start] + PREFIX + text[start:end] + text[end:]
    return text, len(edits)


def ports(text, module):
    """{name: direction} of an ANSI module header."""
    match = re.search(rf"\bmodule\s+{module}\b(.*?)\)\s*;", re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S), re.S)
    if not match:
        raise SystemExit(f"FAIL: no header of module {module} found")
    found = {}
    direction = None
    for piece in match.group(1).split(","):
        words = re.findall(r"[A-Za-z_][A-Za-z0-9_$]*", re.sub(r"\[[^\]]*\]", " ", piece))
        if "input" in words or "output" in words or "inout" in words:
            direction = next(word for word in words if word in ("input", "output", "inout"))
        if words and direction:
            found[words[-1]] = direction
    return found


def resolve(path):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"FAIL: {path} is missing")
    return path.resolve()


def load_design(design_path):
    design = json.loads(resolve(design_path).read_text())
    return design, [resolve(name) for name in design["files"]]


def top_file(files, design_path):
    for path in files:
        if re.search(rf"^\s*module\s+{TOP}\b", path.read_text(), re.M):
            return path
    raise SystemExit(f"FAIL: no module {TOP} in the files of {design_path}")


def write_a1_copy(files, folder):
    texts = [path.read_text() for path in files]
    names = defined_names(texts)
    if TOP not in names:
        raise SystemExit(f"FAIL: the A1 files define no module {TOP}")
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    edits = 0
    for path, text in zip(files, texts):
        renamed, count = rename(text, names)
        edits += count
        copy = folder / f"{PREFIX}{path.name}"
        copy.write_text(renamed)
        copies.append(copy)
    return copies, names, edits


def bench_runs(design, config_path):
    """(top, files, plusargs, timescale) of the design's bench and of every extra bench."""
    bench = design["bench"]
    found = [(bench["top"], bench["files"], bench["plusargs"], bench.get("timescale", "1ns/1ps"))]
    config = tomllib.loads(resolve(config_path).read_text())
    for extra in config.get("extra_bench", []):
        found.append((extra["top"], extra["files"], extra["plusargs"], extra.get("timescale", "1ns/1ps")))
    return found


def left_out_runs(path, runs):
    """{(top, plusarg): [reason, ...]} of the runs that the list at path leaves out, each among runs."""
    try:
        groups = tomllib.loads(resolve(path).read_text()).get("left_out", [])
    except tomllib.TOMLDecodeError as error:
        raise SystemExit(f"FAIL: {path}: {error}")
    if not groups:
        raise SystemExit(f"FAIL: {path} has no [[left_out]] entry")
    left_out = {}
    for number, group in enumerate(groups, 1):
        reason = group.get("reason")
        names = group.get("runs")
        if not isinstance(reason, str) or not reason.strip() or not isinstance(names, list) or not names:
            raise SystemExit(f"FAIL: {path}: entry {number} needs a reason and a list of runs")
        for name in names:
            top, separator, plusarg = name.partition(":") if isinstance(name, str) else ("", "", "")
            if not separator or not plusarg.startswith("+test="):
                raise SystemExit(f"FAIL: {path}: entry {number}: {name!r} is not TOP:+test=NAME")
            if (top, plusarg) not in runs:
                raise SystemExit(f"FAIL: {path}: entry {number} leaves out {name}, "
                                 "which is no run of the configuration")
            reasons = left_out.setdefault((top, plusarg), [])
            if reason in reasons:
                raise SystemExit(f"FAIL: {path}: entry {number} names {name} twice")
            reasons.append(reason)
    return left_out


def play(line, log):
    start = time.time()
    try:
        result = subprocess.run(line, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_SECONDS)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired:
        output, code = f"time-out after {RUN_SECONDS} s\n", None
    log.write_text(output)
    return output, code, time.time() - start


def judge(output, code):
    """(problem or None, checks, mismatches) of one run's output."""
    summaries = SUMMARY.findall(output)
    checks, mismatches = (int(summaries[-1][0]), int(summaries[-1][1])) if summaries else (0, 0)
    lines = [text.strip() for text in output.splitlines() if text.strip()]
    bench_lines = [text for text in lines if not text.startswith("LOCKSTEP")]
    if mismatches:
        first = next(text for text in lines if text.startswith("LOCKSTEP MISMATCH"))
        return f"{mismatches} mismatches, first {first.removeprefix('LOCKSTEP MISMATCH ')}", checks, mismatches
    if code is None:
        return f"time-out after {RUN_SECONDS} s", checks, mismatches
    if not bench_lines or bench_lines[-1] != "BENCH PASS" or "BENCH FAIL" in output:
        errors = [text for text in lines if "ERROR" in text or "Error" in text or "BENCH FAIL" in text]
        return (errors or bench_lines[-1:] or ["no output"])[0], checks, mismatches
    if code != 0:
        return f"simulator exit code {code}", checks, mismatches
    if len(summaries) != 1:
        return f"{len(summaries)} LOCKSTEP checks lines, one expected", checks, mismatches
    if checks == 0:
        return "zero checks", checks, mismatches
    return None, checks, mismatches


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a1", required=True, help="A1 design file")
    parser.add_argument("--b0", required=True, help="B0 design file")
    parser.add_argument("--config", required=True, help="sign-off configuration with the extra benches")
    parser.add_argument("--work", required=True, help="folder for the A1 copy, the file lists and logs")
    parser.add_argument("--excuse-read", action="append", default=[], metavar="HEX",
                        help="register address whose read data may differ, up to four")
    parser.add_argument("--excuse-resets", action="store_true",
                        help="excuse the port cycles after rst_core_n that the second design may give differently")
    parser.add_argument("--leave-out", metavar="FILE", help="TOML list of the runs left out, with their reasons")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command with {files} and {top}")
    args = parser.parse_args()
    if len(args.excuse_read) > 4:
        parser.error("at most four addresses can be excused")
    excuses = [f"+excused_read{index}={int(address, 16):02x}" for index, address in enumerate(args.excuse_read)]
    extra = ["+excused_resets"] if args.excuse_resets else []
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or "{files}" not in " ".join(command) or "{top}" not in " ".join(command):
        parser.error("the simulator command after -- needs {files} and {top}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = [resolve(path) for path in kit_models()]
    harness = work / HARNESS.name
    shutil.copyfile(resolve(HARNESS), harness)

    # the renamed A1 copy
    _, a1_files = load_design(args.a1)
    b0_design, b0_files = load_design(args.b0)
    copies, names, edits = write_a1_copy(a1_files, work / "a1")
    print(f"A1 copy: {len(names)} modules and packages renamed with prefix {PREFIX}, {edits} references, "
          f"in {work / 'a1'}")

    # both tops must have the same ports, and the harness must compare every output
    a1_ports = ports(top_file(a1_files, args.a1).read_text(), TOP)
    b0_ports = ports(top_file(b0_files, args.b0).read_text(), TOP)
    if a1_ports != b0_ports:
        changed = sorted(set(a1_ports.items()) ^ set(b0_ports.items()))
        raise SystemExit(f"FAIL: the ports of {TOP} differ between A1 and B0: {changed}")
    harness_text = harness.read_text()
    outputs = [name for name, direction in b0_ports.items() if direction == "output"]
    missing = [name for name in outputs if not re.search(rf"\bu_tb\.dut\.{name}\b", harness_text)]
    if missing:
        raise SystemExit(f"FAIL: the harness does not compare outputs {', '.join(missing)}")
    print(f"compared outputs: {', '.join(outputs)}")

    # file lists and runs
    benches = bench_runs(b0_design, args.config)
    every_run = {(top, plusarg) for top, _, plusargs, _ in benches for plusarg in plusargs}
    left_out = left_out_runs(args.leave_out, every_run) if args.leave_out else {}
    runs = []
    for number, (top, files, plusargs, timescale) in enumerate(benches, 1):
        bench_files = [resolve(name) for name in files]
        listing = work / f"bench{number}.{top}.f"
        listing.write_text("\n".join(["+define+FUNCTIONAL", f"+define+LOCKSTEP_BENCH={top}",
                                      f"--timescale {timescale}"]
                                     + [str(path) for path in models + b0_files + bench_files + copies]
                                     + [str(harness)]) + "\n")
        for plusarg in plusargs:
            if (top, plusarg) in left_out:
                print(f"left out: {top} {plusarg}: {'; '.join(left_out[top, plusarg])}")
                continue
            name = plusarg.replace("+", "").replace("=", "_").replace(" ", "_")
            line = [word.replace("{files}", str(listing)).replace("{top}", HARNESS_TOP) for word in command]
            runs.append((top, plusarg, line + shlex.split(plusarg) + excuses + extra, work / f"{top}.{name}.log"))
    if not runs:
        raise SystemExit("FAIL: no runs to play")

    start = time.time()
    failures = []
    total_checks = 0
    total_mismatches = 0
    total_excused = 0
    total_reset_excused = 0
    with ThreadPoolExecutor(max_workers=min(PARALLEL, os.cpu_count() or 1)) as pool:
        results = pool.map(lambda run: play(run[2], run[3]), runs)
        for (top, plusarg, _, _), (output, code, seconds) in zip(runs, results):
            problem, checks, mismatches = judge(output, code)
            excused = EXCUSED.findall(output)
            if excuses and not problem and len(excused) != 1:
                problem = f"{len(excused)} LOCKSTEP excused lines, one expected"
            excused = int(excused[-1]) if excused else 0
            after_resets = RESET_EXCUSED.findall(output)
            if args.excuse_resets and not problem and len(after_resets) != 1:
                problem = f"{len(after_resets)} LOCKSTEP excused after resets lines, one expected"
            after_resets = int(after_resets[-1]) if after_resets else 0
            total_reset_excused += after_resets
            total_checks += checks
            total_mismatches += mismatches
            total_excused += excused
            note = f", {excused} excused in reads of {' '.join(args.excuse_read)}" if excuses else ""
            if args.excuse_resets:
                note += f", {after_resets} excused after rst_core_n"
            print(f"{'FAIL' if problem else 'pass'} {top} {plusarg}: {checks} checks, {mismatches} mismatches{note} "
                  f"({seconds:.1f} s)", flush=True)
            if problem:
                failures.append(f"{top} {plusarg}: {problem}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if left_out:
        print(f"{len(left_out)} of {len(every_run)} runs left out by {args.leave_out}")
    print(f"{len(runs) - len(failures)} of {len(runs)} runs passed, {total_checks} checks, "
          f"{total_mismatches} mismatches{f', {total_excused} excused' if excuses else ''}"
          f"{f', {total_reset_excused} excused after rst_core_n' if args.excuse_resets else ''}, "
          f"{time.time() - start:.0f} s")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
