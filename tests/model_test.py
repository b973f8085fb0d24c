#!/usr/bin/env python3
import os
import random
import sys
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import flexo  # noqa: E402
import gen_vectors  # noqa: E402

results = []


def check(name, condition, detail=""):
    results.append(bool(condition))
    status = "PASS" if condition else "FAIL"
    print(f"{status} {name}" + (f" ({detail})" if detail and not condition else ""))


def run(name, body):
    try:
        body()
    except Exception:
        traceback.print_exc()
        check(name + " ran to completion", False)


# FIELD AND GENERATOR

def field_and_generator():
    check("x^10 + x^3 + 1 is primitive", len(set(flexo.EXP[:1023])) == 1023)
    rng = random.Random(1)
    pairs = [(rng.randrange(1024), rng.randrange(1024)) for _ in range(2000)]
    check("table and shift-and-add products agree",
          all(flexo.gf_mul(a, b) == flexo.gf_mul_bitwise(a, b) for a, b in pairs))
    g = flexo.GENERATOR
    check("generator is monic of degree 30", len(g) == 31 and g[30] == 1)
    check("generator roots are alpha^0 to alpha^29",
          all(flexo.poly_eval(g[::-1], flexo.EXP[i]) == 0 for i in range(30))
          and flexo.poly_eval(g[::-1], flexo.EXP[30]) != 0)


# PARITY MATRIX AND ENCODERS

def messages():
    rng = random.Random(2)
    cases = [
        ("all-zero", [0] * flexo.MESSAGE_LENGTH),
        ("all-ones symbols", [0x3FF] * flexo.MESSAGE_LENGTH),
        ("s_0 only", [1] + [0] * (flexo.MESSAGE_LENGTH - 1)),
        ("s_513 only", [0] * (flexo.MESSAGE_LENGTH - 1) + [1]),
    ]
    cases += [(f"random {n}", flexo.random_symbols(rng, flexo.MESSAGE_LENGTH)) for n in range(6)]
    return cases


def parity():
    columns = flexo.parity_columns()
    ones = flexo.matrix_ones(columns)
    check("parity matrix has 23868 ones", ones == flexo.MATRIX_ONES, f"got {ones}")
    rows = flexo.parity_rows(columns)
    check("parity matrix is 160 x 300", len(columns) == 160 and len(rows) == 300
          and all(row >> 160 == 0 for row in rows))

    for name, message in messages():
        serial = flexo.encode_serial(message)
        check(f"grouped equals serial parity, {name}", flexo.encode_grouped(message, columns) == serial)
        check(f"serial equals long division, {name}", flexo.encode_division(message) == serial)
        symbols = list(message) + serial
        check(f"syndromes zero, {name}", not any(flexo.syndromes(symbols)))

    symbols = flexo.codeword(messages()[4][1])
    symbols[520] ^= 0x001
    check("a corrupted parity symbol gives nonzero syndromes", any(flexo.syndromes(symbols)))


# OVERHEAD CRC

def crc():
    value = flexo.crc16_bytes(b"123456789")
    check("CRC-16/CCITT-FALSE of 123456789 is 0x29B1", value == 0x29B1, f"got {value:#06x}")
    oh = flexo.build_oh(mfas=0x5C, stat=0x81, gid=0xABCDE, pid=0x07, map_bits=(1 << 256) - 3)
    check("OH fields read back", (flexo.oh_field(oh, "mfas"), flexo.oh_field(oh, "stat"), flexo.oh_field(oh, "gid"),
                                  flexo.oh_field(oh, "pid"), flexo.oh_field(oh, "map"))
          == (0x5C, 0x81, 0xABCDE, 0x07, (1 << 256) - 3))
    check("OH CRC sits in word 11 bits [15:0]", oh & 0xFFFF == flexo.oh_crc(oh))
    check("CRC covers OH bits [0:623] only",
          flexo.oh_crc(oh ^ (1 << 16)) != flexo.oh_crc(oh) and flexo.oh_crc(oh ^ 0xFFFF) == flexo.oh_crc(oh))


