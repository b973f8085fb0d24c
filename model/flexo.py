# FIELD AND CODE SIZES

SYMBOL_BITS = 10
FIELD_POLY = 0x409  # x^10 + x^3 + 1
FIELD_ORDER = 1 << SYMBOL_BITS

CODE_LENGTH = 544
MESSAGE_LENGTH = 514
PARITY_LENGTH = CODE_LENGTH - MESSAGE_LENGTH

WORD_BITS = 160
WORD_SYMBOLS = WORD_BITS // SYMBOL_BITS
ROW_WORDS = CODE_LENGTH // WORD_SYMBOLS
FRAME_ROWS = 128
FRAME_WORDS = FRAME_ROWS * ROW_WORDS
MULTIFRAME = 256

LEADING_ZEROS = 14
GROUPS = (LEADING_ZEROS + MESSAGE_LENGTH) // WORD_SYMBOLS
MATRIX_ONES = 23868

# ROW 0 LAYOUT

AM_WORDS = range(0, 6)
PAD_WORDS = range(6, 8)
OH_WORDS = range(8, 12)
PAYLOAD_START = 12
OH_BITS = 640
OH_CRC_BITS = 624
AM_BITS = 960
AM_LOCK = 0xF6F6F6282828

OH_FIELDS = {
    "mfas": (0, 8),
    "stat": (8, 8),
    "gid": (16, 20),
    "pid": (36, 8),
    "spare": (44, 4),
    "map": (48, 256),
    "reserved": (304, 320),
    "crc": (624, 16),
}

# MARKER BITS

MARK_FRAME = 1 << 6
MARK_MULTIFRAME = 1 << 7
MARK_AM_ROW = 1 << 8
MARK_LOCK = 1 << 9


# GF(2^10)

def _build_tables():
    exp = [0] * (2 * FIELD_ORDER)
    log = [0] * FIELD_ORDER
    value = 1
    for power in range(FIELD_ORDER - 1):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & FIELD_ORDER:
            value ^= FIELD_POLY
    if value != 1:
        raise ValueError("field polynomial is not primitive")
    for power in range(FIELD_ORDER - 1, 2 * FIELD_ORDER):
        exp[power] = exp[power - (FIELD_ORDER - 1)]
    return exp, log


EXP, LOG = _build_tables()


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_mul_bitwise(a, b):
    # Shift-and-add product, kept apart from the log tables for cross-checks
    product = 0
    for bit in range(SYMBOL_BITS):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * SYMBOL_BITS - 2, SYMBOL_BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= FIELD_POLY << (bit - SYMBOL_BITS)
    return product


# GENERATOR POLYNOMIAL

def generator():
    """Coefficients of g(x), index = degree, g[30] = 1."""
    poly = [1]
    for i in range(PARITY_LENGTH):
        root = EXP[i]
        shifted = [0] + poly
        scaled = [gf_mul(root, c) for c in poly] + [0]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = generator()


def poly_eval(coefficients_high_first, x):
    acc = 0
    for c in coefficients_high_first:
        acc = gf_mul(acc, x) ^ c
    return acc


# RS(544,514) ENCODERS

def encode_serial(message):
    """Symbol-serial LFSR. Returns parity s_514..s_543 (coefficient of x^29 first)."""
    if len(message) != MESSAGE_LENGTH:
        raise ValueError("message must hold 514 symbols")
    remainder = [0] * PARITY_LENGTH  # index = degree
    for symbol in message:
        feedback = symbol ^ remainder[-1]
        remainder = [0] + remainder[:-1]
        if feedback:
            for degree in range(PARITY_LENGTH):
                remainder[degree] ^= gf_mul(feedback, GENERATOR[degree])
    return remainder[::-1]


