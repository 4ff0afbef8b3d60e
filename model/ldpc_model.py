#!/usr/bin/env python3
# ==========================================================================
# ldpc_model.py : bit-exact model of the split-row decoder
# ==========================================================================

import json
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))

COLUMNS = 2048
ROWS = 384
LAYERS = 6
BETAS = 64
PARTITIONS = 8
LOCAL_BLOCKS = 4
PASSES = 6

Q_LIMIT = 15
P_LIMIT = 121
DELTA_LIMIT = 30


def load_rows(path=None):
    with open(path or os.path.join(HERE, "code_table.json")) as handle:
        table = json.load(handle)
    rows = np.array(table["rows"], dtype=np.int64)
    if rows.shape != (ROWS, 32):
        raise ValueError(f"code table rows have shape {rows.shape}")
    return rows


ROW_COLUMNS = load_rows()
LAYER_COLUMNS = ROW_COLUMNS.reshape(LAYERS, BETAS, 32)



class ModelError(AssertionError):
    pass


def require(condition, message):
    # explicit so that python -O keeps the checks
    if not condition:
        raise ModelError(message)


# a layer covers every column exactly once
for _layer in range(LAYERS):
    require(np.array_equal(np.sort(LAYER_COLUMNS[_layer].ravel()), np.arange(COLUMNS)),
            f"layer {_layer} does not cover every column once")


# --------------------------------------------------------------------------
# Formats
# --------------------------------------------------------------------------

def limit_llr(llr):
    llr = np.asarray(llr, dtype=np.int16)
    if llr.min() < -32 or llr.max() > 31:
        raise ValueError("channel LLR outside the 6-bit range")
    return np.where(llr == -32, np.int16(-31), llr)


def syndrome(hard):
    """Row parities of hard decisions, shape (blocks, 384)."""
    return np.bitwise_xor.reduce(hard[:, ROW_COLUMNS], axis=2)


def layer_order(n):
    return list(range(LAYERS)) if n % 2 == 1 else list(range(LAYERS - 1, -1, -1))


# --------------------------------------------------------------------------
# Check-node update of one layer
# --------------------------------------------------------------------------

# gather order of a layer: (local block m, beta, partition p), block j = p + 8m
GATHER = LAYER_COLUMNS.reshape(LAYERS, BETAS, LOCAL_BLOCKS, PARTITIONS).transpose(0, 2, 1, 3)
GATHER = GATHER.reshape(LAYERS, COLUMNS)


def check_layer(q, thresh, offset):
    """q: (blocks, 4, 64, 8) Q values of one layer by (m, beta, p).

    Returns R_new in the same order and the number of asserted flags.
    """
    sign = (q < 0).astype(np.int8)
    mag = np.abs(q)

    # local minima of each partition, lowest m on a tie
    min1 = np.minimum(np.minimum(mag[:, 0], mag[:, 1]), np.minimum(mag[:, 2], mag[:, 3]))
    idx = np.full(min1.shape, 3, dtype=np.int8)
    for m in (2, 1, 0):
        idx[mag[:, m] == min1] = m
    lowest = np.arange(LOCAL_BLOCKS, dtype=np.int8)[None, :, None, None] == idx[:, None]
    min2 = np.where(lowest, np.int8(Q_LIMIT + 1), mag).min(axis=1)
    parity = sign[:, 0] ^ sign[:, 1] ^ sign[:, 2] ^ sign[:, 3]

    # flag exchange
    flag = min1 <= thresh
    flag_in = (flag.sum(axis=2, keepdims=True) - flag) > 0
    parity_in = np.bitwise_xor.reduce(parity, axis=2, keepdims=True) ^ parity

    # correction
    min1c = np.where(flag_in, np.minimum(min1, thresh), min1)
    min2c = np.where(flag_in, np.minimum(min2, thresh), min2)
    mag1 = np.maximum(min1c - offset, 0).astype(np.int8)
    mag2 = np.maximum(min2c - offset, 0).astype(np.int8)
    row_sign = parity ^ parity_in

    # new messages
    r_sign = row_sign[:, None] ^ sign
    r_mag = np.where(lowest, mag2[:, None], mag1[:, None])
    r_new = np.where(r_sign == 1, -r_mag, r_mag)
    return r_new, int(flag.sum())


