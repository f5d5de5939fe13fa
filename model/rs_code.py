FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
FIELD_POLY = 0x409                 # x^10 + x^3 + 1
CODE_LENGTH = 528
PAYLOAD_LENGTH = 514
PARITY_LENGTH = CODE_LENGTH - PAYLOAD_LENGTH
FIRST_ROOT = 0                     # roots alpha^0 .. alpha^13

# FIELD TABLES

EXP = [0] * (2 * FIELD_SIZE)
LOG = [0] * FIELD_SIZE


def _build_tables():
    value = 1
    for power in range(FIELD_SIZE - 1):
        if power > 0 and value == 1:
            raise ValueError("x^10 + x^3 + 1 is not primitive")
        EXP[power] = value
        LOG[value] = power
        value <<= 1
        if value & FIELD_SIZE:
            value ^= FIELD_POLY
    if value != 1:
        raise ValueError("alpha does not have order 1023")
    for power in range(FIELD_SIZE - 1, 2 * FIELD_SIZE):
        EXP[power] = EXP[power - (FIELD_SIZE - 1)]


_build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def alpha_power(power):
    return EXP[power % (FIELD_SIZE - 1)]


# GENERATOR POLYNOMIAL

def generator_polynomial():
    """Coefficients of g(x), highest degree first, monic."""
    poly = [1]
    for i in range(FIRST_ROOT, FIRST_ROOT + PARITY_LENGTH):
        root = alpha_power(i)
        product = poly + [0]
        for k in range(len(poly)):
            product[k + 1] ^= gf_mul(poly[k], root)
        poly = product
    return poly


GENERATOR = generator_polynomial()


# ENCODER

def encode(payload):
    """Systematic codeword: payload symbols, then the remainder of payload * x^14 by g(x)."""
    if len(payload) != PAYLOAD_LENGTH:
        raise ValueError("payload must hold %d symbols" % PAYLOAD_LENGTH)
    remainder = [0] * PARITY_LENGTH
    for symbol in payload:
        if not 0 <= symbol < FIELD_SIZE:
            raise ValueError("symbol out of range: %r" % symbol)
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for k in range(PARITY_LENGTH):
                remainder[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return list(payload) + remainder


# SYNDROME CHECK

def syndromes(codeword):
    """Evaluate the received polynomial at every generator root (Horner)."""
    if len(codeword) != CODE_LENGTH:
        raise ValueError("codeword must hold %d symbols" % CODE_LENGTH)
    result = []
    for i in range(FIRST_ROOT, FIRST_ROOT + PARITY_LENGTH):
        point = alpha_power(i)
        value = 0
        for symbol in codeword:
            value = gf_mul(value, point) ^ symbol
        result.append(value)
    return result


def is_codeword(codeword):
    return not any(syndromes(codeword))
