from . import aes

BLOCK_BYTES = 16
LINE_BYTES = 64
MASK_128 = (1 << 128) - 1


def multiply_alpha(tweak):
    value = int.from_bytes(tweak, "little")
    carry = value >> 127
    value = (value << 1) & MASK_128
    if carry:
        value ^= 0x87
    return value.to_bytes(BLOCK_BYTES, "little")


def tweak_block(key_tweak, unit):
    return aes.encrypt(key_tweak, unit.to_bytes(BLOCK_BYTES, "little"))


def encrypt_unit(key_data, key_tweak, unit, plaintext):
    if len(plaintext) % BLOCK_BYTES:
        raise ValueError("data unit must be whole blocks")
    data_keys = aes.round_keys(key_data)
    tweak = tweak_block(key_tweak, unit)
    ciphertext = b""
    for start in range(0, len(plaintext), BLOCK_BYTES):
        block = aes.xor_bytes(plaintext[start:start + BLOCK_BYTES], tweak)
        block = aes.encrypt_with_round_keys(data_keys, block)
        ciphertext += aes.xor_bytes(block, tweak)
        tweak = multiply_alpha(tweak)
    return ciphertext


def encrypt_line(key_data, key_tweak, address, plaintext):
    if len(plaintext) != LINE_BYTES:
        raise ValueError("line must be 64 bytes")
    return encrypt_unit(key_data, key_tweak, address, plaintext)
