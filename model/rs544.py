"""RS(544,514) over GF(2^10): bit-exact reference for the decoder partition."""

from dataclasses import dataclass, field

import numpy

# Code parameters
SYMBOL_BITS = 10
FIELD_SIZE = 1 << SYMBOL_BITS
FIELD_ORDER = FIELD_SIZE - 1
PRIMITIVE_POLYNOMIAL = 0x409
CODEWORD_SYMBOLS = 544
DATA_SYMBOLS = 514
PARITY_SYMBOLS = CODEWORD_SYMBOLS - DATA_SYMBOLS
T = PARITY_SYMBOLS // 2
SOLVER_ELEMENTS = 3 * T + 1
LAST_POSITION = CODEWORD_SYMBOLS - 1

# Log and antilog tables
# EXP is three periods long so that a sum of up to three logs needs no reduction.
EXP = [0] * (3 * FIELD_ORDER)
LOG = [0] * FIELD_SIZE
_value = 1
for _power in range(FIELD_ORDER):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & FIELD_SIZE:
        _value ^= PRIMITIVE_POLYNOMIAL
for _power in range(FIELD_ORDER, 3 * FIELD_ORDER):
    EXP[_power] = EXP[_power - FIELD_ORDER]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    """Inverse, with 0 mapped to 0 as the hardware inverter does."""
    if a == 0:
        return 0
    return EXP[FIELD_ORDER - LOG[a]]


def gf_pow(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % FIELD_ORDER]


def alpha_pow(n):
    return EXP[n % FIELD_ORDER]


def poly_eval(coefficients, x):
    """Evaluate sum(c[i] x^i)."""
    result = 0
    for coefficient in reversed(coefficients):
        result = gf_mul(result, x) ^ coefficient
    return result


def position_of(index):
    """Chien position (power of x) of codeword symbol index."""
    return LAST_POSITION - index


# Generator polynomial, g[i] is the coefficient of x^i
def _generator():
    g = [1]
    for root in range(PARITY_SYMBOLS):
        a = alpha_pow(root)
        product = [0] * (len(g) + 1)
        for i, coefficient in enumerate(g):
            product[i + 1] ^= coefficient
            product[i] ^= gf_mul(coefficient, a)
        g = product
    return g


GENERATOR = _generator()

# Encoder register packed into one integer, x^29 coefficient in the top field.
# The feedback table holds feedback * g(x) without its leading term.
_PARITY_MASK = (1 << (SYMBOL_BITS * PARITY_SYMBOLS)) - 1
_TOP_SHIFT = SYMBOL_BITS * (PARITY_SYMBOLS - 1)
_FEEDBACK_TABLE = []
for _feedback in range(FIELD_SIZE):
    _packed = 0
    for _degree in range(PARITY_SYMBOLS - 1, -1, -1):
        _packed = (_packed << SYMBOL_BITS) | gf_mul(_feedback, GENERATOR[_degree])
    _FEEDBACK_TABLE.append(_packed)
del _feedback, _packed, _degree


def encode(data):
    """Systematic encoder: 514 data symbols in, 544 codeword symbols out."""
    if len(data) != DATA_SYMBOLS:
        raise ValueError(f"expected {DATA_SYMBOLS} data symbols, got {len(data)}")
    register = 0
    for symbol in data:
        if not 0 <= symbol < FIELD_SIZE:
            raise ValueError(f"symbol {symbol} out of range")
        feedback = symbol ^ (register >> _TOP_SHIFT)
        register = ((register << SYMBOL_BITS) & _PARITY_MASK) ^ _FEEDBACK_TABLE[feedback]
    parity = [(register >> (SYMBOL_BITS * k)) & FIELD_ORDER for k in range(PARITY_SYMBOLS - 1, -1, -1)]
    return list(data) + parity


