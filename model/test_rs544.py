import random

import pytest

import rs544
from rs544 import (
    CODEWORD_SYMBOLS,
    DATA_SYMBOLS,
    EXP,
    GENERATOR,
    LOG,
    alpha_pow,
    decode,
    encode,
    gf_inv,
    gf_mul,
    poly_eval,
    ribm,
    syndromes,
    syndromes_horner,
)


def random_data(rng):
    return [rng.randrange(1024) for _ in range(DATA_SYMBOLS)]


def corrupt(codeword, count, rng, indices=None):
    word = list(codeword)
    if indices is None:
        indices = rng.sample(range(CODEWORD_SYMBOLS), count)
    for index in indices:
        word[index] ^= rng.randrange(1, 1024)
    return word, sorted(indices)


# Field

def test_field_is_primitive():
    assert sorted(EXP[:1023]) == list(range(1, 1024))
    assert EXP[10] == 0x009
    assert all(LOG[EXP[n]] == n for n in range(1023))


def test_field_arithmetic():
    rng = random.Random(1)
    for _ in range(2000):
        a = rng.randrange(1, 1024)
        b = rng.randrange(1024)
        c = rng.randrange(1024)
        assert gf_mul(a, gf_inv(a)) == 1
        assert gf_mul(a, b ^ c) == gf_mul(a, b) ^ gf_mul(a, c)
    assert gf_inv(0) == 0


def test_multiply_matches_shift_and_add():
    rng = random.Random(2)
    for _ in range(500):
        a = rng.randrange(1024)
        b = rng.randrange(1024)
        product = 0
        for bit in range(10):
            if b >> bit & 1:
                product ^= a << bit
        for bit in range(18, 9, -1):
            if product >> bit & 1:
                product ^= 0x409 << (bit - 10)
        assert gf_mul(a, b) == product


# Generator and encoder

def test_generator_roots():
    assert len(GENERATOR) == 31
    assert GENERATOR[30] == 1
    for i in range(30):
        assert poly_eval(GENERATOR, alpha_pow(i)) == 0
    assert poly_eval(GENERATOR, alpha_pow(30)) != 0
    assert GENERATOR[0] == alpha_pow(sum(range(30)))


def test_encoder_is_systematic_and_valid():
    rng = random.Random(3)
    for _ in range(20):
        data = random_data(rng)
        codeword = encode(data)
        assert len(codeword) == CODEWORD_SYMBOLS
        assert codeword[:DATA_SYMBOLS] == data
        assert syndromes(codeword) == [0] * 30


def test_encoder_unit_data_gives_generator():
    # x^30 mod g(x) is g(x) less its leading term
    data = [0] * DATA_SYMBOLS
    data[-1] = 1
    parity = encode(data)[DATA_SYMBOLS:]
    assert parity == [GENERATOR[29 - k] for k in range(30)]


def test_encoder_is_linear():
    rng = random.Random(4)
    a = random_data(rng)
    b = random_data(rng)
    summed = encode([x ^ y for x, y in zip(a, b)])
    assert summed == [x ^ y for x, y in zip(encode(a), encode(b))]
    assert encode([0] * DATA_SYMBOLS) == [0] * CODEWORD_SYMBOLS


def test_encoder_rejects_bad_input():
    with pytest.raises(ValueError):
        encode([0] * 513)
    with pytest.raises(ValueError):
        encode([1024] + [0] * 513)


# Syndromes and solver

def test_syndromes_match_horner():
    rng = random.Random(5)
    for _ in range(5):
        word = [rng.randrange(1024) for _ in range(CODEWORD_SYMBOLS)]
        assert syndromes(word) == syndromes_horner(word)


def test_single_error_syndromes():
    word = [0] * CODEWORD_SYMBOLS
    word[100] = 0x2A5
    position = 543 - 100
    assert syndromes(word) == [gf_mul(0x2A5, alpha_pow(i * position)) for i in range(30)]


def test_ribm_solves_key_equation():
    rng = random.Random(6)
    codeword = encode(random_data(rng))
    for count in (1, 7, 15):
        received, indices = corrupt(codeword, count, rng)
        s = syndromes(received)
        result = ribm(s, trace=True)
        assert result.locator_degree == count == result.register_length
        assert result.locator[0] != 0
        for index in indices:
            assert poly_eval(result.locator, alpha_pow(-(543 - index))) == 0

        # evaluator is the x^30..x^44 part of Lambda(x) S(x)
        product = [0] * (len(result.locator) + len(s))
        for i, lam in enumerate(result.locator):
            for j, syn in enumerate(s):
                product[i + j] ^= gf_mul(lam, syn)
        assert result.evaluator == product[30:45]

        assert len(result.trace) == 31
        assert result.trace[0].delta[:30] == s
        assert result.trace[-1].delta[15:31] == result.locator


