#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"MUTANT PROOF FAIL: {message}")
    return 1


def read_mutation(path):
    fields = {}
    for line in Path(path).read_text().splitlines():
        if line.strip():
            key, _, value = line.partition(" ")
            fields[key] = value.strip()
    missing = [key for key in ("module", "line", "mutant") if not fields.get(key)]
    if missing:
        raise ValueError(f"{path} has no {', '.join(missing)}")
    return fields


def job_text(top, files, trf_depth, options, engine):
    names = " ".join(path.name for path in files)
    return f"""[options]
{options}

[engines]
{engine}

[script]
read_slang -G TRF_DEPTH={trf_depth} --top {top} {names}
hierarchy -top {top}
chformal -remove t:$check a:src=*{top}.sv:* %d
prep -top {top}
setundef -zero -init

[files]
""" + "".join(f"{path}\n" for path in files)


def failed_checks(log):
    # assertions that a counterexample breaks, with the step of each
    checks = {}
    for found in re.finditer(r"failed assertion \S+?\.(\w+) at \S+( step (\d+))?", log):
        checks.setdefault(found.group(1), int(found.group(3)) if found.group(3) else None)
    return checks


def assertions(folder):
    # a pass with nothing to prove is no proof
    smt2 = folder / "model" / "design_smt2.smt2"
    aiger = folder / "model" / "design_aiger.ywa"
    if smt2.is_file():
        return len(re.findall(r"^; yosys-smt2-assert ", smt2.read_text(), flags=re.M))
    if aiger.is_file():
        return len(json.loads(aiger.read_text()).get("asserts", []))
    return 0


def finish(name, process, work, seconds):
    try:
        output, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        output += "\nDONE (TIMEOUT, stopped)\n"
    (work / f"{name}.log").write_text(output)
    lines = output.splitlines()
    for line in lines:
        if "summary:" in line or "DONE" in line:
            print(f"{name}: {line.split('] ', 1)[-1]}")
    status = next((line for line in reversed(lines) if "DONE (" in line), "")
    status = re.search(r"DONE \((\w+)", status).group(1) if status else "ERROR"
    if status == "PASS" and (process.returncode != 0 or assertions(work / name) == 0):
        status = "ERROR"
    return status, output


