#!/usr/bin/env python3
# ==========================================================================
# ber.py : error-rate run for THRESH, OFFSET and the LLR scale
# ==========================================================================

import argparse
import os
import sys
import time

# one thread a worker, the pool sets the core count
os.environ["OPENBLAS_NUM_THREADS"] = "1"
os.environ["OMP_NUM_THREADS"] = "1"

from multiprocessing import Pool

import numpy as np

from channel import awgn_llr
from encoder import Encoder
from ldpc_model import PASSES, decode_batch

DEFAULT = (4, 0)
CHUNK = 200

# screen
SCREEN_EBN0 = 4.5
SCREEN_SCALES = [1.5, 2.0, 2.5, 3.0]
SCREEN_BLOCKS = 800

# curves
CURVE_EBN0 = [4.0, 4.25, 4.5, 4.75, 5.0, 5.25, 5.5, 5.75, 6.0]
CURVE_BLOCKS = 16000
CANDIDATES = 4
TARGET_FER = 1e-3

_encoder = None


def start_worker():
    global _encoder
    _encoder = Encoder()


def run_chunk(job):
    """Decode one chunk of blocks with every (THRESH, OFFSET) of the job."""
    stage, scale_index, scale, ebn0_index, ebn0, chunk, settings = job
    rng = np.random.default_rng([stage, scale_index, ebn0_index, chunk])
    codewords = _encoder.random_codewords(rng, CHUNK)
    llr = awgn_llr(codewords, ebn0, rng, scale)
    results = []
    for thresh, offset in settings:
        delivered, iterations, failed, stopped = decode_batch(llr, thresh, offset, 1)[:4]
        errors = (delivered != codewords).sum(axis=1)
        results.append({
            "frames": int((errors > 0).sum()),
            "bits": int(errors.sum()),
            "failed": int(failed.sum()),
            "undetected": int(((errors > 0) & ~failed).sum()),
            "iterations": np.bincount(iterations, minlength=PASSES + 1),
        })
    return (scale, ebn0, results)