def test_zero_syndrome_solver_output():
    result = ribm([0] * 30)
    assert result.locator == [1] + [0] * 15
    assert result.evaluator == [0] * 15
    assert result.register_length == 0


# Decoder

def test_clean_codeword_passes():
    rng = random.Random(7)
    codeword = encode(random_data(rng))
    output, status = decode(codeword)
    assert output == codeword
    assert not status.corrected
    assert not status.uncorrectable
    assert status.zero_syndrome
    assert status.error_positions == []


@pytest.mark.parametrize("count", [1, 2, 8, 14, 15])
def test_correctable_errors(count):
    rng = random.Random(100 + count)
    for _ in range(40):
        codeword = encode(random_data(rng))
        received, indices = corrupt(codeword, count, rng)
        output, status = decode(received)
        assert output == codeword
        assert status.corrected
        assert not status.uncorrectable
        assert status.error_indices == indices
        assert status.error_positions == [543 - i for i in indices]
        assert status.error_values == [received[i] ^ codeword[i] for i in indices]


def test_edge_positions_and_bursts():
    rng = random.Random(8)
    codeword = encode(random_data(rng))
    for indices in ([0], [543], [0, 543], list(range(529, 544)), list(range(0, 15)), list(range(505, 520))):
        received, expected = corrupt(codeword, 0, rng, indices)
        output, status = decode(received)
        assert output == codeword
        assert status.error_indices == expected


def test_corrupted_word_is_not_passed_as_clean():
    # A changed data symbol with the old parity must be detected and repaired.
    rng = random.Random(9)
    data = random_data(rng)
    codeword = encode(data)
    tampered = list(codeword)
    tampered[3] ^= 0x155
    assert syndromes(tampered) != [0] * 30
    output, status = decode(tampered)
    assert output == codeword
    assert status.error_indices == [3]


@pytest.mark.parametrize("count", [16, 17, 20, 30, 100])
def test_uncorrectable_words_are_flagged(count):
    rng = random.Random(200 + count)
    for _ in range(20):
        codeword = encode(random_data(rng))
        received, _ = corrupt(codeword, count, rng)
        output, status = decode(received)
        assert status.uncorrectable
        assert not status.corrected
        changed = [i for i in range(CODEWORD_SYMBOLS) if output[i] != received[i]]
        assert changed == status.error_indices
        assert [output[i] ^ received[i] for i in changed] == status.error_values

        held, status = decode(received, early_corrections=False)
        assert status.uncorrectable
        assert held == received
        assert status.error_positions == []


def test_roots_outside_shortened_range_are_uncorrectable():
    # Syndromes of one error at position 600, beyond the 544 symbols of the code
    target = [alpha_pow(i * 600) for i in range(30)]
    status = decode_with_syndromes(target)
    assert status.locator_degree == 1
    assert status.roots == []
    assert status.uncorrectable


def word_with_syndromes(target):
    """Error-only word whose syndromes equal target, built on parity positions 0..29."""
    # Solve V e = target on the 30 parity positions with Gaussian elimination.
    positions = list(range(30))
    matrix = [[alpha_pow(i * p) for p in positions] + [target[i]] for i in range(30)]
    for column in range(30):
        pivot = next(r for r in range(column, 30) if matrix[r][column])
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        scale = gf_inv(matrix[column][column])
        matrix[column] = [gf_mul(scale, v) for v in matrix[column]]
        for r in range(30):
            if r != column and matrix[r][column]:
                factor = matrix[r][column]
                matrix[r] = [v ^ gf_mul(factor, w) for v, w in zip(matrix[r], matrix[column])]
    word = [0] * CODEWORD_SYMBOLS
    for k, p in enumerate(positions):
        word[543 - p] = matrix[k][30]
    assert syndromes(word) == list(target)
    return word


def decode_with_syndromes(target, **options):
    return decode(word_with_syndromes(target), **options)[1]


