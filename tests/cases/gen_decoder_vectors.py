#!/usr/bin/env python3
"""Write the decoder partition's unit test vectors from the reference model.

Three files are written beside this script, one value a line for $readmemh:

- decoder_input.hex: the received symbols, 544 a codeword, in arrival order;
- decoder_expected.hex: {changed, symbol} for each symbol as the partition
  delivers it;
- decoder_status.hex: {abort beat, 3'b0, epoch, abort, uncorrectable,
  corrected} for each codeword, closed by FFFF.

The partition applies each Forney value as its Chien search reaches the
position, so a word that fails only on its root count, known after position 0,
leaves with the values of the roots that were found. Words that fail the
register-length check, and aborted words, leave as received.
"""

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rs544  # noqa: E402
from rs544 import CODEWORD_SYMBOLS, DATA_SYMBOLS, T  # noqa: E402

BEATS = CODEWORD_SYMBOLS // 8
NO_ABORT = 0xFF


def corrupt(word, indices, rng):
    word = list(word)
    for index in indices:
        word[index] ^= rng.randrange(1, 1024)
    return word


def lambda_one_pattern():
    """Weight-30 error on the parity whose only nonzero syndrome is S_0 = 1."""
    polynomial = [1]
    for i in range(1, 2 * T):
        root = rs544.alpha_pow(i)
        product = [0] * (len(polynomial) + 1)
        for degree, coefficient in enumerate(polynomial):
            product[degree + 1] ^= coefficient
            product[degree] ^= rs544.gf_mul(coefficient, root)
        polynomial = product
    scale = rs544.gf_inv(rs544.poly_eval(polynomial, 1))
    error = [0] * CODEWORD_SYMBOLS
    for degree, coefficient in enumerate(polynomial):
        error[rs544.LAST_POSITION - degree] = rs544.gf_mul(coefficient, scale)
    return error


def expected_output(received, abort):
    """Symbols, changed flags and status as the partition gives them."""
    word = list(received)
    changed = [0] * CODEWORD_SYMBOLS
    if abort:
        return word, changed, False, True

    syndrome_values = rs544.syndromes(received)
    if not any(syndrome_values):
        return word, changed, False, False

    solver = rs544.ribm(syndrome_values)
    degree = solver.locator_degree
    if degree != solver.register_length:
        return word, changed, False, True

    roots = rs544.chien_roots(solver.locator)
    for position in roots:
        value = rs544.error_value(solver.locator, solver.evaluator, position)
        if value:
            index = rs544.position_of(position)
            word[index] ^= value
            changed[index] = 1
    uncorrectable = len(roots) != degree
    corrected = any(changed) and not uncorrectable

    reference, status = rs544.decode(received, check_register_length=True)
    assert status.uncorrectable == uncorrectable
    if not uncorrectable:
        assert reference == word
        assert status.corrected == corrected
    return word, changed, corrected, uncorrectable


def build_cases(rng):
    """(error indices or pattern, abort beat) for each codeword."""
    cases = []
    cases.append(([], NO_ABORT))
    cases.append(([0], NO_ABORT))
    cases.append(([CODEWORD_SYMBOLS - 1], NO_ABORT))
    for count in range(1, T + 1):
        cases.append((rng.sample(range(CODEWORD_SYMBOLS), count), NO_ABORT))
    for _ in range(6):
        cases.append((rng.sample(range(CODEWORD_SYMBOLS), T), NO_ABORT))
    for count in (16, 17, 20, 40, 16):
        cases.append((rng.sample(range(CODEWORD_SYMBOLS), count), NO_ABORT))
    cases.append(([], 0))
    cases.append((rng.sample(range(CODEWORD_SYMBOLS), 5), BEATS - 1))
    cases.append((rng.sample(range(CODEWORD_SYMBOLS), T), 30))
    cases.append(("lambda_one", NO_ABORT))
    cases.append((rng.sample(range(DATA_SYMBOLS, CODEWORD_SYMBOLS), 8), NO_ABORT))
    cases.append((list(range(100, 100 + T)), NO_ABORT))
    cases.append(([0, 7, 8, 15, 16, 255, 256, 511, 512, 513, 514, 519, 520, 535, 536], NO_ABORT))
    cases.append(([], NO_ABORT))
    cases.append((rng.sample(range(CODEWORD_SYMBOLS), 10), NO_ABORT))
    cases.append((rng.sample(range(CODEWORD_SYMBOLS), T), NO_ABORT))
    return cases


def main():
    rng = random.Random(544)
    input_lines = []
    expected_lines = []
    status_lines = []
    lambda_one = lambda_one_pattern()

    for errors, abort_beat in build_cases(rng):
        data = [rng.randrange(1024) for _ in range(DATA_SYMBOLS)]
        codeword = rs544.encode(data)
        if errors == "lambda_one":
            received = [a ^ b for a, b in zip(codeword, lambda_one)]
        else:
            received = corrupt(codeword, errors, rng)
        abort = abort_beat != NO_ABORT
        word, changed, corrected, uncorrectable = expected_output(received, abort)
        epoch = rng.randrange(4)

        input_lines.extend(f"{symbol:03x}" for symbol in received)
        expected_lines.extend(f"{(flag << 10) | symbol:03x}" for symbol, flag in zip(word, changed))
        status = (abort_beat << 8) | (epoch << 3) | (int(abort) << 2) | (int(uncorrectable) << 1) | int(corrected)
        status_lines.append(f"{status:04x}")

    status_lines.append("ffff")
    for name, lines in (
        ("decoder_input.hex", input_lines),
        ("decoder_expected.hex", expected_lines),
        ("decoder_status.hex", status_lines),
    ):
        with open(os.path.join(HERE, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print(f"{len(status_lines) - 1} codewords")


if __name__ == "__main__":
    main()
