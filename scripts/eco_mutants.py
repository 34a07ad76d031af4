#!/usr/bin/env python3
"""Mutants of an ECO revision's RTL against the revision's directed bench run."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CPUS = 4

USAGE_EPILOG = """The list holds a line 'run PLUSARGS' for the bench run, then one block per mutant:

    mutant NAME FILE
    - OLD TEXT
    + NEW TEXT

FILE is in the revision's rtl/ folder, and \\n in a text stands for a line break. OLD TEXT must occur exactly
once. Each run goes through the simulate command of the project's simulation make include. Exit status: 0
when every mutant is killed, 1 when one survives, 2 when the list can't be applied, a run ends without a
verdict or the bench fails on the revision's own RTL."""


class ListError(Exception):
    pass


def unescape(text):
    return text.replace("\\\\", "\0").replace("\\n", "\n").replace("\0", "\\")


def read_list(path):
    plusargs = None
    mutants = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("run "):
            plusargs = line.split()[1:]
        elif line.startswith("mutant "):
            fields = line.split()
            if len(fields) != 3:
                raise ListError(f"{where}: expected 'mutant NAME FILE'")
            mutants.append({"name": fields[1], "file": fields[2], "old": None, "new": None})
        elif line[0] in "-+" and mutants:
            key = "old" if line[0] == "-" else "new"
            if mutants[-1][key] is not None or line[1:2] not in ("", " "):
                raise ListError(f"{where}: a mutant takes one '- ' line and one '+ ' line")
            mutants[-1][key] = unescape(line[2:])
        else:
            raise ListError(f"{where}: can't read '{line}'")
    if not plusargs:
        raise ListError(f"{path}: no 'run' line")
    names = [mutant["name"] for mutant in mutants]
    for mutant in mutants:
        if mutant["old"] is None or mutant["new"] is None:
            raise ListError(f"{path}: mutant {mutant['name']} lacks its old or new text")
        if names.count(mutant["name"]) > 1:
            raise ListError(f"{path}: mutant {mutant['name']} is listed twice")
    return plusargs, mutants


def substitute(mutant, rtl):
    path = rtl / mutant["file"]
    if not path.is_file():
        raise ListError(f"mutant {mutant['name']}: no file {path}")
    text = path.read_text()
    count = text.count(mutant["old"])
    if count != 1:
        raise ListError(f"mutant {mutant['name']}: its old text occurs {count} times in {path}")
    return path, text.replace(mutant["old"], mutant["new"])


