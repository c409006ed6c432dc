#!/usr/bin/env python3
"""Play every run of the design's testbench and of each extra testbench of a sign-off configuration in the simulator.

The simulator command follows '--', with {files} for the file list that this script writes and {top} for the
bench's top module; a run's plusargs are appended to it. Each run must end with the line BENCH PASS. With
--netlist, the netlist stands in for the design's RTL, and --bench and --runs pick the runs to play.

A run that fails as a listed miss is named by --miss TOP:+test=NAME and needs a row in the pending file whose key is
benches_REVISION_NAME, REVISION being the --revision given (a0, a1, b0, eco1). Keys hold no colon, because the
sign-off command reads colon keys of that file as its own. The miss is still played, and the script fails if it
passes.
"""

import argparse
import fnmatch
import json
import os
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

SRAMS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist",
         "RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")
RUN_SECONDS = 120


def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise SystemExit("FAIL: PDK_ROOT is not set")
    libs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    models = [libs / "sg13g2_stdcell/verilog/sg13g2_udp.v", libs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
    models += [libs / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
    return models


def benches(config_path):
    """(top, files, plusargs, timescale) of the design's bench and of every extra bench."""
    config = tomllib.loads(Path(config_path).read_text())
    design = json.loads(Path(config["design"]).read_text())
    bench = design["bench"]
    found = [(bench["top"], design["files"] + bench["files"], bench["plusargs"], bench.get("timescale", "1ns/1ps"))]
    for extra in config.get("extra_bench", []):
        found.append((extra["top"], design["files"] + extra["files"], extra["plusargs"],
                      extra.get("timescale", "1ns/1ps")))
    return found


def listed_misses(args):
    """(top, plusarg) of each --miss, each with its row in the pending file."""
    if args.miss and (not args.pending or not args.revision):
        raise SystemExit("FAIL: --miss needs --pending and --revision")
    if not args.pending:
        return set()
    try:
        rows = Path(args.pending).read_text().splitlines()
    except OSError as error:
        raise SystemExit(f"FAIL: pending file {args.pending}: {error}")
    keys = {row.split()[0] for row in rows if row.strip() and not row.startswith("#")}
    stale = sorted(key for key in keys if key.startswith("benches:"))
    if stale:
        raise SystemExit(f"FAIL: {args.pending} names a miss by the old key form {stale[0]}, use benches_REVISION_TEST")
    misses = set()
    for entry in args.miss:
        top, separator, plusarg = entry.partition(":")
        if not separator or not plusarg.startswith("+test="):
            raise SystemExit(f"FAIL: --miss {entry}: expected TOP:+test=NAME")
        key = f"benches_{args.revision}_{plusarg.removeprefix('+test=')}"
        if key not in keys:
            raise SystemExit(f"FAIL: --miss {entry} has no row {key} in {args.pending}")
        misses.add((top, plusarg))
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--work", required=True, help="folder for the file lists and logs")
    parser.add_argument("--netlist", help="gate netlist played in place of the design's RTL")
    parser.add_argument("--bench", help="top module of the one testbench to play")
    parser.add_argument("--runs", default="*", help="patterns of the +test names to play, comma-separated")
    parser.add_argument("--seconds", type=int, default=RUN_SECONDS, help="time limit of one run")
    parser.add_argument("--miss", action="append", default=[],
                        help="TOP:PLUSARG of a run that fails as listed in the pending file, played and kept failing")
    parser.add_argument("--pending", help="pending file whose benches_REVISION_TEST rows list the misses")
    parser.add_argument("--revision", choices=("a0", "a1", "b0", "eco1"),
                        help="revision of the design played, which names its rows in the pending file")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command with {files} and {top}")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or "{files}" not in " ".join(command) or "{top}" not in " ".join(command):
        parser.error("the simulator command after -- needs {files} and {top}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models()
    failures = []
    listed = []
    played = 0
    config = tomllib.loads(Path(args.config).read_text())
    design_files = json.loads(Path(config["design"]).read_text())["files"]
    misses = listed_misses(args)
    found = set()
    for top, files, plusargs, timescale in benches(args.config):
        if args.bench and top != args.bench:
            continue
        plusargs = [plusarg for plusarg in plusargs
                    if any(fnmatch.fnmatchcase(plusarg.removeprefix("+test="), pattern)
                           for pattern in args.runs.split(","))]
        for miss_top, plusarg in misses:
            if miss_top == top and (top, plusarg) not in found:
                found.add((top, plusarg))
                plusargs.append(plusarg)
        if not plusargs:
            continue
        if args.netlist:
            files = [args.netlist] + [name for name in files if name not in design_files]
        for path in models + [Path(f) for f in files]:
            if not path.is_file():
                raise SystemExit(f"FAIL: {path} is missing")
        listing = work / f"{top}.f"
        head = ["+define+FUNCTIONAL", f"--timescale {timescale}"]
        if args.netlist:
            head += [f"-v {path}" for path in models]
        else:
            head += [str(path) for path in models]
        listing.write_text("\n".join(head + files) + "\n")
        for plusarg in plusargs:
            name = plusarg.replace("+", "").replace("=", "_").replace(" ", "_")
            log = work / f"{top}.{name}.log"
            line = [word.replace("{files}", str(listing)).replace("{top}", top) for word in command]
            line += shlex.split(plusarg)
            start = time.time()
            try:
                result = subprocess.run(line, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        timeout=args.seconds)
                output = result.stdout
            except subprocess.TimeoutExpired:
                output = f"time-out after {args.seconds} s\n"
            log.write_text(output)
            lines = [text for text in output.splitlines() if text.strip()]
            passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
            played += 1
            errors = [text.strip() for text in lines if "ERROR" in text or "BENCH FAIL" in text]
            first = (errors or lines or ['no output'])[0]
            if (top, plusarg) in misses:
                # a listed miss is still played, and passing it means the row is stale
                print(f"{'PASS, listed as a miss' if passed else 'listed miss'} {top} {plusarg} "
                      f"({time.time() - start:.1f} s)")
                if passed:
                    failures.append(f"{top} {plusarg}: passes, so its pending row and --miss must go")
                else:
                    listed.append(f"{top} {plusarg}: {first}")
                continue
            print(f"{'pass' if passed else 'FAIL'} {top} {plusarg} ({time.time() - start:.1f} s)")
            if not passed:
                failures.append(f"{top} {plusarg}: {first}")

    for top, plusarg in sorted(set(misses) - found):
        failures.append(f"{top} {plusarg}: listed as a miss, but no such testbench is played")
    for miss in listed:
        print(f"listed miss: {miss}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{played - len(failures) - len(listed)} of {played} runs passed, {len(listed)} listed misses")
    print("FAIL" if failures or not played else "PASS")
    return 1 if failures or not played else 0


if __name__ == "__main__":
    sys.exit(main())
