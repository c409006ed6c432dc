#!/usr/bin/env python3
"""Play every run of the design's testbench and of each extra testbench of a sign-off configuration in the simulator.

The simulator command follows '--', with {files} for the file list that this script writes and {top} for the
bench's top module; a run's plusargs are appended to it. Each run must end with the line BENCH PASS.
"""

import argparse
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration")
    parser.add_argument("--work", required=True, help="folder for the file lists and logs")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command with {files} and {top}")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command or "{files}" not in " ".join(command) or "{top}" not in " ".join(command):
        parser.error("the simulator command after -- needs {files} and {top}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    models = kit_models()
    failures = []
    played = 0
    for top, files, plusargs, timescale in benches(args.config):
        for path in models + [Path(f) for f in files]:
            if not path.is_file():
                raise SystemExit(f"FAIL: {path} is missing")
        listing = work / f"{top}.f"
        listing.write_text("\n".join(["+define+FUNCTIONAL", f"--timescale {timescale}"]
                                     + [str(path) for path in models] + files) + "\n")
        for plusarg in plusargs:
            name = plusarg.replace("+", "").replace("=", "_").replace(" ", "_")
            log = work / f"{top}.{name}.log"
            line = [word.replace("{files}", str(listing)).replace("{top}", top) for word in command]
            line += shlex.split(plusarg)
            start = time.time()
            try:
                result = subprocess.run(line, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        timeout=RUN_SECONDS)
                output = result.stdout
            except subprocess.TimeoutExpired:
                output = f"time-out after {RUN_SECONDS} s\n"
            log.write_text(output)
            lines = [text for text in output.splitlines() if text.strip()]
            passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
            played += 1
            print(f"{'pass' if passed else 'FAIL'} {top} {plusarg} ({time.time() - start:.1f} s)")
            if not passed:
                errors = [text.strip() for text in lines if "ERROR" in text or "BENCH FAIL" in text]
                failures.append(f"{top} {plusarg}: {(errors or lines or ['no output'])[0]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{played - len(failures)} of {played} runs passed")
    print("FAIL" if failures or not played else "PASS")
    return 1 if failures or not played else 0


if __name__ == "__main__":
    sys.exit(main())
