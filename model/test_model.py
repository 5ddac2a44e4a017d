#!/usr/bin/env python3
import random
import subprocess
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from we_model import aes, engine, gf64, mac, xts
from we_model.engine import Keys, Packet

REPOSITORY = Path(__file__).resolve().parent.parent
FIXTURES = REPOSITORY / "tests" / "fixtures"
CASES = REPOSITORY / "tests" / "cases"


def read_fixture(name):
    fields = {}
    for text in (FIXTURES / name).read_text().splitlines():
        text = text.strip()
        if text and not text.startswith("#"):
            key, value = text.split()
            fields[key] = value
    if not fields:
        raise ValueError("fixture %s is empty" % name)
    return fields


def random_keys(generator):
    return Keys(*(generator.getrandbits(128).to_bytes(16, "little") for _ in range(3)), generator.getrandbits(64))


# AES

def gf256_multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = aes.xtime(left)
        right >>= 1
    return product


def test_sbox_matches_definition():
    for value in range(256):
        inverse = next((c for c in range(1, 256) if gf256_multiply(value, c) == 1), 0)
        result = 0x63
        for shift in range(5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        assert aes.SBOX[value] == result, "S-box entry %02x" % value


def test_fips197_c1():
    vector = read_fixture("fips197_c1.txt")
    ciphertext = aes.encrypt(bytes.fromhex(vector["key"]), bytes.fromhex(vector["plaintext"]))
    assert ciphertext.hex() == vector["ciphertext"]


def test_fips197_a1_key_expansion():
    vector = read_fixture("fips197_a1.txt")
    words = aes.expand_key(bytes.fromhex(vector["key"]))
    assert len(words) == 44
    for i, word in enumerate(words):
        assert word.hex() == vector["w%d" % i], "word w%d" % i


def test_round_key_10_from_round_key_9():
    keys = [bytes.fromhex(read_fixture("fips197_a1.txt")["key"])]
    generator = random.Random(10)
    keys += [generator.getrandbits(128).to_bytes(16, "little") for _ in range(200)]
    for key in keys:
        schedule = aes.round_keys(key)
        assert aes.next_round_key(schedule[9], 0x36) == schedule[10]
        assert aes.lane_round_keys(key) == schedule
    for r in range(10):
        assert aes.next_round_key(schedule[r], aes.RCON[r]) == schedule[r + 1]


# XTS

def check_xts_vector(name):
    vector = read_fixture(name)
    plaintext = bytes.fromhex(vector["plaintext"])
    ciphertext = xts.encrypt_unit(
        bytes.fromhex(vector["key1"]), bytes.fromhex(vector["key2"]), int(vector["data_unit"], 16), plaintext)
    assert ciphertext.hex() == vector["ciphertext"], name
    return vector


def test_ieee1619_vector1():
    check_xts_vector("ieee1619_xts_aes128_vector1.txt")


def test_ieee1619_vector2():
    check_xts_vector("ieee1619_xts_aes128_vector2.txt")


def test_ieee1619_vector4_line():
    vector = check_xts_vector("ieee1619_xts_aes128_vector4.txt")
    keys = Keys(bytes.fromhex(vector["key1"]), bytes.fromhex(vector["key2"]), bytes(16), 0)
    result = engine.encrypt_line(keys, int(vector["data_unit"], 16), bytes.fromhex(vector["plaintext"]))
    assert result.ciphertext.hex() == vector["ciphertext"]


def test_multiply_alpha():
    def alpha(value):
        return int.from_bytes(xts.multiply_alpha(value.to_bytes(16, "little")), "little")
    assert alpha(1) == 2
    assert alpha(1 << 126) == 1 << 127
    assert alpha(1 << 127) == 0x87
    assert alpha((1 << 127) | 1) == 0x85
    assert xts.multiply_alpha(bytes(15) + b"\x80") == b"\x87" + bytes(15)


# GF(2^64) HASH

def reference_multiply(left, right):
    product = 0
    for bit in range(64):
        if (right >> bit) & 1:
            product ^= left << bit
    modulus = (1 << 64) | gf64.REDUCTION
    for bit in range(126, 63, -1):
        if (product >> bit) & 1:
            product ^= modulus << (bit - 64)
    return product


def test_gf64_small_values():
    x = 2
    assert gf64.multiply(0x1234, 1) == 0x1234
    assert gf64.multiply(0x1234, x) == 0x2468
    assert gf64.multiply(1 << 63, x) == 0x1B
    assert gf64.multiply(1 << 63, x * x) == 0x36
    assert gf64.multiply(1 << 63, 1 << 63) == reference_multiply(1 << 63, 1 << 63)
    generator = random.Random(64)
    for _ in range(500):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        assert gf64.multiply(a, b) == reference_multiply(a, b)
        assert gf64.multiply(a, b) == gf64.multiply(b, a)
        assert gf64.multiply(a, b ^ c) == gf64.multiply(a, b) ^ gf64.multiply(a, c)


def test_hash_with_small_keys():
    words = [0x0102030405060708 * (i + 1) & gf64.MASK_64 for i in range(8)]
    ciphertext = b"".join(word.to_bytes(8, "little") for word in words)
    address = 0xABCDEF
    expected = address
    for word in words:
        expected ^= word
    assert gf64.line_hash(address, ciphertext, 1) == expected
    assert gf64.line_hash(0, ciphertext, 0) == 0
    assert gf64.line_hash(1, bytes(64), 2) == 1 << 9
    assert gf64.line_hash(0, bytes(56) + (5).to_bytes(8, "little"), 2) == 10
    assert gf64.line_hash(0, bytes(56) + (1 << 63).to_bytes(8, "little"), 2) == 0x1B


# MAC

def test_mac_block_and_slot():
    block = mac.mac_block(0x0807060504030201, 0x0F0E0D0C0B0A09)
    assert block.hex() == "0102030405060708" + "00" + "090a0b0c0d0e0f"
    key = bytes(range(16))
    assert mac.line_mac(key, 0, 0) == int.from_bytes(aes.encrypt(key, bytes(16))[:7], "little")
    assert mac.slot_bytes(0x11223344556677) == bytes.fromhex("7766554433221100")


# ENGINE

def test_domain_zero_passes_plaintext():
    outcome = engine.run([Packet(engine.OP_WRITE, 0, 5, 0xABC), Packet(engine.OP_FLUSH, 0, 0, 0)])
    assert outcome.memory == {5 * 64: (0xABC).to_bytes(64, "little")}
    assert outcome.completions == [(1, engine.OP_FLUSH, 0, engine.STATUS_OK)]
    assert not outcome.unsettled


def test_request_errors():
    keys = engine.key_load_data(Keys(bytes(16), bytes(16), bytes(16), 1))
    packets = [
        Packet(0, 3, 0, 0),
        Packet(engine.OP_WRITE, 1, 0, 0),
        Packet(engine.OP_WRITE, 12, 0, 0),
        Packet(engine.OP_KEY_LOAD, 0, 0, keys),
        Packet(engine.OP_KEY_LOAD, 12, 0, keys),
        Packet(engine.OP_REG_WRITE, 0, 0, 0),
        Packet(engine.OP_REG_WRITE, 1, 1, 0),
        Packet(engine.OP_FLUSH, 12, 0, 0),
        Packet(engine.OP_FLUSH, 11, 0, 0),
    ]
    outcome = engine.run(packets)
    statuses = [completion.status for completion in outcome.completions]
    assert statuses == [engine.STATUS_REQUEST_ERROR] * 8 + [engine.STATUS_OK]
    assert [completion.tag for completion in outcome.completions] == list(range(9))
    assert outcome.completions[0].opcode == 0 and outcome.completions[0].domain == 3
    assert outcome.memory == {}


def test_tag_wraps():
    packets = [Packet(engine.OP_FLUSH, 0, 0, 0)] * (engine.TAG_MODULUS + 2)
    tags = [completion.tag for completion in engine.run(packets).completions]
    assert tags[-3:] == [0xFFFF, 0, 1]


def test_keyed_write_and_mac_line():
    generator = random.Random(3)
    keys = random_keys(generator)
    plaintext = generator.getrandbits(512)
    address = 0x123455
    old_line = bytes(range(64))
    mac_address = 0x40000 + (address // 8) * 64
    packets = [
        Packet(engine.OP_KEY_LOAD, 4, 0, engine.key_load_data(keys)),
        Packet(engine.OP_REG_WRITE, 4, 0, 0x40000 | 0x3F),
        Packet(engine.OP_WRITE, 4, address, plaintext),
        Packet(engine.OP_FLUSH, 4, 0, 0),
    ]
    outcome = engine.run(packets, {mac_address: old_line})
    result = engine.encrypt_line(keys, address, plaintext.to_bytes(64, "little"))
    assert outcome.memory[address * 64] == result.ciphertext
    expected = old_line[:40] + mac.slot_bytes(result.mac) + old_line[48:]
    assert outcome.memory[mac_address] == expected
    assert outcome.written == {address * 64, mac_address}
    assert not outcome.unsettled


def test_base_change_and_rekey_apply_to_later_writes():
    generator = random.Random(4)
    first, second = random_keys(generator), random_keys(generator)
    packets = [
        Packet(engine.OP_KEY_LOAD, 2, 0, engine.key_load_data(first)),
        Packet(engine.OP_REG_WRITE, 2, 0, 0x10000),
        Packet(engine.OP_WRITE, 2, 8, 1),
        Packet(engine.OP_REG_WRITE, 2, 0, 0x20000),
        Packet(engine.OP_KEY_LOAD, 2, 0, engine.key_load_data(second)),
        Packet(engine.OP_WRITE, 2, 9, 2),
        Packet(engine.OP_FLUSH, 2, 0, 0),
    ]
    outcome = engine.run(packets)
    early = engine.encrypt_line(first, 8, (1).to_bytes(64, "little"))
    late = engine.encrypt_line(second, 9, (2).to_bytes(64, "little"))
    assert outcome.memory[0x10040][0:8] == mac.slot_bytes(early.mac)
    assert outcome.memory[0x20040][8:16] == mac.slot_bytes(late.mac)
    assert outcome.memory[0x20040][0:8] == bytes(8)


def test_rewrite_leaves_later_mac():
    keys = random_keys(random.Random(5))
    load = Packet(engine.OP_KEY_LOAD, 1, 0, engine.key_load_data(keys))
    packets = [load, Packet(engine.OP_WRITE, 1, 3, 7), Packet(engine.OP_WRITE, 1, 3, 8), Packet(engine.OP_FLUSH, 1, 0, 0)]
    outcome = engine.run(packets)
    late = engine.encrypt_line(keys, 3, (8).to_bytes(64, "little"))
    assert outcome.memory[3 * 64] == late.ciphertext
    assert outcome.memory[0][24:32] == mac.slot_bytes(late.mac)


def test_shared_line_needs_flush_of_last_updater():
    generator = random.Random(6)
    packets = [
        Packet(engine.OP_KEY_LOAD, 1, 0, engine.key_load_data(random_keys(generator))),
        Packet(engine.OP_KEY_LOAD, 2, 0, engine.key_load_data(random_keys(generator))),
        Packet(engine.OP_REG_WRITE, 1, 0, 0x8000),
        Packet(engine.OP_REG_WRITE, 2, 0, 0x8000),
        Packet(engine.OP_WRITE, 1, 0, 1),
        Packet(engine.OP_WRITE, 2, 1, 2),
        Packet(engine.OP_FLUSH, 1, 0, 0),
    ]
    assert engine.run(packets).unsettled == {0x8000}
    assert not engine.run(packets + [Packet(engine.OP_FLUSH, 2, 0, 0)]).unsettled
    assert engine.run(packets[:-1]).unsettled == {0, 64, 0x8000}


def test_data_on_mac_line_is_refused():
    keys = random_keys(random.Random(7))
    packets = [
        Packet(engine.OP_KEY_LOAD, 1, 0, engine.key_load_data(keys)),
        Packet(engine.OP_WRITE, 1, 16, 1),
        Packet(engine.OP_WRITE, 0, 2, 1),
    ]
    try:
        engine.run(packets)
    except ValueError:
        return
    raise AssertionError("overlap of a data line and a MAC line was not refused")


# CASE FILES

def hex_lines(path):
    return [text for text in path.read_text().splitlines() if text and not text.startswith("//")]


def test_crypto_vectors_file():
    lines = hex_lines(CASES / "crypto_vectors.hex")
    assert len(lines) == 64
    for text in lines:
        assert len(text) == 444
        value = int(text, 16)

        def field(high, low):
            return (value >> low) & ((1 << (high - low + 1)) - 1)
        keys = Keys(
            field(1775, 1648).to_bytes(16, "little"),
            field(1647, 1520).to_bytes(16, "little"),
            field(1519, 1392).to_bytes(16, "little"),
            field(1391, 1328),
        )
        address = field(1327, 1272)
        result = engine.encrypt_line(keys, address, field(1271, 760).to_bytes(64, "little"))
        assert field(759, 632) == int.from_bytes(result.tweak, "little")
        assert field(631, 120) == int.from_bytes(result.ciphertext, "little")
        assert field(119, 56) == result.hash
        assert field(55, 0) == result.mac


def test_cases_regenerate_exactly():
    output = REPOSITORY / "build" / "model_py" / "regenerated"
    subprocess.run([sys.executable, str(REPOSITORY / "model" / "gen_cases.py"), str(output)], check=True)
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert committed == sorted(path.name for path in output.glob("*.hex"))
    assert committed, "no case files"
    for name in committed:
        assert (output / name).read_bytes() == (CASES / name).read_bytes(), name


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print("PASS", name)
        except Exception:
            failed += 1
            print("FAIL", name)
            traceback.print_exc()
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