def encode_division(message):
    """Long division of m(x)*x^30 by g(x), written independently of the LFSR."""
    dividend = list(message) + [0] * PARITY_LENGTH  # highest degree first
    for i in range(MESSAGE_LENGTH):
        lead = dividend[i]
        if lead:
            for k in range(1, PARITY_LENGTH + 1):
                dividend[i + k] ^= gf_mul_bitwise(lead, GENERATOR[PARITY_LENGTH - k])
    return dividend[MESSAGE_LENGTH:]


def codeword(message):
    return list(message) + encode_serial(message)


def syndromes(symbols):
    return [poly_eval(symbols, EXP[i]) for i in range(PARITY_LENGTH)]


# GROUPED PARITY UPDATE
#
# The remainder is a 300-bit integer with the coefficient of x^k in bits
# [10k+9:10k]. A group is a 160-bit integer with its first symbol in bits
# [159:150], which is the coefficient of x^15 of the group polynomial.

def _times_alpha(symbol, count):
    for _ in range(count):
        symbol <<= 1
        if symbol & FIELD_ORDER:
            symbol ^= FIELD_POLY
    return symbol


def _x_power_mod_g(power):
    """x^power mod g(x) as a list of 30 coefficients, index = degree."""
    remainder = [0] * PARITY_LENGTH
    remainder[0] = 1
    for _ in range(power):
        top = remainder[-1]
        remainder = [0] + remainder[:-1]
        if top:
            for degree in range(PARITY_LENGTH):
                remainder[degree] ^= gf_mul(top, GENERATOR[degree])
    return remainder


