"""Proof that the ECO copy's surviving window mutant changes no output, with a bad input that must fail.

The proofs, their checks and their verdicts are those of scripts/mutant_proofs.py, run here on the
patched copy's RTL (make eco-copy) with a list of its own.

    python3 eco/mutant_proofs.py [--out build/eco/formal]
"""
import importlib.util
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

spec = importlib.util.spec_from_file_location("mutant_proofs", ROOT / "scripts" / "mutant_proofs.py")
mutant_proofs = importlib.util.module_from_spec(spec)
spec.loader.exec_module(mutant_proofs)

mutant_proofs.PROOFS = [
    {
        # sign-off mutant 102: position_write of a window entry held at 1, on any entry
        "name": "coinc_window_position",
        "rtl": "build/eco/src/rtl/coinc_window.sv",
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
]

if __name__ == "__main__":
    if "--out" not in sys.argv[1:]:
        sys.argv[1:1] = ["--out", "build/eco/formal"]
    sys.exit(mutant_proofs.main())