def induction(arguments, work, module, trf_depth, design, harness):
    seconds = arguments.seconds
    jobs = {}
    files = [path.resolve() for path in design] + [(work / "mutant.sv").resolve(), harness.resolve()]
    options = f"mode prove\ndepth {arguments.depth}\nmulticlock on\ntimeout {seconds}"
    jobs["induction"] = job_text(harness.stem, files, trf_depth, options, "smtbmc yices")
    for lemma in arguments.lemma:
        lemma = Path(lemma)
        files = [path.resolve() for path in design] + [lemma.resolve()]
        options = f"mode prove\nmulticlock on\ntimeout {seconds}"
        jobs[lemma.stem] = job_text(lemma.stem, files, trf_depth, options, "abc pdr")

    # the induction and its lemmas run side by side
    running = {}
    for name, text in jobs.items():
        (work / f"{name}.sby").write_text(text)
        running[name] = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=work, stdout=subprocess.PIPE,
                                         stderr=subprocess.STDOUT, text=True, start_new_session=True)

    proof, output = finish("induction", running.pop("induction"), work, seconds + 600)
    checks = failed_checks(output)
    if proof != "PASS":
        # the lemmas cannot change this verdict
        for process in running.values():
            os.killpg(process.pid, signal.SIGTERM)
            process.communicate()
    if proof == "FAIL" and "outputs_equal" in checks:
        print(f"MUTANT PROOF FAIL: the mutant of {module} changes an output at step {checks['outputs_equal']} "
              f"(counterexample in {work}/induction)")
        return 1
    if proof == "FAIL":
        # a false invariant is no counterexample of the mutant
        print(f"MUTANT PROOF UNDECIDED: invariant {', '.join(checks) or 'unnamed'} fails in the base case "
              f"while every output still matches (trace in {work}/induction)")
        return 1
    if proof != "PASS":
        reason = f"the induction step breaks {', '.join(checks)}" if checks else f"{proof.lower()} within {seconds} s"
        print(f"MUTANT PROOF UNDECIDED: {reason} (see {work}/induction.log)")
        return 1

    lemmas = {name: finish(name, process, work, seconds + 600)[0] for name, process in running.items()}
    failed = [name for name, status in lemmas.items() if status == "FAIL"]
    if failed:
        print(f"MUTANT PROOF UNDECIDED: the induction closes, but the design breaks the assumption "
              f"{', '.join(failed)} (counterexample in {work})")
        return 1
    unproved = [f"{name} {status.lower()}" for name, status in lemmas.items() if status != "PASS"]
    if unproved:
        print(f"MUTANT PROOF UNDECIDED: the induction closes, but its assumption is not proved "
              f"({', '.join(unproved)} within {seconds} s)")
        return 1
    proved = "".join(f", {name} proved" for name in lemmas) or ", the harness's assumptions taken as given"
    print(f"MUTANT PROOF PASS: the mutant of {module} changes no output (k-induction at depth {arguments.depth}"
          f"{proved})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="prove a mutant equal to the design at its outputs")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--cells", required=True, help="folder of the cell and macro models")
    parser.add_argument("--mutation", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    parser.add_argument("--method", choices=("pdr", "induction"), default="pdr",
                        help="pdr on the whole miter, or k-induction over the harness's invariants")
    parser.add_argument("--depth", type=int, default=4, help="steps of the induction")
    parser.add_argument("--lemma", action="append", default=[],
                        help="harness whose assertions the induction harness assumes, proved on the design by pdr")
    arguments = parser.parse_args()

    rtl = Path(arguments.rtl)
    work = Path(arguments.work)
    try:
        mutation = read_mutation(arguments.mutation)
    except (OSError, ValueError) as error:
        return fail(str(error))

    # mutant copy of one module, under its own name
    module = mutation["module"]
    source = rtl / f"{module}.sv"
    if not source.is_file():
        return fail(f"no {source}")
    lines = source.read_text().splitlines(keepends=True)
    sites = [number for number, text in enumerate(lines) if text.strip() == mutation["line"]]
    if len(sites) != 1:
        return fail(f"'{mutation['line']}' stands {len(sites)} times in {source}, not once")
    site = sites[0]
    indent = lines[site][:len(lines[site]) - len(lines[site].lstrip())]
    lines[site] = f"{indent}{mutation['mutant']}\n"
    text, renamed = re.subn(rf"^module\s+{module}\b", f"module {module}_mutant", "".join(lines), flags=re.M)
    if renamed != 1:
        return fail(f"no module {module} in {source}")

    top = rtl / "genista_tex.sv"
    depth = re.search(r"parameter\s+int\s+TRF_DEPTH\s*=\s*(\d+)", top.read_text()) if top.is_file() else None
    if not depth:
        return fail(f"no TRF_DEPTH in {top}")

    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "mutant.sv").write_text(text)

    # the package first, then every other file of the RTL and the models
    sources = sorted(rtl.glob("*.sv"), key=lambda path: (path.name != "tex_pkg.sv", path.name))
    models = sorted(Path(arguments.cells).glob("*.v")) + sorted(Path(arguments.cells).glob("*.sv"))
    harness = Path(arguments.harness)
    files = [path.resolve() for path in sources + models] + [(work / "mutant.sv").resolve(), harness.resolve()]
    names = " ".join(path.name for path in files)

    if arguments.method == "induction":
        print(f"mutant of {module}: '{mutation['line']}' becomes '{mutation['mutant']}' (line {site + 1} of {source})")
        return induction(arguments, work, module, depth.group(1), sources + models, harness)

    # the RTL's own assertions are removed, so that the comparison is the only property
    job = f"""[options]
mode prove
multiclock on
timeout {arguments.seconds}

[engines]
abc pdr

[script]
read_slang -G TRF_DEPTH={depth.group(1)} --top {harness.stem} {names}
hierarchy -top {harness.stem}
chformal -remove t:$check a:src=*{harness.name}:* %d
prep -top {harness.stem}
setundef -zero -init

[files]
""" + "".join(f"{path}\n" for path in files)
    (work / "proof.sby").write_text(job)

    print(f"mutant of {module}: '{mutation['line']}' becomes '{mutation['mutant']}' (line {site + 1} of {source})")
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, capture_output=True, text=True,
                                timeout=arguments.seconds + 600)
    except subprocess.TimeoutExpired:
        return fail(f"no answer within {arguments.seconds} s")
    (work / "proof.log").write_text(result.stdout + result.stderr)

    summary = [line for line in result.stdout.splitlines() if "summary:" in line or "DONE" in line]
    for line in summary:
        print(line.split("] ", 1)[-1])
    done = next((line for line in reversed(result.stdout.splitlines()) if "DONE (" in line), "")
    if "DONE (PASS" in done and result.returncode == 0:
        print(f"MUTANT PROOF PASS: the mutant of {module} changes no output")
        return 0
    if "DONE (FAIL" in done:
        step = re.search(r"step (\d+)", "\n".join(summary))
        where = f" at step {step.group(1)}" if step else ""
        return fail(f"the mutant of {module} changes an output{where} (counterexample in {work}/proof)")
    if "TIMEOUT" in done or "UNKNOWN" in done:
        return fail(f"undecided within {arguments.seconds} s")
    return fail(f"the proof could not run (see {work}/proof.log)")


if __name__ == "__main__":
    sys.exit(main())