def parity_columns():
    """Column c of the 160x300 update matrix as a 300-bit integer.

    Column c is input bit c of the group: bit (c mod 10) of the coefficient
    of x^(c div 10), which lands at x^(30 + c div 10) before the reduction.
    """
    columns = []
    for c in range(WORD_BITS):
        base = _x_power_mod_g(PARITY_LENGTH + c // SYMBOL_BITS)
        scaled = [_times_alpha(s, c % SYMBOL_BITS) for s in base]
        value = 0
        for degree, s in enumerate(scaled):
            value |= s << (SYMBOL_BITS * degree)
        columns.append(value)
    return columns


def parity_rows(columns=None):
    """Row o of the matrix as a 160-bit integer of the group bits feeding output bit o."""
    columns = columns if columns is not None else parity_columns()
    rows = []
    for o in range(PARITY_LENGTH * SYMBOL_BITS):
        row = 0
        for c, column in enumerate(columns):
            if (column >> o) & 1:
                row |= 1 << c
        rows.append(row)
    return rows


def matrix_ones(columns=None):
    columns = columns if columns is not None else parity_columns()
    return sum(bin(column).count("1") for column in columns)


def parity_update(remainder, group, columns):
    """r' = (r shifted up 16 symbols) xor M * (group xor top 16 symbols of r)."""
    feedback = group ^ (remainder >> (14 * SYMBOL_BITS))
    shifted = (remainder << WORD_BITS) & ((1 << 300) - 1)
    update = 0
    c = 0
    while feedback:
        if feedback & 1:
            update ^= columns[c]
        feedback >>= 1
        c += 1
    return shifted ^ update


def symbols_to_int(symbols):
    value = 0
    for s in symbols:
        value = (value << SYMBOL_BITS) | s
    return value


def int_to_symbols(value, count):
    return [(value >> (SYMBOL_BITS * (count - 1 - i))) & (FIELD_ORDER - 1) for i in range(count)]


def encode_grouped(message, columns=None):
    """Sixteen symbols per step behind 14 leading zeros, as the egress encoder does."""
    columns = columns if columns is not None else parity_columns()
    padded = [0] * LEADING_ZEROS + list(message)
    remainder = 0
    for g in range(GROUPS):
        group = symbols_to_int(padded[WORD_SYMBOLS * g:WORD_SYMBOLS * (g + 1)])
        remainder = parity_update(remainder, group, columns)
    return int_to_symbols(remainder, PARITY_LENGTH)


# WORD AND ROW PACKING

def word_symbols(word):
    return int_to_symbols(word, WORD_SYMBOLS)


def symbols_word(symbols):
    if len(symbols) != WORD_SYMBOLS:
        raise ValueError("a word holds 16 symbols")
    return symbols_to_int(symbols)


def row_symbols(words):
    if len(words) != ROW_WORDS:
        raise ValueError("a row holds 34 words")
    symbols = []
    for word in words:
        symbols.extend(word_symbols(word))
    return symbols


def symbols_row(symbols):
    if len(symbols) != CODE_LENGTH:
        raise ValueError("a row holds 544 symbols")
    return [symbols_word(symbols[WORD_SYMBOLS * w:WORD_SYMBOLS * (w + 1)]) for w in range(ROW_WORDS)]


def row_bits(words):
    value = 0
    for word in words:
        value = (value << WORD_BITS) | word
    return value


def row_with_parity(words):
    symbols = row_symbols(words)
    return symbols_row(codeword(symbols[:MESSAGE_LENGTH]))


def row_parity_ok(words):
    return not any(syndromes(row_symbols(words)))


# OVERHEAD CRC

def crc16_bits(value, length, crc=0xFFFF):
    """CRC-16, polynomial 0x1021, MSB first over the top bit of value down."""
    for i in range(length - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data, crc=0xFFFF):
    for byte in data:
        crc = crc16_bits(byte, 8, crc)
    return crc


def oh_field(oh, name):
    start, width = OH_FIELDS[name]
    return (oh >> (OH_BITS - start - width)) & ((1 << width) - 1)


def oh_set(oh, name, value):
    start, width = OH_FIELDS[name]
    if value >> width:
        raise ValueError(f"{name} does not fit in {width} bits")
    shift = OH_BITS - start - width
    mask = ((1 << width) - 1) << shift
    return (oh & ~mask) | (value << shift)


def oh_crc(oh):
    return crc16_bits(oh >> (OH_BITS - OH_CRC_BITS), OH_CRC_BITS)


def oh_with_crc(oh):
    return oh_set(oh, "crc", oh_crc(oh))


def build_oh(mfas, stat, gid, pid, map_bits, reserved=0):
    oh = 0
    oh = oh_set(oh, "mfas", mfas)
    oh = oh_set(oh, "stat", stat)
    oh = oh_set(oh, "gid", gid)
    oh = oh_set(oh, "pid", pid)
    oh = oh_set(oh, "map", map_bits)
    oh = oh_set(oh, "reserved", reserved)
    return oh_with_crc(oh)


def row_oh(words):
    value = 0
    for w in OH_WORDS:
        value = (value << WORD_BITS) | words[w]
    return value


def row_set_oh(words, oh):
    words = list(words)
    for i, w in enumerate(OH_WORDS):
        words[w] = (oh >> (WORD_BITS * (len(OH_WORDS) - 1 - i))) & ((1 << WORD_BITS) - 1)
    return words


# ALIGNMENT MARKER

def build_am(pid):
    data = AM_LOCK.to_bytes(6, "big") + bytes([pid]) + bytes((0x40 + k) % 256 for k in range(7, AM_BITS // 8))
    return int.from_bytes(data, "big")


def am_lock_ok(words):
    am = 0
    for w in AM_WORDS:
        am = (am << WORD_BITS) | words[w]
    return am >> (AM_BITS - 48) == AM_LOCK


# PAYLOAD SOURCE

class Prbs31:
    """PRBS31 (x^31 + x^28 + 1). The seed itself forms the first 31 bits out."""

    def __init__(self, seed):
        self.state = seed & 0x7FFFFFFF
        if self.state == 0:
            raise ValueError("PRBS31 seed must be nonzero")

    def bits(self, count):
        # 28 new bits per step, since each depends on bits at least 28 back
        value = 0
        produced = 0
        while produced < count:
            take = min(28, count - produced)
            state = self.state
            new = ((state >> 3) ^ state) >> (28 - take) & ((1 << take) - 1)
            out = state >> (31 - take)
            self.state = ((state << take) | new) & 0x7FFFFFFF
            value = (value << take) | out
            produced += take
        return value


def member_seed(member):
    return ((0x1234567 * (member + 1)) ^ 0x5A5A5A5A) & 0x7FFFFFFF or 1


# FRAME BUILDER

def frame_marks(mfas, locked=True):
    marks = []
    for row in range(FRAME_ROWS):
        for w in range(ROW_WORDS):
            mark = w
            if row == 0:
                mark |= MARK_AM_ROW
                if w == 0:
                    mark |= MARK_FRAME
                    if mfas == 0:
                        mark |= MARK_MULTIFRAME
            if locked:
                mark |= MARK_LOCK
            marks.append(mark)
    return marks


def build_frame(pid, mfas, gid, map_bits, stat, payload, reserved=0, locked=True):
    """One frame as (words, marks). payload.bits(n) supplies payload MSB first."""
    words = []
    for row in range(FRAME_ROWS):
        row_words = [0] * ROW_WORDS
        first = 0
        if row == 0:
            head = (build_am(pid) << 320 << OH_BITS) | build_oh(mfas, stat, gid, pid, map_bits, reserved)
            for w in range(PAYLOAD_START):
                row_words[w] = (head >> (WORD_BITS * (PAYLOAD_START - 1 - w))) & ((1 << WORD_BITS) - 1)
            first = PAYLOAD_START
        message_bits = MESSAGE_LENGTH * SYMBOL_BITS - WORD_BITS * first
        body = payload.bits(message_bits) << (PARITY_LENGTH * SYMBOL_BITS)
        for w in range(first, ROW_WORDS):
            row_words[w] = (body >> (WORD_BITS * (ROW_WORDS - 1 - w))) & ((1 << WORD_BITS) - 1)
        words.extend(row_with_parity(row_words))
    return words, frame_marks(mfas, locked)


def build_member_frames(member, frames, first_mfas=0, gid=0x12345, stat=0x00, map_bits=None):
    source = Prbs31(member_seed(member))
    map_bits = map_bits if map_bits is not None else 1 << (255 - member)
    result = []
    for f in range(frames):
        result.append(build_frame(member, (first_mfas + f) % MULTIFRAME, gid, map_bits, stat, source))
    return result


def parse_frame(words):
    """Fields of a frame, for round-trip checks."""
    rows = [words[ROW_WORDS * r:ROW_WORDS * (r + 1)] for r in range(FRAME_ROWS)]
    oh = row_oh(rows[0])
    fields = {name: oh_field(oh, name) for name in OH_FIELDS}
    fields["crc_ok"] = oh_crc(oh) == fields["crc"]
    fields["am_ok"] = am_lock_ok(rows[0])
    fields["pad_zero"] = all(rows[0][w] == 0 for w in PAD_WORDS)
    fields["parity_ok"] = all(row_parity_ok(r) for r in rows)
    payload = 0
    payload_bits = 0
    for r, row in enumerate(rows):
        first = PAYLOAD_START if r == 0 else 0
        message = row_bits(row) >> (PARITY_LENGTH * SYMBOL_BITS)
        count = MESSAGE_LENGTH * SYMBOL_BITS - WORD_BITS * first
        payload = (payload << count) | (message & ((1 << count) - 1))
        payload_bits += count
    fields["payload"] = payload
    fields["payload_bits"] = payload_bits
    return fields


# EGRESS RECOMPUTE

def egress_row(words, am_row):
    """CRC (row 0 only) then parity, as egress does after overwriting fields."""
    words = list(words)
    if am_row:
        words = row_set_oh(words, oh_with_crc(row_oh(words)))
    return row_with_parity(words)


def random_symbols(rng, count):
    return [rng.randrange(FIELD_ORDER) for _ in range(count)]


if __name__ == "__main__":
    print(f"parity matrix ones: {matrix_ones()}")