# --------------------------------------------------------------------------
# Passes
# --------------------------------------------------------------------------

def land(posterior, llr, messages, new_messages, order):
    """Delta update of one pass, the layers landing in pass order."""
    building = posterior.copy()
    for i in order:
        delta = new_messages[i] - messages[i]
        require(np.abs(delta).max() <= DELTA_LIMIT, "delta outside -30 to 30")
        building += delta
        require(np.abs(building).max() <= P_LIMIT, "partial sum outside -121 to 121")
    require(np.array_equal(building, llr + new_messages.sum(axis=0)),
            "delta update differs from LLR + sum of R_new")
    return building


def run_passes(llr, thresh, offset, stop_en=0):
    """Flooding passes over a batch, llr (blocks, 2048) limited to +-31.

    Returns the hard-decision words read by passes 1 to 6 and the word after
    six iterations (words[0..6]), the check verdict of every word
    (verdicts[0..6]) and per-pass diagnostics.  With stop_en a block that
    stops is not iterated further, and its later words repeat the word that
    it delivers.
    """
    if not 0 <= thresh <= 15 or not 0 <= offset <= 3:
        raise ValueError("THRESH is 0 to 15 and OFFSET 0 to 3")
    llr = np.asarray(llr, dtype=np.int16)
    require(llr.min() >= -31 and llr.max() <= 31, "LLR outside -31 to 31")
    blocks = llr.shape[0]

    posterior = llr.copy()
    messages = np.zeros((LAYERS, blocks, COLUMNS), dtype=np.int16)
    active = np.arange(blocks)
    words = np.zeros((PASSES + 1, blocks, COLUMNS), dtype=np.uint8)
    verdicts = np.zeros((PASSES + 1, blocks), dtype=bool)
    diagnostics = []

    for n in range(1, PASSES + 1):
        hard = (posterior < 0).astype(np.uint8)
        unsatisfied = syndrome(hard).sum(axis=1)
        words[n - 1:, active] = hard
        verdicts[n - 1:, active] = (unsatisfied == 0)[None, :]
        record = {"pass": n, "layers": layer_order(n), "blocks": active.copy(),
                  "unsatisfied": unsatisfied}
        diagnostics.append(record)

        # stopped blocks leave the batch, pass 6's verdict sets nothing
        if stop_en and n < PASSES:
            going = unsatisfied > 0
            if not going.all():
                active, posterior, messages = active[going], posterior[going], messages[:, going]
                llr = llr[going]
            if active.size == 0:
                break

        order = layer_order(n)
        count = active.size
        new_messages = np.empty_like(messages)
        flags = 0
        for i in order:
            q = np.clip(posterior - messages[i], -Q_LIMIT, Q_LIMIT).astype(np.int8)
            gathered = q[:, GATHER[i]].reshape(count, LOCAL_BLOCKS, BETAS, PARTITIONS)
            r_new, layer_flags = check_layer(gathered, thresh, offset)
            flags += layer_flags
            new_messages[i][:, GATHER[i]] = r_new.reshape(count, COLUMNS)

        previous = posterior
        posterior = land(posterior, llr, messages, new_messages, order)
        messages = new_messages

        record["iterated"] = active.copy()
        record["flags"] = flags
        record["changed"] = ((posterior < 0) != (previous < 0)).sum(axis=1)

    if active.size:
        hard = (posterior < 0).astype(np.uint8)
        words[PASSES, active] = hard
        verdicts[PASSES, active] = ~syndrome(hard).any(axis=1)
    return words, verdicts, diagnostics