# Syndromes
# Exponent table for S_i = sum_j r_j alpha^(i * position_j), one row per syndrome.
_NUMPY_EXP = numpy.array(EXP[:FIELD_ORDER], dtype=numpy.int32)
_NUMPY_LOG = numpy.array(LOG, dtype=numpy.int32)
_SYNDROME_EXPONENT = (
    numpy.arange(PARITY_SYMBOLS, dtype=numpy.int64)[:, None]
    * (LAST_POSITION - numpy.arange(CODEWORD_SYMBOLS, dtype=numpy.int64))[None, :]
) % FIELD_ORDER


def syndromes(received):
    """S_i = r(alpha^i), i = 0..29."""
    word = numpy.asarray(received, dtype=numpy.int32)
    nonzero = numpy.nonzero(word)[0]
    if nonzero.size == 0:
        return [0] * PARITY_SYMBOLS
    exponent = (_SYNDROME_EXPONENT[:, nonzero] + _NUMPY_LOG[word[nonzero]][None, :]) % FIELD_ORDER
    return [int(s) for s in numpy.bitwise_xor.reduce(_NUMPY_EXP[exponent], axis=1)]


def syndromes_horner(received):
    """Symbol-serial Horner form of syndromes(), as the hardware accumulates."""
    result = []
    for i in range(PARITY_SYMBOLS):
        root = alpha_pow(i)
        accumulator = 0
        for symbol in received:
            accumulator = gf_mul(accumulator, root) ^ symbol
        result.append(accumulator)
    return result


# Key-equation solver
@dataclass
class SolverState:
    """Register contents of the riBM array before iteration `iteration`."""

    iteration: int
    delta: list
    theta: list
    gamma: int
    k: int


@dataclass
class SolverResult:
    locator: list
    evaluator: list
    k: int
    trace: list = field(default_factory=list)

    @property
    def register_length(self):
        # k(r) = r - 2 L(r) through every iteration
        return (2 * T - self.k) // 2

    @property
    def locator_degree(self):
        for degree in range(len(self.locator) - 1, -1, -1):
            if self.locator[degree]:
                return degree
        return -1


def ribm(syndrome_values, trace=False):
    """Reformulated inversionless Berlekamp-Massey with 3t+1 processing elements.

    Follows riBM as given in "High-speed architectures for Reed-Solomon
    decoders" (Sarwate and Shanbhag, IEEE Trans. VLSI Systems, 2001). The
    locator is Lambda(x) scaled by a nonzero constant. The evaluator is the
    paper's high-order Omega^h(x), which takes the Forney form used in
    error_value().
    """
    if len(syndrome_values) != 2 * T:
        raise ValueError("expected 30 syndromes")

    delta = list(syndrome_values) + [0] * T + [1]
    theta = list(delta)
    gamma = 1
    k = 0
    states = []

    for iteration in range(2 * T):
        if trace:
            states.append(SolverState(iteration, list(delta), list(theta), gamma, k))
        delta0 = delta[0]
        shifted = delta[1:] + [0]
        new_delta = [gf_mul(gamma, shifted[i]) ^ gf_mul(delta0, theta[i]) for i in range(SOLVER_ELEMENTS)]
        if delta0 != 0 and k >= 0:
            theta = shifted
            gamma = delta0
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta

    if trace:
        states.append(SolverState(2 * T, list(delta), list(theta), gamma, k))
    return SolverResult(locator=delta[T : 2 * T + 1], evaluator=delta[0:T], k=k, trace=states)


# Chien search and Forney
_CHIEN_EXPONENT = (
    numpy.arange(T + 1, dtype=numpy.int64)[:, None]
    * (FIELD_ORDER - numpy.arange(CODEWORD_SYMBOLS, dtype=numpy.int64))[None, :]
) % FIELD_ORDER


