# ==========================================================================
# channel.py : BPSK over AWGN and 6-bit LLR quantization
# ==========================================================================

import numpy as np

RATE = 1723 / 2048

# chosen by the screen of the error-rate run, largest scale with the mean
# LLR at 4.5 dB Eb/N0 inside the 6-bit range
LLR_SCALE = 3.0


def noise_sigma(ebn0_db):
    return np.sqrt(1.0 / (2.0 * RATE * 10.0 ** (ebn0_db / 10.0)))


def awgn_llr(codewords, ebn0_db, rng, scale=LLR_SCALE):
    """6-bit LLRs (-32 to 31) of codewords sent as +1 for 0 and -1 for 1."""
    sigma = noise_sigma(ebn0_db)
    symbols = 1.0 - 2.0 * codewords.astype(np.float64)
    received = symbols + sigma * rng.standard_normal(codewords.shape)
    llr = np.rint(scale * 2.0 * received / sigma ** 2)
    return np.clip(llr, -32, 31).astype(np.int16)
