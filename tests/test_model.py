# Reference model tests

import pathlib
import random
import sys

import pytest

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases
import mee_model as model

try:
    from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
except ImportError:
    Cipher = None

needs_cryptography = pytest.mark.skipif(Cipher is None, reason="cryptography package not installed")


def flip(value, bit):
    return value ^ (1 << bit)


def flip_bytes(data, bit):
    return flip(int.from_bytes(data, "little"), bit).to_bytes(len(data), "little")


def line_int(hex_text):
    return int.from_bytes(bytes.fromhex(hex_text), "little")


# FIPS 197 Appendix C.1
FIPS_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHERTEXT = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")

# FIPS 197 Appendix C.1, equivalent inverse cipher round keys (ik_sch) for rounds 0 to 10
FIPS_INVERSE_KEYS = [
    "13111d7fe3944a17f307a78b4d2b30c5",
    "13aa29be9c8faff6f770f58000f7bf03",
    "1362a4638f2586486bff5a76f7874a83",
    "8d82fc749c47222be4dadc3e9c7810f5",
    "72e3098d11c5de5f789dfe1578a2cccb",
    "2ec410276326d7d26958204a003f32de",
    "a8a2f5044de2c7f50a7ef79869671294",
    "c7c6e391e54032f1479c306d6319e50c",
    "a0db02992286d160a2dc029c2485d561",
    "8c56dff0825dd3f9805ad3fc8659d7fd",
    "000102030405060708090a0b0c0d0e0f",
]

# FIPS 197 Appendix A.1
FIPS_A1_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
FIPS_A1_ROUND10 = bytes.fromhex("d014f9a8c9ee2589e13f0cc8b6630ca6")

# IEEE 1619 XTS-AES-128 vectors as (key 1, key 2, data unit sequence number, plaintext, ciphertext)
# Vector 4 is cut to the first 64 bytes of its 512-byte data unit.
IEEE_VECTORS = {
    "vector1": (
        "00000000000000000000000000000000",
        "00000000000000000000000000000000",
        0,
        "00" * 32,
        "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e",
    ),
    "vector2": (
        "11111111111111111111111111111111",
        "22222222222222222222222222222222",
        0x3333333333,
        "44" * 32,
        "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0",
    ),
    "vector3": (
        "fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0",
        "22222222222222222222222222222222",
        0x3333333333,
        "44" * 32,
        "af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89",
    ),
    "vector4": (
        "27182818284590452353602874713526",
        "31415926535897932384626433832795",
        0,
        bytes(range(64)).hex(),
        "27a7479befa1d476489f308cd4cfa6e2a96e4bbe3208ff25287dd3819616e89c"
        "c78cf7f5e543445f8333d8fa7f56000005279fa5d8b5e4ad40e736ddb4d35412",
    ),
}

# AES-128 of the zero block under the zero key
ZERO_KEY_ZERO_BLOCK = bytes.fromhex("66e94bd4ef8a2c3b884cfa59ca342b2e")


def ieee_xts(name, plaintext):
    key1, key2, sequence, _, _ = IEEE_VECTORS[name]
    return model.xts_encrypt(
        model.expand_key(bytes.fromhex(key1)),
        model.expand_key(bytes.fromhex(key2)),
        sequence.to_bytes(16, "little"),
        plaintext,
    )


def ieee_xts_decrypt(name, ciphertext):
    key1, key2, sequence, _, _ = IEEE_VECTORS[name]
    return model.xts_decrypt(
        model.equivalent_inverse_keys(model.expand_key(bytes.fromhex(key1))),
        model.expand_key(bytes.fromhex(key2)),
        sequence.to_bytes(16, "little"),
        ciphertext,
    )


