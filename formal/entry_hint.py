#!/usr/bin/env python3
# Entry hint bit proof

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent
PAYLOAD = "  always_ff @(posedge payload_clk) begin\n"
LOOKUP = "\n    if (lookup_write) begin\n"


def entry_variants(folder):
    text = (ROOT / "rtl" / "ha_entry.sv").read_text()
    control, found, payload = text.partition(PAYLOAD)
    if not found or LOOKUP not in payload:
        sys.exit("formal: rtl/ha_entry.sv no longer has a gated payload block with a lookup load")

    # Clock the payload from clk with its gate enable as a load enable, which is what the gate does
    original = control + "  always_ff @(posedge clk) if (payload_enable || scan_en) begin\n" + payload

    # Hold bit 1 of the hint bits at 1 ahead of the lookup load, as the surviving mutant does
    payload = payload.replace(LOOKUP, "\n    hint_bits[1] <= 1'b1;" + LOOKUP, 1)
    mutant = control + "  always_ff @(posedge clk) if (payload_enable || scan_en) begin\n" + payload
    mutant = re.sub(r"^module ha_entry\b", "module ha_entry_mutant", mutant, flags=re.M)
    (folder / "ha_entry.sv").write_text(original)
    (folder / "ha_entry_mutant.sv").write_text(mutant)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    args = parser.parse_args()

    folder = Path(args.out) / "entry_hint"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    for name in ("entry_hint.sby", "entry_hint_check.sv", "ha_clock_gate.sv"):
        shutil.copy(HERE / name, folder / name)
    shutil.copy(ROOT / "rtl" / "ha_pkg.sv", folder / "ha_pkg.sv")
    entry_variants(folder)

    # Prove the mutant unseen, see the check fail where the bit is compared in every cycle, and reach each read
    passed = failed = 0
    for task, wanted in (("prove", "PASS"), ("every_cycle", "FAIL"), ("reach", "PASS")):
        print(f"formal: running {task}, expecting {wanted}", flush=True)
        done = subprocess.run(["sby", "-f", "entry_hint.sby", task], cwd=folder, capture_output=True, text=True)
        (folder / f"{task}.log").write_text(done.stdout + done.stderr)
        status = folder / f"entry_hint_{task}" / "status"
        result = status.read_text().split()[0] if status.exists() else "ERROR"
        if result == wanted:
            passed += 1
            print(f"formal: {task} gave {result} as expected", flush=True)
        else:
            failed += 1
            print(f"formal: {task} gave {result}, not {wanted}; see {folder / (task + '.log')}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
