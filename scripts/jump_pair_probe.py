#!/usr/bin/env python3
# ============================================================================
# jump_pair_probe.py  Rate of random command lists with JUMPs
# ============================================================================

import argparse
import concurrent.futures
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import jrp_model as model  # noqa: E402
import make_vectors  # noqa: E402

LISTS_PER_SET = 11
LIMIT = 4.0
KINDS = ["OPERATION", "KEY_LOAD", "TABLE_FETCH", "STORE", "END"]


# ----------------------------------------------------------------------------
# Random lists
# ----------------------------------------------------------------------------

# A list is eight (kind, target) pairs. It is kept when it ends cleanly within
# 8 executed steps and executes at least one JUMP.
def executed(words):
    index = steps = jumps = 0
    key = operation = False
    while steps < 8 and index <= 7:
        kind, target = words[index]
        steps += 1
        if kind == "END":
            return (steps, jumps) if operation else None
        if kind == "JUMP":
            jumps += 1
            index = target
            continue
        if kind == "KEY_LOAD":
            if key:
                return None
            key = True
        operation = operation or kind == "OPERATION"
        if index == 7:
            return None
        index += 1
    return None


def random_list(rng):
    while True:
        words = [("JUMP", rng.randrange(8)) if rng.random() < 0.35 else (rng.choice(KINDS), 0)
                 for _ in range(8)]
        result = executed(words)
        # Long lists are the ones that fill the interpreter's 4 cycles
        keep = {8: 1.0, 7: 0.5}.get(result[0], 0.1) if result and result[1] > 0 else 0.0
        if rng.random() < keep:
            return words, result[0]


def command_words(case, key, words):
    build = {
        "OPERATION":   lambda target: case.operation(),
        "KEY_LOAD":    lambda target: case.key_load(*key),
        "TABLE_FETCH": lambda target: case.table_fetch(0),
        "STORE":       lambda target: case.store(),
        "END":         lambda target: case.end_word(),
        "JUMP":        lambda target: make_vectors.word(model.OPCODE_JUMP,
                                                        target | (case.rng.getrandbits(57) << 3)),
    }
    return [build[kind](target) for kind, target in words]


def text(words):
    return ", ".join(f"JUMP {target}" if kind == "JUMP" else kind for kind, target in words)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Each set is the JUMP-pair case with its lists replaced
def write_set(folder, lists):
    make_vectors.jump_pair_lists = lambda case, key: [command_words(case, key, words)
                                                      for words, _ in lists]
    folder.mkdir(parents=True, exist_ok=True)
    saved = sys.argv
    sys.argv = ["make_vectors.py", "--out", str(folder), "jump_pairs"]
    try:
        make_vectors.main()
    finally:
        sys.argv = saved


def run_set(bench, folder):
    log = folder / "jump_pairs.log"
    with open(log, "w") as output:
        status = subprocess.run([str(bench), "+test=jump_pairs", "+seed=1", f"+cases={folder}",
                                 "+verilator+rand+reset+2", "+verilator+seed+1"],
                                stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
    lines = log.read_text().splitlines()
    passed = status == 0 and "BENCH PASS" in lines and not any(
        line.startswith(("ERROR", "BENCH FAIL", "%Error")) for line in lines)
    figures = [float(line.split()[2]) for line in lines if line.startswith("FIGURE cycles_per_job ")]
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description="Run random command lists with JUMPs on hits")
    parser.add_argument("--bench", required=True, help="testbench binary")
    parser.add_argument("--out", required=True, help="folder for the vectors and logs")
    parser.add_argument("--sets", type=int, default=36)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    out = pathlib.Path(arguments.out)
    sets = []
    for number in range(arguments.sets):
        lists = [random_list(rng) for _ in range(LISTS_PER_SET)]
        write_set(out / f"set{number}", lists)
        sets.append(lists)

    failed = slow = measured = 0
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = pool.map(lambda number: run_set(arguments.bench, out / f"set{number}"),
                           range(arguments.sets))
        for number, (passed, figures) in enumerate(results):
            lists = sets[number]
            if not passed or len(figures) != LISTS_PER_SET + 2:
                print(f"FAIL set {number}: bench {'PASS' if passed else 'FAIL'}, "
                      f"{len(figures)} figures for {LISTS_PER_SET + 2} segments")
                failed += 1
                continue
            for index, figure in enumerate(figures):
                name = "lists in turn" if index == LISTS_PER_SET else \
                       "KEY_LOAD lists in turn" if index == LISTS_PER_SET + 1 else \
                       f"{lists[index][1]} steps: {text(lists[index][0])}"
                verdict = "SLOW" if figure > LIMIT else "ok"
                measured += 1
                slow += verdict == "SLOW"
                if verdict == "SLOW":
                    print(f"SLOW set {number} segment {index + 1}: {figure:.3f} cycles per job, {name}")
    lists = [length for lists in sets for _, length in lists]
    print(f"{len(lists)} lists ({lists.count(8)} of 8 steps, {lists.count(7)} of 7), "
          f"{measured} segments measured, {slow} over {LIMIT} cycles per job, {failed} sets failed")
    sys.exit(1 if failed or slow or measured == 0 else 0)


if __name__ == "__main__":
    main()
