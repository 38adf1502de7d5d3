#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove_mutants.py : formal proofs for the bench's surviving mutants
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Clock gate cell models, read as RTL beside the units
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/OR2x2_ASAP7_75t_R.v", "tb/cells/AND2x2_ASAP7_75t_R.v"]

# Toggles the clock at every step of the solver
PROOF_CLOCK = "tests/mutant_proofs/proof_clock.v"

# The AIGER path of the solver refuses the x bits that the gate mapping of
# indexed parts leaves. They become free values, which only widens the proof.
AIGER_PREPARATION = ["flatten", "clk2fflogic", "techmap", "setundef -anyseq"]

REGISTER_TYPES = "t:$dff t:$adff t:$sdff t:$dffe t:$sdffe t:$aldff"

SBY_VERDICTS = {0: "PASS", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}


class ProofError(Exception):
    pass


def run(command, cwd, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def module_names(path):
    with open(os.path.join(ROOT, path)) as handle:
        return re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE)


# ----------------------------------------------------------------------------
# Mutant sources
# ----------------------------------------------------------------------------

def patched_text(patch):
    with open(os.path.join(ROOT, patch["file"])) as handle:
        lines = handle.read().split("\n")
    index = patch["line"] - 1
    if index >= len(lines) or lines[index].count(patch["original"]) != 1:
        raise ProofError(f"{patch['file']}:{patch['line']} no longer holds '{patch['original']}'")
    lines[index] = lines[index].replace(patch["original"], patch["mutant"])
    return "\n".join(lines)


