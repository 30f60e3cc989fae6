# ============================================================================
# top.py : bit-exact model of the top datapath
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

SLOTS = 64
BEAMS = 8
VECTORS = 4
MATRIX_WORDS = 16
RESULT_WORDS = 16
STORE_WORDS = 6

SUM_MAX = (1 << 31) - 1
SUM_MIN = -(1 << 31)

# Gram-Schmidt fixed point
OUTPUT_SHIFT = 11
OUTPUT_MAX = 2047
VECTOR_BITS = 16
PROJECTION_MAX = (1 << 16) - 1
ROOT_BITS = 16
NEWTON_STEPS = 2
SCALE_SHIFT = 18

PAIRS = tuple((k, l) for k in range(BEAMS) for l in range(k + 1, BEAMS))


def _signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def _saturate(value, low, high):
    return min(max(value, low), high)


def _saturate_signed(value, width):
    return _saturate(value, -(1 << (width - 1)), (1 << (width - 1)) - 1)


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# ----------------------------------------------------------------------------
# Snapshot products
# ----------------------------------------------------------------------------

def unpack_snapshot(data):
    beams = []
    for beam in range(BEAMS):
        real = _signed(data >> (24 * beam), 12)
        imaginary = _signed(data >> (24 * beam + 12), 12)
        beams.append((real, imaginary))
    return beams


def products(data):
    """64 matrix values of x x^H in word order."""
    beams = unpack_snapshot(data)
    values = [0] * 64
    for k, (real, imaginary) in enumerate(beams):
        values[k] = real * real + imaginary * imaginary
    for e, (k, l) in enumerate(PAIRS):
        real_k, imaginary_k = beams[k]
        real_l, imaginary_l = beams[l]
        values[8 + 2 * e] = real_k * real_l + imaginary_k * imaginary_l
        values[9 + 2 * e] = imaginary_k * real_l - real_k * imaginary_l
    return values


def pack_matrix(values):
    words = []
    for w in range(MATRIX_WORDS):
        word = 0
        for j in range(4):
            word |= (values[4 * w + j] & 0xFFFFFFFF) << (32 * j)
        words.append(word)
    return words


