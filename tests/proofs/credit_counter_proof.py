#!/usr/bin/env python3
# ============================================================================
# credit_counter_proof.py  Proof of the credit counters against the
#                          specification's next-state rules
# ============================================================================
#
# The pins cannot show in which cycle a CREDIT write loads an engine's
# counter, so the bench cannot place a credit pulse or a header acceptance in
# the load cycle, and a load below 15 meeting a pulse or the count's downward
# wrap after a load of 0 are not tested there. This check proves the
# counters of jrp_dispatch equal, in every reachable state and for every input
# sequence, to a copy whose counter block is written from the specification
# (Section Dispatch and window) and the interface's collision table (Section
# Credits and registers):
#
#   reset                          4
#   CREDIT load                    the written value, whatever else happens
#   pulse and acceptance           unchanged, even at 15
#   pulse alone                    one more, and 15 stays 15
#   acceptance alone               one less, and 0 goes to 15
#
# The reference names the two events as the RTL registers them: a pulse is
# credit_pulse_q, the registered dsp_credit bit, and an acceptance is
# header_taken_q with the engine on dsp_engine. Everything outside the
# counter block is the design's own text in both copies.
#
# Controls: release 1.1's counter, which wraps at 15, and the counter with a
# pulse added to the loaded value must both differ from the reference, which
# shows that the proof can fail on the saturation and on the load's
# precedence. Release 1.1's counter is the design's text with the pulse no
# longer dropped at 15, a one-line edit that gives release 1.1's next-state
# function.

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import mutant_proofs as mp  # noqa: E402

ROOT = mp.ROOT

BLOCK = re.compile(r"^  for \(genvar e = 0; e < 8; e\+\+\) begin : g_credit\n.*?^  end\n", re.M | re.S)

REFERENCE = """  for (genvar e = 0; e < 8; e++) begin : g_credit
    logic taken;
    logic pulse;

    assign taken = header_taken_q && (dsp_engine == 3'(e));
    assign pulse = credit_pulse_q[e];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q[e] <= 4'd4;
      end else if (credit_load[e]) begin
        credit_q[e] <= credit_init[4 * e +: 4];
      end else if (pulse && !taken) begin
        credit_q[e] <= (credit_q[e] == 4'd15) ? 4'd15 : credit_q[e] + 4'd1;
      end else if (taken && !pulse) begin
        credit_q[e] <= credit_q[e] - 4'd1;
      end
    end
  end
"""

# The load-precedence control: the counter with a pulse added to the
# loaded value
LOAD_FIND = "        credit_q[e] <= credit_init[4 * e +: 4];\n"
LOAD_CONTROL = "        credit_q[e] <= credit_init[4 * e +: 4] + 4'(pulse);\n"

# Release 1.1's wrapping counter
PULSE_FIND = "    assign pulse = credit_pulse_q[e] && !(full && !taken);\n"
PULSE_WRAP = "    assign pulse = credit_pulse_q[e];\n"


def counter_block(text, where):
    found = BLOCK.findall(text)
    if len(found) != 1:
        raise RuntimeError(f"{where}: the credit counter block is found {len(found)} times, not once")
    return found[0]


def run(name, source_root, dispatch_text, seconds):
    """Prove jrp_dispatch as given by dispatch_text against the reference."""
    # run_case empties the case's own folder, so the copy lies beside it
    folder = mp.WORK / "sources" / name
    folder.mkdir(parents=True, exist_ok=True)
    design = folder / "jrp_dispatch.sv"
    design.write_text(dispatch_text)
    mp.COMMON = [str(source_root / f) for f in
                 ("rtl/jrp_pkg.sv", "rtl/jrp_sync.sv", "rtl/jrp_clock_gate.sv",
                  "rtl/jrp_sram_256x64.sv", "rtl/jrp_sram_64x64.sv")]
    for path in mp.COMMON:
        if not pathlib.Path(path).is_file():
            raise RuntimeError(f"{path} is missing")
    mp.CASES[name] = {
        "file": str(design),
        "module": "jrp_dispatch",
        "tie_low": ["scan_en"],
        "single_clock": True,
        "find": counter_block(dispatch_text, name),
        "mutant": REFERENCE,
        "control": REFERENCE,
    }
    return mp.run_case(name, False, seconds)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--control", action="store_true",
                        help="run the two controls, which must differ from the reference")
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()

    mp.WORK = ROOT / "build" / "proofs" / "credit"
    design = (ROOT / "rtl/jrp_dispatch.sv").read_text()

    if arguments.control:
        for find in (LOAD_FIND, PULSE_FIND):
            if design.count(find) != 1:
                raise RuntimeError(f"{find.strip()!r} is not found exactly once")
        runs = [("release_1_1_counter", ROOT, design.replace(PULSE_FIND, PULSE_WRAP), "DIFFERS"),
                ("pulse_added_to_load", ROOT, design.replace(LOAD_FIND, LOAD_CONTROL), "DIFFERS")]
    else:
        runs = [("saturating_counter", ROOT, design, "PROVED")]

    failed = 0
    for name, root, text, expected in runs:
        verdict, detail = run(name, root, text, arguments.seconds)
        state = "PASS" if verdict == expected else "FAIL"
        failed += state == "FAIL"
        print(f"{state}  {name}: {verdict} (expected {expected}), {detail}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
