#!/usr/bin/env python3
import argparse
import math
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_table(path):
    try:
        with open(path) as stream:
            return [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def main():
    parser = argparse.ArgumentParser(description="Compare estimated and extracted wire delay along the worst setup paths.")
    parser.add_argument("extracted", help="paths and wire arcs with extracted delays")
    parser.add_argument("estimated", help="the same wire arcs with estimated delays")
    parser.add_argument("--paths", type=int, default=500)
    parser.add_argument("--mean-limit", type=float, default=10.0, help="percent")
    parser.add_argument("--p95-limit", type=float, default=20.0, help="percent")
    arguments = parser.parse_args()

    # EXTRACTED PATHS
    paths = {}
    arcs = []
    for number_of_line, fields in enumerate(read_table(arguments.extracted), start=1):
        where = f"{arguments.extracted}:{number_of_line}"
        if fields[0] == "path" and len(fields) == 5:
            paths[fields[1]] = {"slack": number(fields[2], where), "start": fields[3], "end": fields[4],
                                "extracted": 0.0, "estimated": 0.0, "arcs": 0}
        elif fields[0] == "arc" and len(fields) == 6 and fields[1] in paths:
            delay = number(fields[5], where)
            paths[fields[1]]["extracted"] += delay
            paths[fields[1]]["arcs"] += 1
            arcs.append(tuple(fields[1:5]))
        else:
            fail(f"{where}: line not understood")
    if len(paths) < arguments.paths:
        fail(f"{len(paths)} paths found, {arguments.paths} needed")

    # ESTIMATED ARCS
    estimated = read_table(arguments.estimated)
    if len(estimated) != len(arcs):
        fail(f"{len(estimated)} estimated arcs for {len(arcs)} extracted ones")
    for number_of_line, (fields, arc) in enumerate(zip(estimated, arcs), start=1):
        where = f"{arguments.estimated}:{number_of_line}"
        if len(fields) != 6 or fields[0] != "arc" or tuple(fields[1:5]) != arc:
            fail(f"{where}: not the arc {' '.join(arc)}")
        paths[fields[1]]["estimated"] += number(fields[5], where)

    # RELATIVE ERROR
    errors = []
    for index, path in paths.items():
        if path["arcs"] == 0 or path["extracted"] <= 0:
            fail(f"path {index} ({path['start']} to {path['end']}) has no extracted wire delay")
        path["error"] = (path["estimated"] - path["extracted"]) / path["extracted"]
        errors.append(abs(path["error"]))
    mean = 100 * sum(errors) / len(errors)
    p95 = 100 * percentile(errors, 0.95)
    bias = 100 * sum(path["error"] for path in paths.values()) / len(paths)
    worst_index = max(paths, key=lambda key: abs(paths[key]["error"]))
    worst = paths[worst_index]
    extracted_total = sum(path["extracted"] for path in paths.values())
    estimated_total = sum(path["estimated"] for path in paths.values())

    print(f"paths {len(paths)}, wire arcs {len(arcs)}, slack {min(p['slack'] for p in paths.values()):.1f} "
          f"to {max(p['slack'] for p in paths.values()):.1f} ps")
    print(f"wire delay on all paths: extracted {extracted_total:.0f} ps, estimated {estimated_total:.0f} ps")
    print(f"relative error of path wire delay: mean {mean:.1f}% (limit {arguments.mean_limit:g}%), "
          f"p95 {p95:.1f}% (limit {arguments.p95_limit:g}%), signed mean {bias:+.1f}%")
    print(f"worst path {worst_index}: {worst['start']} to {worst['end']}, "
          f"extracted {worst['extracted']:.2f} ps, estimated {worst['estimated']:.2f} ps ({100 * worst['error']:+.1f}%)")
    failed = []
    if mean > arguments.mean_limit:
        failed.append(f"mean error {mean:.1f}% over {arguments.mean_limit:g}%")
    if p95 > arguments.p95_limit:
        failed.append(f"p95 error {p95:.1f}% over {arguments.p95_limit:g}%")
    if failed:
        fail(", ".join(failed))
    print("PASS: estimated wire delay within limits")


if __name__ == "__main__":
    main()
