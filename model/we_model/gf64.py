MASK_64 = (1 << 64) - 1
REDUCTION = 0x1B  # x^4 + x^3 + x + 1


def multiply(left, right):
    product = 0
    for bit in range(64):
        if (right >> bit) & 1:
            product ^= left
        carry = left >> 63
        left = (left << 1) & MASK_64
        if carry:
            left ^= REDUCTION
    return product


def line_hash(address, ciphertext, hash_key):
    words = [int.from_bytes(ciphertext[8 * i:8 * i + 8], "little") for i in range(8)]
    value = address & MASK_64
    for word in words:
        value = multiply(value, hash_key) ^ word
    return multiply(value, hash_key)