class Bench:
    def __init__(self, copy, plusargs):
        design = json.loads((copy / "design.json").read_text())
        self.top = design["bench"]["top"]
        self.plusargs = plusargs + [f"+period_ns={design['clocks'][0]['period_ns']}"]

        # RTL names inside the copy's rtl/, bench files as the copy names them
        rtl = (copy / "rtl").resolve()
        self.rtl_files = []
        for name in design["files"]:
            path = (ROOT / name).resolve()
            if rtl not in path.parents:
                raise ListError(f"{name} is not in {rtl}")
            self.rtl_files.append(path.relative_to(rtl))
        self.bench_files = [str((ROOT / name).resolve()) for name in design["bench"]["files"]]
        self.environment = {key: value for key, value in os.environ.items()
                            if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}

    def run(self, folder):
        """Runs the bench on folder/rtl from the project root and returns (verdict, detail)."""
        file_list = folder / "files.f"
        log = folder / "run.log"
        file_list.write_text("".join(f"{folder / 'rtl' / name}\n" for name in self.rtl_files)
                             + "".join(f"{name}\n" for name in self.bench_files))
        arguments = [str(file_list), self.top, str(log), " ".join(self.plusargs)]
        if any("," in argument for argument in arguments):
            return "error", "a path or plusarg holds a comma, which make's call would split"
        rule = f"mutant: ; @$(call simulate,{','.join(arguments)})"
        command = ["make", "-s", "--no-print-directory", "-f", "tools/simulation.mk", "--eval", rule,
                   "mutant"]
        status = subprocess.run(command, cwd=ROOT, env=self.environment, stdout=subprocess.DEVNULL,
                                stderr=subprocess.DEVNULL).returncode
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        if any(line.startswith("BENCH FAIL") for line in verdicts):
            return "killed", next(line for line in lines if line.startswith(("ERROR", "BENCH FAIL")))
        if verdicts and verdicts[-1] == "BENCH PASS" and status == 0:
            return "pass", ""
        return "error", f"exit {status} without a verdict, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=USAGE_EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("revision", help="revision name, such as a1")
    parser.add_argument("--list", type=Path, help="mutant list (default eco/REVISION/mutants.txt)")
    parser.add_argument("--copy", type=Path, help="patched copy of the sources (default build/eco/REVISION)")
    parser.add_argument("--work", type=Path, help="scratch folder (default build/mutants/REVISION)")
    parser.add_argument("--only", action="append", metavar="NAME", help="run this mutant alone, repeatable")
    args = parser.parse_args()
    mutant_list = ROOT / (args.list or Path("eco") / args.revision / "mutants.txt")
    copy = ROOT / (args.copy or Path("build/eco") / args.revision)
    work = ROOT / (args.work or Path("build/mutants") / args.revision)
    started = time.monotonic()

    # The simulator takes as many threads as it has CPUs, so the runs are held to four of them
    cpus = sorted(os.sched_getaffinity(0))[:CPUS]
    os.sched_setaffinity(0, cpus)

    # Every substitution is checked on the copy before anything runs
    try:
        plusargs, mutants = read_list(mutant_list)
        if args.only:
            unknown = set(args.only) - {mutant["name"] for mutant in mutants}
            if unknown:
                raise ListError(f"no mutant named {', '.join(sorted(unknown))}")
            mutants = [mutant for mutant in mutants if mutant["name"] in args.only]
        for mutant in mutants:
            substitute(mutant, copy / "rtl")
        bench = Bench(copy, plusargs)
    except (ListError, OSError, KeyError, ValueError) as problem:
        print(f"eco mutants: {problem}")
        return 2
    print(f"{len(mutants)} mutants of {copy / 'rtl'}, bench run {' '.join(bench.plusargs)}, CPUs {cpus}",
          flush=True)

    # Unmutated RTL
    reference = work / "reference"
    shutil.rmtree(reference, ignore_errors=True)
    shutil.copytree(copy / "rtl", reference / "rtl")
    verdict, detail = bench.run(reference)
    outcome = "passes" if verdict == "pass" else "fails"
    print(f"unmutated RTL: the bench {outcome} in {time.monotonic() - started:.1f} s {detail}", flush=True)
    if verdict != "pass":
        print("eco mutants: the bench fails on the unmutated RTL")
        return 2

    results = []
    for mutant in mutants:
        start = time.monotonic()
        folder = work / mutant["name"]
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(copy / "rtl", folder / "rtl")
        path, text = substitute(mutant, folder / "rtl")
        path.write_text(text)
        verdict, detail = bench.run(folder)
        verdict = {"pass": "SURVIVED"}.get(verdict, verdict)
        results.append((mutant, verdict, detail, time.monotonic() - start))
        print(f"  {mutant['name']}: {verdict}", flush=True)

    # Table in list order
    width = max([len(mutant["name"]) for mutant in mutants] + [6])
    print(f"\n{'mutant':{width}}  {'file':16}  {'verdict':8}  {'seconds':>7}  first failure")
    for mutant, verdict, detail, seconds in results:
        print(f"{mutant['name']:{width}}  {mutant['file']:16}  {verdict:8}  {seconds:7.1f}  {detail[:110]}")
    counts = {verdict: sum(result[1] == verdict for result in results)
              for verdict in ("killed", "SURVIVED", "error")}
    print(f"\n{len(mutants)} mutants: {counts['killed']} killed, {counts['SURVIVED']} survived, "
          f"{counts['error']} without a verdict, in {time.monotonic() - started:.0f} s")
    if counts["error"]:
        return 2
    return 1 if counts["SURVIVED"] else 0


if __name__ == "__main__":
    sys.exit(main())