def mutant_sources(case, work, rename):
    """Copies the own sources with the patch applied, and with every module
    that they define renamed when both versions are read together."""
    names = [name for path in case["sources"] for name in module_names(path)] if rename else []
    patch = case.get("patch")

    # A patch outside the group is checked and left to the miter's inputs
    if patch and patch["file"] not in case["sources"]:
        patched_text(patch)

    copies = []
    for path in case["sources"]:
        if patch and path == patch["file"]:
            text = patched_text(patch)
        else:
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read()
        for name in names:
            text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
        copy = os.path.join(work, "mutant_" + os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


def common_sources(case):
    return [os.path.join(ROOT, path) for path in CELL_MODELS + case.get("common", [])]


def own_sources(case):
    return [os.path.join(ROOT, path) for path in case["sources"]]


# ----------------------------------------------------------------------------
# Equivalence checker proof
# ----------------------------------------------------------------------------

def prove_equivalence(case, work, tool, timeout):
    if not tool or not os.access(os.path.join(ROOT, tool), os.X_OK):
        raise ProofError("the equivalence checker's wrapper is not given or not executable")
    candidate = mutant_sources(case, work, rename=False)
    common = [os.path.join(ROOT, path) for path in case.get("common", [])]
    environment = dict(os.environ,
                       PROOF_TOP=case["top"],
                       PROOF_GOLDEN=" ".join(common + own_sources(case)),
                       PROOF_CANDIDATE=" ".join(common + candidate),
                       PROOF_BUDGET_S=str(max(timeout - 60, 60)),
                       THREADS="4")
    log = os.path.join(work, "equivalence.log")
    with open(log, "w") as handle:
        try:
            code = subprocess.run([os.path.join(ROOT, tool), os.path.join(work, "check")], cwd=ROOT,
                                  env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "TIMEOUT", log
    return {0: "PASS", 1: "FAIL", 2: "UNKNOWN"}.get(code, "ERROR"), log


# ----------------------------------------------------------------------------
# Miter of the original and the mutant
# ----------------------------------------------------------------------------

def list_registers(case, work):
    """Names of the registers of the group, from Yosys, for the pairing."""
    script = (f"read_slang {' '.join(common_sources(case) + own_sources(case))} --top {case['top']}; "
              f"proc; flatten; opt_clean; select -write registers.txt {REGISTER_TYPES} %co w:* %i")
    log = os.path.join(work, "registers.log")
    if run(["yosys", "-q", "-p", script], work, log, 300) != 0:
        raise ProofError(f"register listing failed, see {log}")
    names = []
    with open(os.path.join(work, "registers.txt")) as handle:
        for line in handle:
            name = line.strip().split("/", 1)[-1]
            name = name[len("$driver$"):] if name.startswith("$driver$") else name
            if name and "$" not in name:
                names.append(name)
    if not names:
        raise ProofError("no register found in the group")
    return sorted(set(names))


def list_ports(case, work):
    """Inputs and outputs of the group, with their widths."""
    design = os.path.join(work, "ports.json")
    script = (f"read_slang {' '.join(common_sources(case) + own_sources(case))} --top {case['top']}; "
              f"write_json {design}")
    if run(["yosys", "-q", "-p", script], work, os.path.join(work, "ports.log"), 300) != 0:
        raise ProofError("port listing failed")
    with open(design) as handle:
        ports = json.load(handle)["modules"][case["top"]]["ports"]
    widths = {name: (f"[{len(port['bits']) - 1}:0]" if len(port["bits"]) > 1 else "")
              for name, port in ports.items()}
    inputs = [name for name, port in ports.items() if port["direction"] == "input"]
    outputs = [name for name, port in ports.items() if port["direction"] == "output"]
    return inputs, outputs, widths


def write_miter(case, work):
    miter = case["miter"]
    inputs, outputs, widths = list_ports(case, work)
    if not outputs or "clk" not in inputs or "reset" not in inputs:
        raise ProofError("the group lacks outputs, clk or reset")
    registers = list_registers(case, work)
    compared = [name for name in registers if name not in miter.get("unpaired", [])]
    overrides = miter.get("mutant_inputs", {})
    conditions = miter.get("outputs_when", {})

    lines = ["module mutant_miter ("]
    lines.append(",\n".join(f"    input {widths[name] + ' ' if widths[name] else ''}{name}"
                           for name in inputs if name != "clk"))
    lines += [");", "", "    wire clk;", "", "    proof_clock u_clock (", "        .clk (clk)", "    );", ""]

    # Start from one reset
    lines += ["    reg started = 1'b0;",
              "    reg reset_before = 1'b1;",
              "",
              "    always @(posedge clk) begin",
              "        started      <= 1'b1;",
              "        reset_before <= reset;",
              "    end",
              "",
              "    always @* begin",
              "        if (!started) assume (reset);",
              "        assume (!test_enable);",
              "    end",
              ""]

    # Both versions
    for module, instance in ((case["top"], "original"), (case["top"] + "_mutant", "mutant")):
        ports = []
        for name in inputs:
            value = overrides.get(name, name) if instance == "mutant" else name
            ports.append(f"        .{name} ({value})")
        ports += [f"        .{name} ()" for name in outputs]
        lines += [f"    {module} {instance} (", ",\n".join(ports), "    );", ""]

    # Registers start alike and stay alike
    lines.append("    always @* begin")
    for name in registers:
        lines.append(f"        if (!started) assume (original.{name} == mutant.{name});")
    for name in compared:
        lines.append(f"        assert (original.{name} == mutant.{name});")
    lines += ["    end", ""]

    # Outputs agree
    lines.append("    always @* begin")
    for name in outputs:
        guard = conditions.get(name)
        check = f"original.{name} == mutant.{name}"
        lines.append(f"        assert ({'!(' + guard + ') || ' if guard else ''}{check});")
    lines += ["    end", ""]

    if miter.get("properties"):
        lines += [f"    `include \"{miter['properties']}\"", ""]
    lines.append("endmodule")

    path = os.path.join(work, "mutant_miter.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_sby(work, files, top, engine, depth, timeout):
    text = ["[options]", "mode prove", f"depth {depth}", "multiclock on", f"timeout {timeout}", "",
            "[engines]", engine, "",
            "[script]",
            f"read_verilog -formal {os.path.basename(PROOF_CLOCK)}",
            f"read_slang {' '.join(os.path.basename(path) for path in files if not path.endswith('.svh'))}"
            f" --top {top}",
            f"prep -top {top}"] + (AIGER_PREPARATION if engine.startswith("abc") else []) + ["",
            "[files]", os.path.join(ROOT, PROOF_CLOCK)] + files
    path = os.path.join(work, "proof.sby")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return path


def run_sby(work, sby, timeout):
    log = os.path.join(work, "sby.log")
    code = run(["sby", "-f", "-d", os.path.join(work, "sby"), sby], work, log, timeout + 60)
    if code is None:
        return "TIMEOUT", log
    return SBY_VERDICTS.get(code, "ERROR"), log


def prove_miter(case, work, timeout):
    miter = write_miter(case, work)
    files = common_sources(case) + own_sources(case) + mutant_sources(case, work, rename=True) + [miter]
    if case["miter"].get("properties"):
        files.append(os.path.join(ROOT, "tests/mutant_proofs", case["miter"]["properties"]))
    sby = write_sby(work, files, "mutant_miter", case["miter"].get("engine", "smtbmc yices"),
                    case["miter"].get("depth", 6), timeout)
    return run_sby(work, sby, timeout)


# ----------------------------------------------------------------------------
# Assumptions proved as assertions on the unit that drives them
# ----------------------------------------------------------------------------

def prove_property(case, work, timeout):
    files = common_sources(case) + own_sources(case) + [os.path.join(ROOT, case["property"])]
    top = module_names(case["property"])[0]
    sby = write_sby(work, files, top, "abc pdr", 1, timeout)
    return run_sby(work, sby, timeout)


def prove_unread(case, work, timeout):
    """An input that no logic of its module reads."""
    script = (f"read_slang {' '.join(common_sources(case) + own_sources(case))} --top {case['top']}; "
              f"proc; opt_clean; select -assert-none w:{case['port']} %co:* c:* %i")
    log = os.path.join(work, "unread.log")
    code = run(["yosys", "-p", script], work, log, timeout)
    if code is None:
        return "TIMEOUT", log
    with open(log) as handle:
        text = handle.read()
    if code == 0:
        return "PASS", log
    return ("FAIL" if "Assertion failed" in text else "ERROR"), log


METHODS = {"induction": prove_miter, "property": prove_property, "unread": prove_unread}


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def load(path):
    with open(path, "rb") as handle:
        return os.path.splitext(os.path.basename(path))[0], tomllib.load(handle)


def prove(name, case, out, tool, timeout):
    # A description may give a longer limit of its own
    timeout = case.get("timeout", timeout)
    work = os.path.join(out, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    start = time.monotonic()
    try:
        if case["method"] == "equivalence":
            verdict, log = prove_equivalence(case, work, tool, timeout)
        elif case["method"] in METHODS:
            verdict, log = METHODS[case["method"]](case, work, timeout)
        else:
            raise ProofError(f"unknown method {case['method']}")
    except (ProofError, KeyError, OSError) as error:
        verdict, log = "ERROR", str(error)
    return name, case, verdict, time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser(description="Proves the mutant descriptions of a folder.")
    parser.add_argument("folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--equivalence", default="", help="wrapper of the equivalence checker")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--timeout", type=int, default=240)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=[])
    arguments = parser.parse_args()

    paths = sorted(os.path.join(arguments.folder, entry) for entry in os.listdir(arguments.folder)
                   if entry.endswith(".toml"))
    if arguments.only:
        paths = [path for path in paths if os.path.splitext(os.path.basename(path))[0] in arguments.only]
    if not paths:
        print(f"no proof description in {arguments.folder}")
        return 1
    out = os.path.realpath(arguments.out)
    os.makedirs(out, exist_ok=True)

    # The equivalence checker runs alone, since it takes four threads itself
    cases = [load(path) for path in paths]
    serial = [(name, case) for name, case in cases if case.get("method") == "equivalence"]
    parallel = [(name, case) for name, case in cases if case.get("method") != "equivalence"]
    results = [prove(name, case, out, arguments.equivalence, arguments.timeout) for name, case in serial]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results += list(pool.map(lambda item: prove(*item, out, arguments.equivalence, arguments.timeout),
                                 parallel))

    wanted = "PASS" if arguments.expect == "pass" else "FAIL"
    failures = 0
    print(f"{'proof':<28} {'mutant':>6}  {'method':<12} {'verdict':<8} {'seconds':>8}")
    for name, case, verdict, seconds, log in sorted(results, key=lambda result: result[0]):
        print(f"{name:<28} {case.get('number', '-'):>6}  {case.get('method', '?'):<12} {verdict:<8} {seconds:>8.1f}")
        if verdict != wanted:
            failures += 1
            print(f"    expected {wanted}, see {log}")
    if failures:
        print(f"{failures} of {len(results)} proofs did not end in {wanted}")
        return 1
    print(f"all {len(results)} proofs ended in {wanted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