# Known answers as (function of the input, input, expected output), all as bytes
def known_answers():
    fips_keys = model.expand_key(FIPS_KEY)
    answers = {
        "fips197_c1_encrypt": (
            lambda data: model.encrypt_block(fips_keys, data),
            FIPS_PLAINTEXT,
            FIPS_CIPHERTEXT,
        ),
        "fips197_c1_decrypt": (
            lambda data: model.decrypt_block(fips_keys, data),
            FIPS_CIPHERTEXT,
            FIPS_PLAINTEXT,
        ),
        "fips197_c1_equivalent_decrypt": (
            lambda data: model.decrypt_block_equivalent(model.equivalent_inverse_keys(fips_keys), data),
            FIPS_CIPHERTEXT,
            FIPS_PLAINTEXT,
        ),
        "fips197_a1_round10": (
            lambda data: model.expand_key(data)[10],
            FIPS_A1_KEY,
            FIPS_A1_ROUND10,
        ),
        "fips197_c1_inverse_keys": (
            lambda data: b"".join(model.equivalent_inverse_keys(model.expand_key(data))),
            FIPS_KEY,
            bytes.fromhex("".join(FIPS_INVERSE_KEYS)),
        ),
        "aes_zero_key": (
            lambda data: model.encrypt_block(model.expand_key(bytes(16)), data),
            bytes(16),
            ZERO_KEY_ZERO_BLOCK,
        ),
    }
    for name, (_, _, _, plaintext, ciphertext) in IEEE_VECTORS.items():
        answers[f"ieee1619_{name}_encrypt"] = (
            lambda data, name=name: ieee_xts(name, data),
            bytes.fromhex(plaintext),
            bytes.fromhex(ciphertext),
        )
        answers[f"ieee1619_{name}_decrypt"] = (
            lambda data, name=name: ieee_xts_decrypt(name, data),
            bytes.fromhex(ciphertext),
            bytes.fromhex(plaintext),
        )
    return answers


KNOWN_ANSWERS = known_answers()


# Known answers

@pytest.mark.parametrize("name", sorted(KNOWN_ANSWERS))
def test_known_answer(name):
    function, data, expected = KNOWN_ANSWERS[name]
    assert function(data).hex() == expected.hex()


