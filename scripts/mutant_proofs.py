"""Proofs that two surviving mutants change no output, each with a bad input that must fail.

Each proof copies one RTL file with the mutation applied as a text replacement (which must match
exactly once), and runs SymbiYosys on a miter in formal/ that holds both copies, asserts that every
output is equal, and strengthens the induction with the reason the mutation is invisible. The
proof is k-induction with Yices from a start of zeros, as sign-off's own mutant analysis starts.
Each proof then runs once more on each of its bad inputs, which do change an output, as a bounded
check with only the output assertion, and that run must fail on it (a counterexample within a
deeper bound).
Any other result (an error, an undecided run or a time-out) fails this script.

    python3 scripts/mutant_proofs.py [--out build/formal]
"""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TIME_LIMIT_S = 900

PROOFS = [
    {
        # sign-off mutant 103: position_write of a window entry held at 1, on any entry
        "name": "coinc_window_position",
        "rtl": "rtl/coinc_window.sv",
        "module": "coinc_window",
        "mutation": ("position_write[i] = shift[i] ||",
                     "position_write[i] = coinc_window_position_miter.position_rewrite[i] || shift[i] ||"),
        "others": [],
        "miter": "formal/coinc_window_position_miter.sv",
        "depth": 4,
        # bad input: entry 0's position never written, so a hit leaves with a stale pixel
        "bad": {"mutation": ("position_write[i] = shift[i] ||",
                             "position_write[i] = (i == 0) ? 1'b0 : shift[i] ||"),
                "depth": 16},
    },
    {
        # sign-off mutant 25: the core clock inverted at the launch mux's test input
        "name": "out_tx_launch",
        "rtl": "rtl/out_tx.sv",
        "module": "out_tx",
        "mutation": (".clk_test       (clk),", ".clk_test       (~clk),"),
        "others": ["formal/mux2_stand_in.sv", "rtl/clock_mux.sv", "rtl/crc16.sv"],
        "miter": "formal/out_tx_launch_miter.sv",
        "depth": 4,
        # bad input: test_mode free to change while the chip runs
        "bad": {"miter": ("assume (test_mode == test_mode_reset);  // STATIC_TEST_MODE",
                          "assume (1'b1);"),
                "depth": 12},
        # second bad input: the test clock stuck at 0, which shows only in test mode with rst_n
        # high, so its failure shows that the static test_mode assumption leaves test mode open
        "more_bad": [{"mutation": (".clk_test       (clk),", ".clk_test       (1'b0),"),
                      "depth": 12}],
    },
]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"{where}: '{old}' found {count} times, expected once")
    return text.replace(old, new)


def bad_inputs(proof):
    return [proof["bad"]] + proof.get("more_bad", [])


def run_proof(proof, out, bad, job):
    folder = out / job
    folder.mkdir(parents=True, exist_ok=True)
    rtl_text = (ROOT / proof["rtl"]).read_text()
    mutation = bad.get("mutation", proof["mutation"]) if bad else proof["mutation"]
    mutant = replace_once(rtl_text, *mutation, proof["rtl"])
    mutant = replace_once(mutant, f"module {proof['module']} ", f"module {proof['module']}_mutant ",
                          proof["rtl"])
    (folder / "mutant.sv").write_text(mutant)
    miter_text = (ROOT / proof["miter"]).read_text()
    if bad and "miter" in bad:
        miter_text = replace_once(miter_text, *bad["miter"], proof["miter"])
    if bad:
        # only the output assertion stays, so that a failure is an output that differs
        miter_text, cut = re.subn(r"  // induction strengthening.*?\n  end\n", "", miter_text,
                                  flags=re.S)
        if cut != 1:
            raise SystemExit(f"{proof['miter']}: no induction strengthening block")
    (folder / "miter.sv").write_text(miter_text)
    top = re.search(r"^module (\w+)", miter_text, re.M).group(1)
    sources = [str(ROOT / path) for path in proof["others"] + [proof["rtl"]]]
    sources += [str(folder / "mutant.sv"), str(folder / "miter.sv")]
    names = " ".join(pathlib.Path(path).name for path in sources)
    depth = bad["depth"] if bad else proof["depth"]
    (folder / "proof.sby").write_text(
        "[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n"
        "[engines]\nsmtbmc yices\n\n"
        "[script]\nread_slang --top {top} {names}\nprep -top {top}\nflatten\nsetundef -zero -init\n\n"
        "[files]\n{files}\n".format(mode="bmc" if bad else "prove", depth=depth, top=top, names=names,
                                    files="\n".join(sources)))
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True,
                                text=True, timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return "TIMEOUT"
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    done = re.findall(r"DONE \((\w+), rc=\d+\)", result.stdout)
    status = done[-1] if done else "NO RESULT"
    if bad and status == "FAIL":
        # the failure must be the output assertion
        line = miter_text[:miter_text.index("// OUTPUTS_EQUAL")].count("\n") + 1
        if not re.search(rf"Assert failed in {top}: miter\.sv:{line}\.", result.stdout):
            status = "FAIL ELSEWHERE"
    return status


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/formal")
    args = parser.parse_args()
    out = (ROOT / args.out).resolve()
    checks = 0
    failures = 0
    for proof in PROOFS:
        runs = [(None, proof["name"], proof["name"], "PASS")]
        for index, bad in enumerate(bad_inputs(proof), 1):
            number = "" if index == 1 else f" {index}"
            runs.append((bad, proof["name"] + "_bad" + number.strip(),
                         f"{proof['name']} (bad input{number})", "FAIL"))
        for bad, job, label, expected in runs:
            status = run_proof(proof, out, bad, job)
            verdict = "ok" if status == expected else "MISS"
            checks += 1
            failures += status != expected
            print(f"{label}: {status}, expected {expected}: {verdict}")
    print(f"mutant proofs: {checks - failures} of {checks} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