def chien_values(locator):
    """Lambda(alpha^-p) for every position p = 0..543, indexed by p."""
    coefficients = numpy.asarray(locator, dtype=numpy.int32)
    nonzero = numpy.nonzero(coefficients)[0]
    if nonzero.size == 0:
        return [0] * CODEWORD_SYMBOLS
    exponent = (_CHIEN_EXPONENT[nonzero, :] + _NUMPY_LOG[coefficients[nonzero]][:, None]) % FIELD_ORDER
    return [int(v) for v in numpy.bitwise_xor.reduce(_NUMPY_EXP[exponent], axis=0)]


def chien_roots(locator):
    """Positions p with Lambda(alpha^-p) = 0, in search order 543 down to 0."""
    values = chien_values(locator)
    return [p for p in range(LAST_POSITION, -1, -1) if values[p] == 0]


def error_value(locator, evaluator, position):
    """Forney value at position p for the riBM locator and evaluator.

    With X = alpha^p, e = X^-30 * Omega^h(X^-1) / Lambda_odd(X^-1), where
    Lambda_odd keeps the odd-degree terms (x Lambda'(x) in characteristic 2).
    The X^-30 factor comes from Omega^h being the high half of Lambda(x)S(x).
    """
    x_inverse = alpha_pow(-position)
    numerator = gf_mul(poly_eval(evaluator, x_inverse), alpha_pow(-2 * T * position))
    odd = [c if i % 2 else 0 for i, c in enumerate(locator)]
    return gf_mul(numerator, gf_inv(poly_eval(odd, x_inverse)))


# Decoder
@dataclass
class DecodeStatus:
    corrected: bool
    uncorrectable: bool
    error_positions: list
    error_indices: list
    error_values: list
    syndromes: list
    locator: list
    evaluator: list
    locator_degree: int
    roots: list
    register_length: int
    solver: SolverResult = None

    @property
    def root_count(self):
        return len(self.roots)

    @property
    def length_mismatch(self):
        return self.locator_degree != self.register_length

    @property
    def zero_syndrome(self):
        return not any(self.syndromes)


def decode(received, trace=False, check_register_length=True, early_corrections=True):
    """Decode one codeword as the partition does.

    Returns (output word, status). error_positions are Chien positions
    (543 - index) in search order, error_indices the matching symbol indices.

    A word is uncorrectable when the root count differs from deg Lambda, or
    deg Lambda differs from the solver's register length L = (30 - k) / 2.
    The second failure is known before Chien search, so that word leaves as
    received. A word that fails only on its root count has partly left when
    the count is known, so it carries the Forney values of the roots found
    (listed in the status).

    check_register_length=False drops the register-length rule, which passes
    some words with more than t errors as clean (a weight-30 pattern whose
    only nonzero syndrome is S_0 gives Lambda = 1). early_corrections=False
    returns every uncorrectable word as received.
    """
    if len(received) != CODEWORD_SYMBOLS:
        raise ValueError(f"expected {CODEWORD_SYMBOLS} symbols, got {len(received)}")
    word = list(received)
    syndrome_values = syndromes(word)
    solver = ribm(syndrome_values, trace=trace)
    degree = solver.locator_degree
    length_failure = check_register_length and degree != solver.register_length

    # Chien and Forney stay off when every syndrome is zero
    if not any(syndrome_values):
        roots = []
    else:
        roots = chien_roots(solver.locator)

    uncorrectable = length_failure or len(roots) != degree
    positions = []
    indices = []
    values = []
    if not uncorrectable or (early_corrections and not length_failure):
        for p in roots:
            value = error_value(solver.locator, solver.evaluator, p)
            if value:
                index = position_of(p)
                positions.append(p)
                indices.append(index)
                values.append(value)
                word[index] ^= value

    status = DecodeStatus(
        corrected=bool(values) and not uncorrectable,
        uncorrectable=uncorrectable,
        error_positions=positions,
        error_indices=indices,
        error_values=values,
        syndromes=syndrome_values,
        locator=solver.locator,
        evaluator=solver.evaluator,
        locator_degree=degree,
        roots=roots,
        register_length=solver.register_length,
        solver=solver if trace else None,
    )
    if uncorrectable and not values:
        return list(received), status
    return word, status
