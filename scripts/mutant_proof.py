#!/usr/bin/env python3
import argparse
import re
import shutil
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


def main():
    parser = argparse.ArgumentParser(description="prove a mutant equal to the design at its outputs")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--cells", required=True, help="folder of the cell and macro models")
    parser.add_argument("--mutation", required=True)
    parser.add_argument("--harness", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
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