def deliver(words, verdicts, stop_en):
    """Delivered word, ITER, FAILED and STOPPED of every block of a batch."""
    blocks = words.shape[1]
    iterations = np.full(blocks, PASSES, dtype=np.int64)
    stopped = np.zeros(blocks, dtype=bool)
    if stop_en:
        for n in range(PASSES - 1, 0, -1):
            hit = verdicts[n - 1]
            iterations[hit] = n - 1
            stopped[hit] = True
    delivered = words[iterations, np.arange(blocks)]
    failed = syndrome(delivered).any(axis=1)
    return delivered, iterations, failed, stopped


def decode_batch(llr, thresh, offset, stop_en):
    llr = limit_llr(llr)
    words, verdicts, diagnostics = run_passes(llr, thresh, offset, stop_en)
    delivered, iterations, failed, stopped = deliver(words, verdicts, stop_en)
    return delivered, iterations, failed, stopped, verdicts, diagnostics


def decode(llr, thresh=7, offset=3, stop_en=1):
    """Decode one block, llr[2048] of 6-bit values by column.

    Returns (hard decisions[2048], ITER, FAILED, STOPPED, per-pass diagnostics).
    """
    llr = np.asarray(llr).reshape(1, COLUMNS)
    delivered, iterations, failed, stopped, verdicts, diagnostics = \
        decode_batch(llr, thresh, offset, stop_en)
    passes = []
    for record in diagnostics:
        entry = {
            "pass": record["pass"],
            "layers": record["layers"],
            "unsatisfied": int(record["unsatisfied"][0]),
        }
        if "flags" in record:
            entry["flags"] = record["flags"]
            entry["changed"] = int(record["changed"][0])
        passes.append(entry)
    return (delivered[0].copy(), int(iterations[0]), int(failed[0]),
            int(stopped[0]), passes)


# --------------------------------------------------------------------------
# Scalar reference, one row at a time
# --------------------------------------------------------------------------

def decode_scalar(llr, thresh=7, offset=3, stop_en=1):
    """Plain loop over rows and partitions, for cross-checking decode()."""
    llr = [max(int(v), -31) for v in llr]
    rows = ROW_COLUMNS.tolist()
    posterior = list(llr)
    state = [None] * ROWS
    words = []

    def r_old(row, position):
        if state[row] is None:
            return 0
        row_sign, signs, mag1, mag2, idx = state[row]
        p, m = position % PARTITIONS, position // PARTITIONS
        mag = mag2[p] if m == idx[p] else mag1[p]
        return -mag if row_sign ^ signs[position] else mag

    def checks_hold(word):
        return all(sum(word[c] for c in row) % 2 == 0 for row in rows)

    for n in range(1, PASSES + 1):
        words.append([1 if v < 0 else 0 for v in posterior])
        new_state = [None] * ROWS
        for i in layer_order(n):
            for beta in range(BETAS):
                row = BETAS * i + beta
                q = []
                for position, col in enumerate(rows[row]):
                    value = posterior[col] - r_old(row, position)
                    q.append(max(-Q_LIMIT, min(Q_LIMIT, value)))
                signs = [1 if v < 0 else 0 for v in q]
                local = []
                for p in range(PARTITIONS):
                    mags = [abs(q[p + PARTITIONS * m]) for m in range(LOCAL_BLOCKS)]
                    idx = mags.index(min(mags))
                    min2 = min(mags[m] for m in range(LOCAL_BLOCKS) if m != idx)
                    parity = 0
                    for m in range(LOCAL_BLOCKS):
                        parity ^= signs[p + PARTITIONS * m]
                    local.append((mags[idx], min2, idx, parity))
                mag1s, mag2s, idxs = [], [], []
                row_sign = 0
                for p in range(PARTITIONS):
                    min1, min2, idx, parity = local[p]
                    row_sign ^= parity
                    others = [local[o] for o in range(PARTITIONS) if o != p]
                    if any(o[0] <= thresh for o in others):
                        min1, min2 = min(min1, thresh), min(min2, thresh)
                    mag1s.append(max(min1 - offset, 0))
                    mag2s.append(max(min2 - offset, 0))
                    idxs.append(idx)
                new_state[row] = (row_sign, signs, mag1s, mag2s, idxs)
        state = new_state
        totals = list(llr)
        for row in range(ROWS):
            for position, col in enumerate(rows[row]):
                totals[col] += r_old(row, position)
        posterior = totals

    words.append([1 if v < 0 else 0 for v in posterior])
    iterations, stopped = PASSES, 0
    if stop_en:
        for n in range(1, PASSES):
            if checks_hold(words[n - 1]):
                iterations, stopped = n - 1, 1
                break
    delivered = words[iterations]
    return np.array(delivered, dtype=np.uint8), iterations, int(not checks_hold(delivered)), stopped


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