def unpack_matrix(words):
    return [_signed(words[i // 4] >> (32 * (i % 4)), 32) for i in range(64)]


# ----------------------------------------------------------------------------
# Result and store words
# ----------------------------------------------------------------------------

def unpack_result(words):
    vectors = []
    for j in range(VECTORS):
        vector = []
        for k in range(BEAMS):
            field = words[4 * j + k // 2] >> (32 * (k % 2))
            vector.append((_signed(field, 16), _signed(field >> 16, 16)))
        vectors.append(vector)
    return vectors


def pack_result(vectors):
    words = [0] * RESULT_WORDS
    for j in range(VECTORS):
        for k in range(BEAMS):
            real, imaginary = vectors[j][k]
            field = (real & 0xFFFF) | ((imaginary & 0xFFFF) << 16)
            words[4 * j + k // 2] |= field << (32 * (k % 2))
    return words


def pack_store(vectors):
    flat = 0
    for j in range(VECTORS):
        for k in range(BEAMS):
            real, imaginary = vectors[j][k]
            field = (real & 0xFFF) | ((imaginary & 0xFFF) << 12)
            flat |= field << (24 * (8 * j + k))
    return [(flat >> (128 * w)) & ((1 << 128) - 1) for w in range(STORE_WORDS)]


def unpack_store(words):
    flat = 0
    for w, word in enumerate(words):
        flat |= word << (128 * w)
    vectors = []
    for j in range(VECTORS):
        vector = []
        for k in range(BEAMS):
            field = flat >> (24 * (8 * j + k))
            vector.append((_signed(field, 12), _signed(field >> 12, 12)))
        vectors.append(vector)
    return vectors


# ----------------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------------

# Seed for a mantissa in [1/4, 1), indexed by its top six bits (16 to 63),
# at the middle of each interval, scale 2^15.
RSQRT_SEED = tuple(
    min((1 << ROOT_BITS) - 1, round((1 << 15) / math.sqrt((index + 0.5) / 64)))
    if index >= 16 else 0
    for index in range(64)
)


def normalize(square):
    """Even shift t and mantissa m = square / 2^t in [2^14, 2^16)."""
    length = square.bit_length()
    shift = length - 16 if (length - 16) % 2 == 0 else length - 15
    mantissa = square >> shift if shift >= 0 else square << -shift
    return shift, mantissa


def newton_step(mantissa, root):
    """One step y' = y (3 - m y^2) / 2 with m at 2^16 and y at 2^15."""
    root_mantissa = round_shift(mantissa * root, 16)
    root_square = round_shift(root * root, 16)
    cube = round_shift(root_mantissa * root_square, 14)
    return _saturate((3 * root - cube + 1) >> 1, 0, (1 << ROOT_BITS) - 1)


def scale_root(root, output_shift):
    """Fold the norm's exponent into the root so the product shift is fixed."""
    if output_shift >= SCALE_SHIFT:
        return root >> (output_shift - SCALE_SHIFT)
    return min(root << (SCALE_SHIFT - output_shift), (1 << ROOT_BITS) - 1)


def reciprocal_sqrt(mantissa):
    """1 / sqrt(m / 2^16) at scale 2^15."""
    root = RSQRT_SEED[mantissa >> 10]
    for _ in range(NEWTON_STEPS):
        root = newton_step(mantissa, root)
    return root


# ----------------------------------------------------------------------------
# Gram-Schmidt
# ----------------------------------------------------------------------------

def gram_schmidt(result_words):
    """16 result words of a tile to 6 eigenvector store words."""
    inputs = unpack_result(result_words)
    outputs = []
    for j in range(VECTORS):
        vector = [list(element) for element in inputs[j]]

        # Project on the rounded outputs, so that the stored vectors are the
        # ones made orthogonal.
        for basis in outputs:
            dot_real = 0
            dot_imaginary = 0
            for (q_real, q_imaginary), (v_real, v_imaginary) in zip(basis, vector):
                dot_real += q_real * v_real + q_imaginary * v_imaginary
                dot_imaginary += q_real * v_imaginary - q_imaginary * v_real
            r_real = _saturate(round_shift(dot_real, OUTPUT_SHIFT), -PROJECTION_MAX, PROJECTION_MAX)
            r_imaginary = _saturate(round_shift(dot_imaginary, OUTPUT_SHIFT), -PROJECTION_MAX, PROJECTION_MAX)
            for k, (q_real, q_imaginary) in enumerate(basis):
                real = r_real * q_real - r_imaginary * q_imaginary
                imaginary = r_real * q_imaginary + r_imaginary * q_real
                vector[k][0] = _saturate_signed(vector[k][0] - round_shift(real, OUTPUT_SHIFT), VECTOR_BITS)
                vector[k][1] = _saturate_signed(vector[k][1] - round_shift(imaginary, OUTPUT_SHIFT), VECTOR_BITS)

        # norm and reciprocal square root
        square = sum(real * real + imaginary * imaginary for real, imaginary in vector)
        if square == 0:
            root = 0
        else:
            shift, mantissa = normalize(square)
            root = scale_root(reciprocal_sqrt(mantissa), 12 + shift // 2)

        # scale and round to 12 bits
        basis = []
        for real, imaginary in vector:
            basis.append((
                _saturate(round_shift(real * root, SCALE_SHIFT), -OUTPUT_MAX, OUTPUT_MAX),
                _saturate(round_shift(imaginary * root, SCALE_SHIFT), -OUTPUT_MAX, OUTPUT_MAX),
            ))
        outputs.append(basis)
    return pack_store(outputs)


def orthonormality_error(store_words):
    """Largest deviation of Q^H Q from the identity, Q the stored vectors."""
    vectors = unpack_store(store_words)
    scale = 1.0 / (1 << OUTPUT_SHIFT)
    columns = [[complex(real, imaginary) * scale for real, imaginary in vector] for vector in vectors]
    error = 0.0
    for i in range(VECTORS):
        for j in range(VECTORS):
            inner = sum(a.conjugate() * b for a, b in zip(columns[i], columns[j]))
            target = 1.0 if i == j else 0.0
            error = max(error, abs(inner - target))
    return error


# Bound on orthonormality_error for tile results of a unitary matrix
ORTHONORMALITY_BOUND = 2.5e-3


# ----------------------------------------------------------------------------
# Matrix link timing
# ----------------------------------------------------------------------------

TILES = 8

# Hand-off, from a tile's mx_ready rising at its pins to word 0 of its next
# matrix at its pins while a marked slot waits
READY_REGISTERS = 2     # row stage, dispatcher
READ_CYCLES = 2         # covariance request register, SRAM read
LINK_REGISTERS = 2      # dispatcher link register, row stage
HANDOFF_CYCLES = READY_REGISTERS + READ_CYCLES + LINK_REGISTERS


def tile_period(decomposition_cycles):
    """Cycles between word 0 of two matrices on one tile, tiles kept busy."""
    return decomposition_cycles + HANDOFF_CYCLES


def engine_interval(decomposition_cycles):
    """Cycles between completed matrices with every tile busy."""
    return tile_period(decomposition_cycles) / TILES


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """Covariance sides, written masks, dispatch and the eigenvector store."""

    def __init__(self, decompose=None):
        if decompose is None:
            from model.tile import decompose
        self.decompose = decompose
        self.values = [[[0] * 64 for _ in range(SLOTS)] for _ in range(2)]
        self.masks = [0, 0]
        self.side = 0
        self.overflow = False
        self.store = [[[0] * STORE_WORDS for _ in range(SLOTS)] for _ in range(2)]
        self.store_side = [0] * SLOTS
        self.read_side = [0] * SLOTS
        self.dispatched = []
        self.results = []

    # accumulation
    def accumulate(self, side, slot, overwrite, values):
        matrix = self.values[side][slot]
        for i, value in enumerate(values):
            total = value if overwrite else matrix[i] + value
            if total > SUM_MAX or total < SUM_MIN:
                self.overflow = True
                total = _saturate(total, SUM_MIN, SUM_MAX)
            matrix[i] = total

    def snapshot(self, slot, first, close, data):
        bit = 1 << slot
        overwrite = bool(first) or not (self.masks[self.side] & bit)
        self.accumulate(self.side, slot, overwrite, products(data))
        self.masks[self.side] |= bit
        if close:
            self.swap()

    def clear_overflow(self):
        self.overflow = False

    def swap(self):
        closed = self.side
        self.side ^= 1
        self.masks[self.side] = 0
        order = self.dispatch_order(closed)
        self.dispatched.append(order)
        for slot in order:
            result = self.decompose(self.matrix_words(closed, slot))
            self.results.append((slot, result))
            self.write_store(slot, gram_schmidt(result))

    # dispatch
    def dispatch_order(self, side=None):
        if side is None:
            side = self.side ^ 1
        return [slot for slot in range(SLOTS) if self.masks[side] >> slot & 1]

    def matrix_words(self, side, slot):
        return pack_matrix(self.values[side][slot])

    # eigenvector store
    def write_store(self, slot, words):
        side = self.store_side[slot] ^ 1
        self.store[side][slot] = list(words)
        self.store_side[slot] = side

    def read(self, slot, word):
        if word == 0:
            self.read_side[slot] = self.store_side[slot]
        return self.store[self.read_side[slot]][slot][word]

    def eigenvectors(self, slot):
        return self.store[self.store_side[slot]][slot]
