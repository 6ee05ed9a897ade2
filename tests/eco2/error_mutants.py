#!/usr/bin/env python3
# Mutants of the ERROR response logic

import argparse
import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

FIRST_D = "HSEL & HTRANS[1] & HREADY & unlisted"
OPERANDS = ["HSEL", "HTRANS[1]", "HREADY", "unlisted"]
ADDRESS_BITS = range(5, 12)

RUNS = [
    ("errors", ["+test=errors", "+seed=11"]),
    ("random1", ["+test=random", "+seed=1"]),
]


def first_d_with(index, operand):
    terms = list(OPERANDS)
    terms[index] = operand
    return "err_first_q <= " + " & ".join(terms) + ";"


def unlisted_without(bit):
    kept = [f"HADDR[{index}]" for index in reversed(ADDRESS_BITS) if index != bit]
    return "assign unlisted = |{" + ", ".join(kept) + "};"


# Each mutant is one exact text replacement in mcs_ahb_regs.sv
def mutants():
    first = f"err_first_q <= {FIRST_D};"
    table = []
    for index, operand in enumerate(OPERANDS):
        name = operand.replace("[1]", "1").lower()
        table.append((f"and_{name}_stuck0", first, first_d_with(index, "1'b0")))
        table.append((f"and_{name}_stuck1", first, first_d_with(index, "1'b1")))
        table.append((f"and_{name}_inverted", first, first_d_with(index, f"~{operand}")))
    for bit in ADDRESS_BITS:
        table.append((f"or_drop_haddr{bit}", "assign unlisted = |HADDR[11:5];", unlisted_without(bit)))
    table += [
        ("first_reset_lost", "err_first_q <= 1'b0;", first),
        ("first_reset_inverted", "err_first_q <= 1'b0;", "err_first_q <= 1'b1;"),
        ("second_reset_lost", "err_second_q <= 1'b0;", "err_second_q <= err_first_q;"),
        ("second_reset_inverted", "err_second_q <= 1'b0;", "err_second_q <= 1'b1;"),
        ("hreadyout_inverted", "assign HREADYOUT = ~err_first_q;", "assign HREADYOUT = err_first_q;"),
        ("hreadyout_term_dropped", "assign HREADYOUT = ~err_first_q;", "assign HREADYOUT = 1'b1;"),
        ("hresp_inverted", "assign HRESP = err_first_q | err_second_q;",
         "assign HRESP = ~(err_first_q | err_second_q);"),
        ("hresp_first_dropped", "assign HRESP = err_first_q | err_second_q;", "assign HRESP = err_second_q;"),
        ("hresp_second_dropped", "assign HRESP = err_first_q | err_second_q;", "assign HRESP = err_first_q;"),
        ("second_d_stuck0", "err_second_q <= err_first_q;", "err_second_q <= 1'b0;"),
        ("second_d_stuck1", "err_second_q <= err_first_q;", "err_second_q <= 1'b1;"),
    ]
    return table


def sources(rtl, tb):
    rtl_files = [rtl / "mcs_pkg.sv"] + sorted(path for path in rtl.glob("*.sv") if path.name != "mcs_pkg.sv")
    return [tb / "models" / "ICGx1_ASAP7_75t_R.sv"] + rtl_files + [tb / "mcs_model_pkg.sv", tb / "mcs_tb.sv"]


# Build one bench, with the simulator flags of the project's make include
def build(rtl, tb, folder, threads):
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "--timescale", "1ns/1ps",
               "-j", str(threads), "--top-module", "mcs_tb", "-Mdir", str(folder), "-o", "mcs_tb"]
    command += [str(path) for path in sources(rtl, tb)]
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0 and (folder / "mcs_tb").exists()


# Judge a run by its last line, as the bench target does
def run(folder, name, plusargs, period):
    log_path = folder / f"{name}.log"
    with open(log_path, "w") as log:
        subprocess.run([str(folder / "mcs_tb")] + plusargs + [f"+period_ns={period}"],
                       stdout=log, stderr=subprocess.STDOUT, timeout=300)
    lines = [line for line in log_path.read_text().splitlines() if not line.startswith("- ")]
    text = "\n".join(lines)
    passed = bool(lines) and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text and "%Error" not in text
    first_error = next((line for line in lines if line.startswith("ERROR") or "Assertion failed" in line), "")
    return passed, first_error


def judge(name, rtl, tb, folder, threads, period):
    if not build(rtl, tb, folder, threads):
        return name, "build failed", ""
    for run_name, plusargs in RUNS:
        passed, first_error = run(folder, run_name, plusargs, period)
        if not passed:
            return name, "caught", f"{run_name}: {first_error}"
    return name, "survived", ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="RTL folder")
    parser.add_argument("--tb", default="tb", help="testbench folder")
    parser.add_argument("--work", default="build/error_mutants")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--period", default="1.25")
    args = parser.parse_args()
    rtl, tb, work = pathlib.Path(args.rtl), pathlib.Path(args.tb).resolve(), pathlib.Path(args.work)
    original = (rtl / "mcs_ahb_regs.sv").read_text()

    # Write every mutant's RTL copy
    if work.exists():
        shutil.rmtree(work)
    jobs = [("unmutated", rtl.resolve(), work / "unmutated")]
    for name, old, new in mutants():
        if original.count(old) != 1:
            print(f"{name}: '{old}' found {original.count(old)} times in mcs_ahb_regs.sv")
            return 1
        copy = work / name / "rtl"
        shutil.copytree(rtl, copy)
        (copy / "mcs_ahb_regs.sv").write_text(original.replace(old, new))
        jobs.append((name, copy.resolve(), work / name / "sim"))
    print(f"{len(jobs) - 1} mutants of the ERROR logic, runs {', '.join(name for name, _ in RUNS)}", flush=True)

    # Build and run them, two at a time
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = [pool.submit(judge, name, copy, tb, folder, args.threads, args.period)
                   for name, copy, folder in jobs]
        for future in concurrent.futures.as_completed(futures):
            name, verdict, detail = future.result()
            results[name] = (verdict, detail)
            print(f"{name:26s} {verdict:9s} {detail}", flush=True)

    # Report in the table's order
    failures = 0
    print()
    print(f"{'mutant':26s} result")
    if results["unmutated"][0] != "survived":
        print(f"{'unmutated':26s} {results['unmutated'][0]}: the bench fails on the design itself")
        failures += 1
    for name, _, _ in jobs[1:]:
        verdict, detail = results[name]
        print(f"{name:26s} {verdict:9s} {detail}")
        if verdict != "caught":
            failures += 1
    caught = sum(1 for name, _, _ in jobs[1:] if results[name][0] == "caught")
    print(f"{caught} of {len(jobs) - 1} mutants caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