# FRAME BUILDER

def frames():
    member = 5
    built = flexo.build_member_frames(member, frames=2, first_mfas=255, gid=0x0F0F0, stat=0x22)
    reference = flexo.Prbs31(flexo.member_seed(member))
    for number, (words, marks) in enumerate(built):
        mfas = (255 + number) % 256
        check(f"frame {number} has 4352 words and marks", len(words) == flexo.FRAME_WORDS == len(marks))
        fields = flexo.parse_frame(words)
        check(f"frame {number} fields round-trip",
              (fields["mfas"], fields["stat"], fields["gid"], fields["pid"], fields["map"], fields["spare"])
              == (mfas, 0x22, 0x0F0F0, member, 1 << (255 - member), 0))
        check(f"frame {number} AM lock pattern, PAD and OH CRC",
              fields["am_ok"] and fields["pad_zero"] and fields["crc_ok"])
        check(f"frame {number} parity in all 128 rows", fields["parity_ok"])
        check(f"frame {number} payload is the member PRBS31",
              fields["payload"] == reference.bits(fields["payload_bits"]))
        am = flexo.row_bits(words[:flexo.ROW_WORDS]) >> (flexo.ROW_WORDS * 160 - flexo.AM_BITS)
        check(f"frame {number} AM carries PID and filler", am == flexo.build_am(member))
        expected = []
        for index in range(flexo.FRAME_WORDS):
            row, word = divmod(index, flexo.ROW_WORDS)
            mark = word | flexo.MARK_LOCK
            if row == 0:
                mark |= flexo.MARK_AM_ROW
            if index == 0:
                mark |= flexo.MARK_FRAME | (flexo.MARK_MULTIFRAME if mfas == 0 else 0)
            expected.append(mark)
        check(f"frame {number} marker bits", marks == expected)

    stream = flexo.Prbs31(1).bits(4000)
    bits = [(stream >> (3999 - i)) & 1 for i in range(4000)]
    check("PRBS31 follows x^31 + x^28 + 1", all(bits[n] == bits[n - 31] ^ bits[n - 28] for n in range(31, 4000)))


# EGRESS RECOMPUTE

def egress():
    words, _ = flexo.build_frame(pid=2, mfas=9, gid=0x11111, map_bits=1 << 253, stat=0, payload=flexo.Prbs31(99))
    row = words[:flexo.ROW_WORDS]
    changed = flexo.row_set_oh(row, flexo.oh_set(flexo.row_oh(row), "map", 1 << 100))
    check("overwrite without recompute breaks CRC and parity",
          not flexo.row_parity_ok(changed) and flexo.oh_crc(flexo.row_oh(changed)) != changed[11] & 0xFFFF)
    fixed = flexo.egress_row(changed, am_row=True)
    oh = flexo.row_oh(fixed)
    check("egress recompute restores CRC and parity",
          flexo.row_parity_ok(fixed) and flexo.oh_crc(oh) == oh & 0xFFFF and flexo.oh_field(oh, "map") == 1 << 100)
    plain = words[flexo.ROW_WORDS:2 * flexo.ROW_WORDS]
    check("egress leaves OH positions of other rows alone", flexo.egress_row(plain, am_row=False) == plain)


# VECTOR FILES

def vectors():
    for name, text in gen_vectors.vector_files().items():
        path = os.path.join(ROOT, "tests", "cases", name)
        with open(path) as handle:
            current = handle.read()
        check(f"tests/cases/{name} matches its generator", current == text)
    check("vector files stay small", sum(len(t) for t in gen_vectors.vector_files().values()) < 200_000)


for section in (field_and_generator, parity, crc, frames, egress, vectors):
    run(section.__name__, section)

passed = sum(results)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed or not results else 0)
