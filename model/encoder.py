#!/usr/bin/env python3
# ==========================================================================
# encoder.py : systematic encoder from GF(2) elimination of H
# ==========================================================================

import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

from ldpc_model import COLUMNS, ROW_COLUMNS, ROWS, syndrome

INFORMATION_BITS = 1723


def parity_check_matrix():
    h = np.zeros((ROWS, COLUMNS), dtype=np.uint8)
    np.put_along_axis(h, ROW_COLUMNS, 1, axis=1)
    return h


class Encoder:
    """Information bits go to the columns that are not pivots of H.

    Pivots are taken from the last column backwards, so most parity bits sit
    at the end of the block.
    """

    def __init__(self):
        h = parity_check_matrix().astype(bool)
        pivot_rows = []
        pivot_columns = []
        row = 0
        for col in range(COLUMNS - 1, -1, -1):
            candidates = np.flatnonzero(h[row:, col])
            if candidates.size == 0:
                continue
            lead = row + candidates[0]
            h[[row, lead]] = h[[lead, row]]
            hits = np.flatnonzero(h[:, col])
            hits = hits[hits != row]
            h[hits] ^= h[row]
            pivot_rows.append(row)
            pivot_columns.append(col)
            row += 1
            if row == ROWS:
                break

        self.rank = row
        if COLUMNS - self.rank != INFORMATION_BITS:
            raise ValueError(f"H has rank {self.rank}, expected {COLUMNS - INFORMATION_BITS}")
        self.parity_columns = np.array(pivot_columns)
        mask = np.ones(COLUMNS, dtype=bool)
        mask[self.parity_columns] = False
        self.information_columns = np.flatnonzero(mask)
        # parity bit of pivot column c is the sum of the row's other entries
        self.parity_map = h[pivot_rows][:, self.information_columns].astype(np.float32)

    def encode(self, information):
        information = np.asarray(information, dtype=np.uint8)
        if information.ndim == 1:
            information = information[None, :]
        blocks = information.shape[0]
        words = np.zeros((blocks, COLUMNS), dtype=np.uint8)
        words[:, self.information_columns] = information
        parity = (information.astype(np.float32) @ self.parity_map.T).astype(np.int64) & 1
        words[:, self.parity_columns] = parity
        if syndrome(words).any():
            raise AssertionError("encoded word fails H c = 0")
        return words

    def random_codewords(self, rng, blocks):
        return self.encode(rng.integers(0, 2, size=(blocks, INFORMATION_BITS), dtype=np.uint8))


def main():
    encoder = Encoder()
    rng = np.random.default_rng(1723)
    words = encoder.random_codewords(rng, 1000)
    print(f"rank {encoder.rank}, {encoder.information_columns.size} information bits, "
          f"parity columns {encoder.parity_columns.min()} to {encoder.parity_columns.max()}")
    print(f"1000 random codewords, all satisfy H c = 0, mean weight {words.sum(axis=1).mean():.1f}")

    # the check must reject a word with one bit flipped
    words[0, 5] ^= 1
    if not syndrome(words[:1]).any():
        print("FAIL  a flipped bit passed H c = 0")
        return 1
    print("pass  a flipped bit fails H c = 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())