@pytest.mark.parametrize("name", sorted(KNOWN_ANSWERS))
def test_known_answer_rejects_one_bit_corruption(name):
    function, data, expected = KNOWN_ANSWERS[name]
    for bit in (0, 8 * len(data) // 2 + 3, 8 * len(data) - 1):
        assert function(flip_bytes(data, bit)) != expected
    for bit in (0, 8 * len(expected) // 2 + 3, 8 * len(expected) - 1):
        assert function(data) != flip_bytes(expected, bit)


def test_sbox_spot_values():
    assert model.SBOX[0x00] == 0x63
    assert model.SBOX[0x53] == 0xED
    assert model.SBOX[0xFF] == 0x16
    assert all(model.INV_SBOX[model.SBOX[value]] == value for value in range(256))


def test_round_key_words_are_little_endian():
    # Round key 10 of FIPS 197 Appendix A.1 holds w[40] = d014f9a8 in bits 31:0
    record = model.KeyRecord.from_keys(FIPS_A1_KEY, FIPS_A1_KEY, FIPS_A1_KEY, 0)
    packet = model.round_key_packet(5, model.KIND_DATA_ENC, 2, record.round_keys[model.KIND_DATA_ENC])
    round10 = (packet[3] >> 256) & model.MASK128
    assert round10 & model.MASK32 == 0xA8F914D0
    assert (round10 >> 96) & model.MASK32 == 0xA60C63B6


# XTS line mapping

def test_line_matches_ieee1619_vector4():
    key1, key2, _, plaintext, ciphertext = IEEE_VECTORS["vector4"]
    record = model.KeyRecord.from_keys(bytes.fromhex(key1), bytes.fromhex(key2), FIPS_KEY, 0x1234)
    keys = {3: record}
    written, tag = model.write_line(keys, 3, 0, line_int(plaintext))
    assert written == line_int(ciphertext)
    assert model.read_line(keys, 3, 0, written, tag) == (False, line_int(plaintext))


def test_line_address_is_tweak_input():
    # Vector 2 has the 40-bit sequence number 0x3333333333, so a line at that address matches it
    key1, key2, sequence, plaintext, ciphertext = IEEE_VECTORS["vector2"]
    record = model.KeyRecord.from_keys(bytes.fromhex(key1), bytes.fromhex(key2), FIPS_KEY, 0x1234)
    written, _ = model.write_line({0: record}, 0, sequence, line_int("44" * 64))
    assert written & ((1 << 256) - 1) == line_int(ciphertext)
    assert model.tweak_input(0x12_3456_789A).hex() == "9a78563412" + "00" * 11
    with pytest.raises(ValueError):
        model.tweak_input(1 << 40)


def test_multiply_alpha():
    assert model.multiply_alpha(1) == 2
    assert model.multiply_alpha(1 << 127) == 0x87
    assert model.multiply_alpha((1 << 127) | 1) == 0x85


# GF(2^64) hash

def test_gf64_reduction():
    assert model.gf64_multiply(1 << 63, 2) == 0x1B
    assert model.gf64_multiply(2, 1 << 63) == 0x1B
    # x^126 = x^63 + x^62 + x^6 + x^4 + x^3 + x
    assert model.gf64_multiply(1 << 63, 1 << 63) == 0xC00000000000005A


def test_gf64_field_rules():
    generator = random.Random(7)
    for _ in range(50):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        assert model.gf64_multiply(a, 1) == a
        assert model.gf64_multiply(a, b) == model.gf64_multiply(b, a)
        assert model.gf64_multiply(a, b ^ c) == model.gf64_multiply(a, b) ^ model.gf64_multiply(a, c)
        assert model.gf64_multiply(model.gf64_multiply(a, b), c) == model.gf64_multiply(a, model.gf64_multiply(b, c))


def test_hash_key_powers():
    assert model.hash_key_powers(2) == [1 << power for power in range(1, 9)]
    assert model.hash_key_powers(1) == [1] * 8


def test_address_word_packing():
    assert model.address_word(31, (1 << 40) - 1) == 0x1F_FFFF_FFFF_FF
    assert model.address_word(5, 0x12_3456_789A) == 0x05_1234_5678_9A


def test_hash_with_unit_key_is_word_xor():
    generator = random.Random(11)
    line = generator.getrandbits(512)
    words = [(line >> (64 * index)) & model.MASK64 for index in range(8)]
    expected = model.address_word(9, 0x55_0000_1234)
    for word in words:
        expected ^= word
    assert model.line_hash([1] * 8, 9, 0x55_0000_1234, line) == expected


def test_hash_word_order():
    powers = model.hash_key_powers(2)
    base = model.address_word(1, 0x40)
    assert model.line_hash(powers, 1, 0x40, 0) == base
    assert model.line_hash(powers, 1, 0x40, 1) == base ^ 0x100
    assert model.line_hash(powers, 1, 0x40, 1 << 448) == base ^ 0x2
    assert model.line_hash(powers, 1, 0x40, 1 << 64) == base ^ 0x80


def test_tag_is_top_bytes_of_mac_block():
    # AES under the zero key of the zero block ends in bytes ca 34 2b 2e
    zero_keys = model.expand_key(bytes(16))
    assert model.line_tag(zero_keys, 0) == 0x2E2B34CA
    assert model.line_tag(zero_keys, 1) != 0x2E2B34CA


# Write and read

def random_keys(generator, key_ids):
    return {
        key_id: model.KeyRecord.from_keys(
            generator.randbytes(16), generator.randbytes(16), generator.randbytes(16), generator.getrandbits(64)
        )
        for key_id in key_ids
    }


def test_round_trip():
    generator = random.Random(1)
    keys = random_keys(generator, [0, 7, 31])
    for _ in range(20):
        key_id = generator.choice(sorted(keys))
        address = generator.getrandbits(40)
        plaintext = generator.getrandbits(512)
        ciphertext, tag = model.write_line(keys, key_id, address, plaintext)
        assert ciphertext != plaintext
        assert 0 <= tag < 1 << 32
        assert model.read_line(keys, key_id, address, ciphertext, tag) == (False, plaintext)


def test_poison_on_flipped_tag_bit():
    generator = random.Random(2)
    keys = random_keys(generator, [4])
    plaintext = generator.getrandbits(512)
    ciphertext, tag = model.write_line(keys, 4, 0x1000, plaintext)
    for bit in range(32):
        assert model.read_line(keys, 4, 0x1000, ciphertext, flip(tag, bit)) == (True, 0)


def test_poison_on_flipped_ciphertext_bit():
    generator = random.Random(3)
    keys = random_keys(generator, [4])
    plaintext = generator.getrandbits(512)
    ciphertext, tag = model.write_line(keys, 4, 0x2000, plaintext)
    for bit in (0, 63, 64, 200, 383, 448, 511):
        assert model.read_line(keys, 4, 0x2000, flip(ciphertext, bit), tag) == (True, 0)


def test_poison_on_moved_line():
    generator = random.Random(4)
    keys = random_keys(generator, [4, 5])
    keys[5] = keys[4]
    ciphertext, tag = model.write_line(keys, 4, 0x3000, generator.getrandbits(512))
    assert model.read_line(keys, 4, 0x3001, ciphertext, tag) == (True, 0)
    assert model.read_line(keys, 5, 0x3000, ciphertext, tag) == (True, 0)


def test_unloaded_key_id():
    generator = random.Random(5)
    keys = random_keys(generator, [1])
    ciphertext, tag = model.write_line(keys, 1, 0x10, 0)
    assert model.read_line(keys, 2, 0x10, ciphertext, tag) == (True, 0)
    with pytest.raises(model.KeyNotLoaded):
        model.write_line(keys, 2, 0x10, 0)


def test_rejects_out_of_range_fields():
    keys = random_keys(random.Random(6), [1])
    with pytest.raises(ValueError):
        model.write_line(keys, 32, 0, 0)
    with pytest.raises(ValueError):
        model.write_line(keys, 1, 1 << 40, 0)
    with pytest.raises(ValueError):
        model.write_line(keys, 1, 0, 1 << 512)
    with pytest.raises(ValueError):
        model.read_line(keys, 1, 0, 0, 1 << 32)


# Configuration packets

def test_packet_layout():
    record = model.KeyRecord.from_keys(FIPS_KEY, FIPS_A1_KEY, FIPS_KEY, 0x0123456789ABCDEF)
    packets = model.config_packets(6, record)
    assert len(packets) == 14
    assert all(op == model.OP_CONFIG and key_id == 6 for op, key_id, _, _ in packets)

    # Check commands and fields
    expected_addresses = [kind << 2 | group << 4 for kind in range(4) for group in range(3)] + [1, 2]
    assert [address for _, _, address, _ in packets] == expected_addresses

    # Check the data-enc key and the data-dec keys in step order
    enc_group0 = packets[0][3]
    assert enc_group0 & model.MASK128 == int.from_bytes(FIPS_KEY, "little")
    dec_words = []
    for group in range(3):
        data = packets[3 + group][3]
        dec_words += [(data >> (128 * word)) & model.MASK128 for word in range(4)]
    assert dec_words[:11] == [int.from_bytes(bytes.fromhex(key), "little") for key in FIPS_INVERSE_KEYS]
    assert dec_words[11] == 0

    # Check the hash-key powers
    hash_data = packets[12][3]
    assert [(hash_data >> (64 * power)) & model.MASK64 for power in range(8)] == model.hash_key_powers(0x0123456789ABCDEF)
    assert packets[13][3] == 0


def test_key_table_matches_record():
    generator = random.Random(8)
    records = random_keys(generator, [0, 13, 31])
    table = model.KeyTable()
    for key_id, record in records.items():
        for packet in model.config_packets(key_id, record):
            assert table.apply(packet) is False
    assert table.loaded_keys() == records

    for key_id in records:
        plaintext = generator.getrandbits(512)
        assert model.write_line(table.loaded_keys(), key_id, 0x77, plaintext) == model.write_line(records, key_id, 0x77, plaintext)


def test_key_table_loaded_state():
    generator = random.Random(9)
    record = random_keys(generator, [3])[3]
    packets = model.config_packets(3, record)
    table = model.KeyTable()
    assert table.loaded_keys() == {}

    # Commit marks loaded, any key packet or revoke marks not loaded
    for packet in packets:
        table.apply(packet)
    assert 3 in table.loaded_keys()
    table.apply(packets[5])
    assert 3 not in table.loaded_keys()
    table.apply(model.commit_packet(3))
    assert 3 in table.loaded_keys()
    table.apply(packets[12])
    assert 3 not in table.loaded_keys()
    table.apply(model.commit_packet(3))
    table.apply(model.revoke_packet(3))
    assert 3 not in table.loaded_keys()


def test_key_table_group3_is_poisoned_and_writes_nothing():
    generator = random.Random(10)
    record = random_keys(generator, [3])[3]
    table = model.KeyTable()
    for packet in model.config_packets(3, record):
        table.apply(packet)

    # Loaded state stays loaded
    bad = (model.OP_CONFIG, 3, model.CMD_ROUND_KEYS | model.KIND_TWEAK << 2 | 3 << 4, generator.getrandbits(512))
    assert table.apply(bad) is True
    assert table.loaded_keys() == {3: record}

    # Not-loaded state stays not loaded
    table.apply(model.revoke_packet(3))
    assert table.apply(bad) is True
    assert table.loaded_keys() == {}


def test_key_table_ignores_high_address_bits():
    generator = random.Random(12)
    record = random_keys(generator, [2])[2]
    plain = model.KeyTable()
    shifted = model.KeyTable()
    for op, key_id, address, data in model.config_packets(2, record):
        plain.apply((op, key_id, address, data))
        shifted.apply((op, key_id, address | (generator.getrandbits(34) << 6), data))
    assert plain.loaded_keys() == shifted.loaded_keys() == {2: record}


def test_commit_after_reset_uses_cleared_keys():
    table = model.KeyTable()
    table.apply(model.commit_packet(0))
    assert table.loaded_keys() == {0: model.KeyRecord.cleared()}
    ciphertext, tag = model.write_line(table.loaded_keys(), 0, 0, 0)
    assert model.read_line(table.loaded_keys(), 0, 0, ciphertext, tag) == (False, 0)


# Cross-check with the cryptography package

def reference_aes_encrypt(key, block):
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def reference_xts(key1, key2, tweak, data):
    # OpenSSL refuses XTS with key 1 equal to key 2, so that case is built from AES-ECB
    if key1 != key2:
        encryptor = Cipher(algorithms.AES(key1 + key2), modes.XTS(tweak)).encryptor()
        return encryptor.update(data) + encryptor.finalize()
    mask = int.from_bytes(reference_aes_encrypt(key2, tweak), "little")
    output = b""
    for offset in range(0, len(data), 16):
        mask_bytes = mask.to_bytes(16, "little")
        block = bytes(a ^ b for a, b in zip(data[offset:offset + 16], mask_bytes))
        output += bytes(a ^ b for a, b in zip(reference_aes_encrypt(key1, block), mask_bytes))
        mask = ((mask << 1) & model.MASK128) ^ (0x87 if mask >> 127 else 0)
    return output


@needs_cryptography
@pytest.mark.parametrize("name", sorted(IEEE_VECTORS))
def test_ieee_vectors_against_cryptography(name):
    key1, key2, sequence, plaintext, ciphertext = IEEE_VECTORS[name]
    reference = reference_xts(bytes.fromhex(key1), bytes.fromhex(key2), sequence.to_bytes(16, "little"), bytes.fromhex(plaintext))
    assert reference.hex() == ciphertext


@needs_cryptography
def test_fips_vector_against_cryptography():
    assert reference_aes_encrypt(FIPS_KEY, FIPS_PLAINTEXT) == FIPS_CIPHERTEXT


@needs_cryptography
def test_aes_against_cryptography():
    generator = random.Random(13)
    for _ in range(20):
        key = generator.randbytes(16)
        block = generator.randbytes(16)
        schedule = model.expand_key(key)
        expected = reference_aes_encrypt(key, block)
        assert model.encrypt_block(schedule, block) == expected
        assert model.decrypt_block_equivalent(model.equivalent_inverse_keys(schedule), expected) == block


@needs_cryptography
def test_lines_against_cryptography():
    generator = random.Random(14)
    for _ in range(20):
        data_key, tweak_key, mac_key = (generator.randbytes(16) for _ in range(3))
        hash_key = generator.getrandbits(64)
        key_id = generator.randrange(32)
        address = generator.getrandbits(40)
        plaintext = generator.getrandbits(512)
        keys = {key_id: model.KeyRecord.from_keys(data_key, tweak_key, mac_key, hash_key)}
        ciphertext, tag = model.write_line(keys, key_id, address, plaintext)

        expected = reference_xts(data_key, tweak_key, address.to_bytes(16, "little"), plaintext.to_bytes(64, "little"))
        assert ciphertext == int.from_bytes(expected, "little")

        hash_value = model.line_hash(model.hash_key_powers(hash_key), key_id, address, ciphertext)
        mac_block = reference_aes_encrypt(mac_key, hash_value.to_bytes(8, "little") + bytes(8))
        assert tag == int.from_bytes(mac_block[12:16], "little")


# Generated cases

def read_case(path):
    fields = {}
    packets = []
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        name, *values = line.split()
        if name == "packet":
            packets.append(tuple(int(value, 16) for value in values))
        else:
            fields[name] = int(values[0], 16)
    return fields, packets


def test_generated_cases_are_current():
    rendered = gen_cases.render_cases()
    for name, text in rendered.items():
        path = REPOSITORY / "tests" / "cases" / name
        assert path.exists(), f"{path} missing: run model/gen_cases.py"
        assert path.read_text() == text, f"{path} is stale: run model/gen_cases.py"
        assert "generated" in text.splitlines()[0].lower() and "gen_cases.py" in text.splitlines()[0]


def test_generated_case_replays_through_packets():
    for path in sorted((REPOSITORY / "tests" / "cases").glob("line_*.txt")):
        fields, packets = read_case(path)
        table = model.KeyTable()
        for packet in packets:
            assert table.apply(packet) is False
        keys = table.loaded_keys()
        ciphertext, tag = model.write_line(keys, fields["key_id"], fields["address"], fields["plaintext"])
        assert (ciphertext, tag) == (fields["ciphertext"], fields["tag"])
        assert model.read_line(keys, fields["key_id"], fields["address"], ciphertext, tag) == (False, fields["plaintext"])


def test_generated_vector4_case_matches_standard():
    fields, _ = read_case(REPOSITORY / "tests" / "cases" / "line_ieee1619_vector4.txt")
    assert fields["ciphertext"] == line_int(IEEE_VECTORS["vector4"][4])