def collect(pool, stage, scales, ebn0s, blocks, settings):
    assert blocks % CHUNK == 0
    jobs = []
    for si, scale in enumerate(scales):
        for ei, ebn0 in enumerate(ebn0s):
            for chunk in range(blocks // CHUNK):
                jobs.append((stage, si, scale, ei, ebn0, chunk, settings))
    totals = {}
    for scale, ebn0, results in pool.imap_unordered(run_chunk, jobs):
        for setting, result in zip(settings, results):
            key = (scale, ebn0, setting)
            if key not in totals:
                totals[key] = {name: 0 for name in result}
                totals[key]["blocks"] = 0
            for name, value in result.items():
                totals[key][name] = totals[key][name] + value
            totals[key]["blocks"] += CHUNK
    return totals


def required_ebn0(curve):
    """Eb/N0 at which FER falls to TARGET_FER, log-linear between points."""
    points = [(ebn0, max(fer, 1e-9)) for ebn0, fer in curve]
    for (e0, f0), (e1, f1) in zip(points, points[1:]):
        if f0 > TARGET_FER >= f1:
            return e0 + (e1 - e0) * (np.log(f0) - np.log(TARGET_FER)) / (np.log(f0) - np.log(f1))
    return None if points[-1][1] > TARGET_FER else points[0][0]


def main():
    parser = argparse.ArgumentParser(description="Error-rate run of the decoder model.")
    parser.add_argument("--workers", type=int, default=4)
    parser.add_argument("--workload-ebn0", type=float, default=5.5)
    args = parser.parse_args()
    if not 1 <= args.workers <= 8:
        parser.error("use 1 to 8 workers")
    begin = time.time()

    settings = [(t, o) for t in range(16) for o in range(4)]
    with Pool(args.workers, initializer=start_worker) as pool:

        # screen over scale, THRESH and OFFSET
        screen = collect(pool, 1, SCREEN_SCALES, [SCREEN_EBN0], SCREEN_BLOCKS, settings)
        print(f"Screen at {SCREEN_EBN0} dB, {SCREEN_BLOCKS} blocks a point, "
              f"frame errors by THRESH (rows) and OFFSET (columns)\n")
        best_by_scale = {}
        for scale in SCREEN_SCALES:
            print(f"scale {scale}")
            print("THRESH  " + "  ".join(f"OFF{o}" for o in range(4)))
            for t in range(16):
                cells = [screen[(scale, SCREEN_EBN0, (t, o))]["frames"] for o in range(4)]
                print(f"{t:6d}  " + "  ".join(f"{c:4d}" for c in cells))
            ranked = sorted(settings, key=lambda s: (screen[(scale, SCREEN_EBN0, s)]["frames"],
                                                     screen[(scale, SCREEN_EBN0, s)]["bits"]))
            best_by_scale[scale] = ranked
            top = screen[(scale, SCREEN_EBN0, ranked[0])]
            print(f"best THRESH {ranked[0][0]} OFFSET {ranked[0][1]}: "
                  f"{top['frames']} frame errors, {top['bits']} bit errors\n")

        scale = min(SCREEN_SCALES, key=lambda s: (screen[(s, SCREEN_EBN0, best_by_scale[s][0])]["frames"],
                                                 screen[(s, SCREEN_EBN0, best_by_scale[s][0])]["bits"]))
        candidates = best_by_scale[scale][:CANDIDATES]
        if DEFAULT not in candidates:
            candidates.append(DEFAULT)
        print(f"scale {scale} chosen, curves for {candidates}\n")

        # curves of the candidates
        ebn0s = sorted(set(CURVE_EBN0) | {args.workload_ebn0})
        curves = collect(pool, 2, [scale], ebn0s, CURVE_BLOCKS, candidates)

    print(f"Curves, scale {scale}, {CURVE_BLOCKS} blocks a point, six iterations, early stop on\n")
    print("THRESH  OFFSET  Eb/N0  blocks  frame err  FER       bit err  BER       undetected")
    required = {}
    for setting in candidates:
        curve = []
        for ebn0 in ebn0s:
            entry = curves[(scale, ebn0, setting)]
            fer = entry["frames"] / entry["blocks"]
            ber = entry["bits"] / (entry["blocks"] * 2048)
            curve.append((ebn0, fer))
            print(f"{setting[0]:6d}  {setting[1]:6d}  {ebn0:5.2f}  {entry['blocks']:6d}  "
                  f"{entry['frames']:9d}  {fer:.2e}  {entry['bits']:7d}  {ber:.2e}  {entry['undetected']:10d}")
        required[setting] = required_ebn0(curve)
        print()

    print(f"Eb/N0 for FER {TARGET_FER:g}")
    for setting in candidates:
        value = required[setting]
        print(f"THRESH {setting[0]:2d} OFFSET {setting[1]}: "
              + (f"{value:.2f} dB" if value is not None else f"not reached by {ebn0s[-1]} dB"))
    reachable = [s for s in candidates if required[s] is not None]
    if not reachable:
        print("no candidate reaches the target FER, no choice made")
        return 1
    chosen = min(reachable, key=lambda s: (required[s], s))
    print(f"\nchosen THRESH {chosen[0]} OFFSET {chosen[1]}, scale {scale}\n")

    print("Iterations delivered (ITER 0 to 6), blocks")
    for setting in sorted({chosen, DEFAULT}):
        for ebn0 in ebn0s:
            histogram = curves[(scale, ebn0, setting)]["iterations"]
            blocks = curves[(scale, ebn0, setting)]["blocks"]
            mean = (histogram * np.arange(PASSES + 1)).sum() / blocks
            mark = "  workload" if ebn0 == args.workload_ebn0 else ""
            print(f"THRESH {setting[0]:2d} OFFSET {setting[1]} {ebn0:5.2f} dB: "
                  + " ".join(f"{h:5d}" for h in histogram) + f"  mean {mean:.2f}{mark}")

    # range use of the chosen scale
    rng = np.random.default_rng([3])
    llr = awgn_llr(Encoder().random_codewords(rng, 1000), args.workload_ebn0, rng, scale)
    print(f"\nLLRs at {args.workload_ebn0} dB, scale {scale}: mean magnitude {np.abs(llr).mean():.1f}, "
          f"{(llr == 31).mean() * 100:.1f} % at +31, {(llr == -32).mean() * 100:.1f} % at -32, "
          f"{(llr == 0).mean() * 100:.1f} % at 0")

    print(f"\nrun time {time.time() - begin:.0f} s with {args.workers} workers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
