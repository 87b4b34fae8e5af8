#!/usr/bin/env python3
"""Largest ingress burst without a bank overrun, from runs of the burst_limit bench test."""

import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BURST = re.compile(r"^BURST words (\d+) overruns (\d+)(.*)$", re.M)
FIELD = re.compile(r"(\w+) (-?\d+)")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)$", re.M)


class RunError(Exception):
    pass


def run(bench, words, extra, timeout, logs):
    command = bench + ["+test=burst_limit", "+stop_after=0", f"+burst_words={words}"] + extra
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise RunError(f"N={words}: no result within {timeout} s")
    except OSError as error:
        raise RunError(f"N={words}: {error}")
    seconds = time.monotonic() - start
    text = result.stdout + result.stderr
    if logs:
        (logs / f"burst_{words}.log").write_text(" ".join(command) + "\n" + text)
    if result.returncode != 0:
        raise RunError(f"N={words}: exit status {result.returncode}\n{text[-2000:]}")
    lines = BURST.findall(text)
    if len(lines) != 1:
        raise RunError(f"N={words}: {len(lines)} BURST lines\n{text[-2000:]}")
    found, overruns, rest = lines[0]
    if int(found) != words:
        raise RunError(f"N={words}: the BURST line reports {found} words")
    verdict = VERDICT.findall(text)
    if not verdict:
        raise RunError(f"N={words}: no BENCH verdict\n{text[-2000:]}")
    figures = {name: int(value) for name, value in FIELD.findall(rest)}
    return {"words": words, "overruns": int(overruns), "passed": verdict[-1] == "PASS", "seconds": seconds, **figures}


def report(result):
    others = " ".join(f"{name} {value}" for name, value in result.items()
                      if name not in ("words", "overruns", "passed", "seconds"))
    print(f"N {result['words']:6d}  overruns {result['overruns']:4d}  {others}  "
          f"{'PASS' if result['passed'] else 'FAIL'}  {result['seconds']:.1f} s", flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True,
                        help="bench command, with any simulator options, e.g. 'obj/bench +verilator+seed+1'")
    parser.add_argument("--words", help="burst lengths, comma-separated, each a number or LOW-HIGH[:STEP]")
    parser.add_argument("--bisect", nargs=2, type=int, metavar=("LOW", "HIGH"),
                        help="search between two burst lengths")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600.0, help="seconds for each run")
    parser.add_argument("--logs", type=Path, help="folder for the log of each run")
    parser.add_argument("--by", default="overruns",
                        help="field of the BURST line that must stay 0, such as overruns or left (copies that left)")
    parser.add_argument("plusargs", nargs="*", help="more bench plusargs, after --, e.g. +burst_delay=81")
    arguments = parser.parse_args()
    if (arguments.words is None) == (arguments.bisect is None):
        parser.error("give exactly one of --words and --bisect")
    if not 1 <= arguments.jobs <= 4:
        parser.error("--jobs must be 1 to 4")
    if arguments.logs:
        arguments.logs.mkdir(parents=True, exist_ok=True)

    bench = shlex.split(arguments.bench)
    results = {}
    pool = ThreadPoolExecutor(arguments.jobs)

    def count_of(words):
        if arguments.by not in results[words]:
            raise RunError(f"N={words}: the BURST line has no field {arguments.by}")
        return results[words][arguments.by]

    def measure(words_list):
        wanted = sorted(set(words_list) - results.keys())
        for result in pool.map(lambda words: run(bench, words, arguments.plusargs, arguments.timeout, arguments.logs),
                               wanted):
            results[result["words"]] = result
            report(result)
            count_of(result["words"])

    try:
        if arguments.words:
            words_list = []
            for item in arguments.words.split(","):
                match = re.fullmatch(r"(\d+)(?:-(\d+)(?::(\d+))?)?", item.strip())
                if not match:
                    parser.error(f"burst length {item!r} is not a number or range")
                low, high, step = match.groups()
                words_list += range(int(low), int(high or low) + 1, int(step or 1))
            if not words_list or min(words_list) < 1:
                parser.error("burst lengths start at 1")
            measure(words_list)
        else:
            low, high = arguments.bisect
            if not 1 <= low < high:
                parser.error("--bisect needs 1 <= LOW < HIGH")
            measure([low, high])
            # each round probes up to one point a job inside the interval between a clean and an overrun length
            while count_of(low) == 0 and count_of(high) > 0 and high - low > 1:
                count = min(arguments.jobs, high - low - 1)
                probes = [low + (high - low) * (step + 1) // (count + 1) for step in range(count)]
                measure(probes)
                for words in sorted(probes):
                    if count_of(words) == 0:
                        low = words
                    else:
                        high = words
                        break
    except RunError as error:
        print(f"burst_limit: {error}", file=sys.stderr)
        pool.shutdown(cancel_futures=True)
        return 1
    pool.shutdown()

    # the figure is the largest clean length below every length that counted, as the counts need not rise with N
    counted = [words for words in results if count_of(words) > 0]
    smallest = min(counted) if counted else None
    clean = [words for words in results if count_of(words) == 0]
    below = [words for words in clean if smallest is None or words < smallest]
    above = sorted(words for words in clean if smallest is not None and words > smallest)
    print(f"largest N with {arguments.by} 0: {max(below) if below else 'none measured'}")
    print(f"smallest N with {arguments.by} above 0: {smallest if smallest is not None else 'none measured'}")
    if above:
        print(f"{arguments.by} 0 again at N = {', '.join(map(str, above))}")
    status = 0
    failed = [words for words in clean if not results[words]["passed"]]
    if failed:
        print(f"burst_limit: runs with {arguments.by} 0 failed their checks: N = {failed}", file=sys.stderr)
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