def compare(llr, thresh, offset, stop_en, scalar_offset=None):
    """Blocks of a batch whose decode_batch() result differs from decode_scalar()."""
    delivered, iterations, failed, stopped = decode_batch(llr, thresh, offset, stop_en)[:4]
    differ = []
    statuses = []
    for b, block in enumerate(llr):
        slow = decode_scalar(block, thresh, offset if scalar_offset is None else scalar_offset, stop_en)
        fast = (delivered[b], int(iterations[b]), int(failed[b]), int(stopped[b]))
        statuses.append(fast[1:])
        if not (np.array_equal(fast[0], slow[0]) and fast[1:] == slow[1:]):
            differ.append(b)
    return differ, statuses


def selftest():
    sys.path.insert(0, HERE)
    from encoder import Encoder
    from channel import awgn_llr

    rng = np.random.default_rng(20480)
    encoder = Encoder()
    ebn0 = [3.5, 4.5, 4.8, 5.0, 5.2, 5.5, 5.8, 6.0, 6.5, 7.0, 8.0, 9.0]
    llr = np.concatenate([awgn_llr(encoder.random_codewords(rng, 1), e, rng) for e in ebn0])

    failures = 0
    for thresh, offset, stop_en in [(4, 0, 1), (6, 3, 1), (2, 1, 0), (15, 2, 1)]:
        differ, statuses = compare(llr, thresh, offset, stop_en)
        seen = sorted(set(statuses))
        failures += bool(differ)
        print(f"{'FAIL' if differ else 'pass'}  THRESH {thresh} OFFSET {offset} STOP_EN {stop_en}: "
              f"{len(differ)} of {len(llr)} blocks differ from the scalar loop, "
              f"(ITER, FAILED, STOPPED) seen {seen}")

    # the landing checks must trip on bad input
    top = np.full((1, COLUMNS), 31, dtype=np.int16)
    zero = np.zeros((LAYERS, 1, COLUMNS), dtype=np.int16)
    wide = zero.copy()
    wide[0, 0, 0] = 31
    high = np.full_like(zero, 20)
    cases = [("delta of 31", (top, top, zero, wide), "delta outside"),
             ("partial sum of 131", (top, top, zero, high), "partial sum outside"),
             ("P_old off by one", (top, top - 1, zero, zero), "differs from LLR")]
    for name, (llr_in, posterior, old, new), expected in cases:
        try:
            land(posterior, llr_in, old, new, range(LAYERS))
            caught = ""
        except ModelError as error:
            caught = str(error)
        good = expected in caught
        failures += not good
        print(f"{'pass' if good else 'FAIL'}  landing check trips on a {name}: {caught or 'not caught'}")

    # the comparison must see a changed OFFSET
    differ, _ = compare(llr[:6], 4, 0, 1, scalar_offset=1)
    failures += not differ
    print(f"{'pass' if differ else 'FAIL'}  comparison sees OFFSET 1 against 0: "
          f"{len(differ)} of 6 blocks differ")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    print("usage: ldpc_model.py --selftest", file=sys.stderr)
    sys.exit(2)