def test_length_check_closes_lambda_one_case():
    # Without the register-length rule this weight-30 word leaves unflagged.
    target = [1] + [0] * 29
    plain = decode_with_syndromes(target, check_register_length=False)
    assert plain.locator == [1] + [0] * 15
    assert not plain.uncorrectable and not plain.corrected
    assert plain.length_mismatch

    checked = decode_with_syndromes(target)
    assert checked.uncorrectable and checked.length_mismatch and not checked.corrected

    rng = random.Random(10)
    codeword = encode(random_data(rng))
    error = [0] * CODEWORD_SYMBOLS
    h = [1]
    for root in range(1, 30):
        a = alpha_pow(root)
        product = [0] * (len(h) + 1)
        for i, c in enumerate(h):
            product[i + 1] ^= c
            product[i] ^= gf_mul(c, a)
        h = product
    for degree, coefficient in enumerate(h):
        error[543 - degree] = coefficient
    received = [x ^ y for x, y in zip(codeword, error)]
    output, status = decode(received)
    assert status.uncorrectable and output == received
    _, status = decode(received, check_register_length=False)
    assert not status.uncorrectable


def test_decoder_rejects_bad_length():
    with pytest.raises(ValueError):
        decode([0] * 543)


def test_broken_forney_is_caught(monkeypatch):
    # Dropping the X^-30 factor must break correction, so the tests above see it.
    def unscaled(locator, evaluator, position):
        x_inverse = alpha_pow(-position)
        odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
        return gf_mul(poly_eval(evaluator, x_inverse), gf_inv(poly_eval(odd, x_inverse)))

    rng = random.Random(11)
    codeword = encode(random_data(rng))
    received, _ = corrupt(codeword, 3, rng)
    monkeypatch.setattr(rs544, "error_value", unscaled)
    output, _ = decode(received)
    assert output != codeword


def test_decode_throughput():
    # A few thousand codewords must decode in seconds for the stream tests.
    import time

    rng = random.Random(12)
    codeword = encode(random_data(rng))
    words = [corrupt(codeword, 15, rng)[0] for _ in range(300)]
    start = time.perf_counter()
    for word in words:
        decode(word)
    assert time.perf_counter() - start < 3.0


def test_early_corrections_on_root_count_failure():
    rng = random.Random(13)
    seen = 0
    for _ in range(40):
        codeword = encode(random_data(rng))
        received, _ = corrupt(codeword, 18, rng)
        held, status = decode(received, early_corrections=False)
        streamed, early = decode(received)
        assert held == received
        assert status.uncorrectable and early.uncorrectable
        assert not early.corrected
        if early.length_mismatch:
            assert streamed == received and early.error_indices == []
            continue
        seen += 1
        assert early.root_count != early.locator_degree
        changed = [i for i in range(CODEWORD_SYMBOLS) if streamed[i] != received[i]]
        assert changed == early.error_indices
        assert [streamed[i] ^ received[i] for i in changed] == early.error_values
    assert seen > 10


def length_failures_with_roots(count):
    """Words that fail the register-length rule while Chien search finds roots.

    Syndromes S_0..S_(cut-1) belong to a few errors and the rest are changed,
    which often leaves the solver's register length above deg Lambda.
    """
    rng = random.Random(15)
    found = []
    while len(found) < count:
        errors = rng.randrange(1, 15)
        cut = rng.randrange(2 * errors, 30)
        positions = rng.sample(range(CODEWORD_SYMBOLS), errors)
        values = [rng.randrange(1, 1024) for _ in positions]
        target = [0] * 30
        for i in range(30):
            for p, v in zip(positions, values):
                target[i] ^= gf_mul(v, alpha_pow(i * p))
        for i in range(cut, 30):
            target[i] ^= rng.randrange(1, 1024)
        solver = ribm(target)
        if solver.locator_degree == solver.register_length:
            continue
        roots = rs544.chien_roots(solver.locator)
        forney = [rs544.error_value(solver.locator, solver.evaluator, p) for p in roots]
        if len(roots) != solver.locator_degree and any(forney):
            found.append(word_with_syndromes(target))
    return found


def test_early_corrections_skip_register_length_failures():
    for received in length_failures_with_roots(8):
        output, status = decode(received)
        assert status.uncorrectable and status.length_mismatch and status.root_count > 0
        assert output == received
        assert status.error_indices == [] and not status.corrected

        # The same word judged on its root count alone would leave changed.
        streamed, plain = decode(received, check_register_length=False)
        assert plain.uncorrectable and plain.root_count != plain.locator_degree
        assert streamed != received


def test_early_corrections_leave_good_words_alone():
    rng = random.Random(14)
    codeword = encode(random_data(rng))
    received, indices = corrupt(codeword, 9, rng)
    for options in ({}, {"check_register_length": False, "early_corrections": False}):
        output, status = decode(received, **options)
        assert output == codeword and status.corrected and status.error_indices == indices
