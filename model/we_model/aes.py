SBOX = bytes.fromhex(
    "637c777bf26b6fc53001672bfed7ab76"
    "ca82c97dfa5947f0add4a2af9ca472c0"
    "b7fd9326363ff7cc34a5e5f171d83115"
    "04c723c31896059a071280e2eb27b275"
    "09832c1a1b6e5aa0523bd6b329e32f84"
    "53d100ed20fcb15b6acbbe394a4c58cf"
    "d0efaafb434d338545f9027f503c9fa8"
    "51a3408f929d38f5bcb6da2110fff3d2"
    "cd0c13ec5f974417c4a77e3d645d1973"
    "60814fdc222a908846eeb814de5e0bdb"
    "e0323a0a4906245cc2d3ac629195e479"
    "e7c8376d8dd54ea96c56f4ea657aae08"
    "ba78252e1ca6b4c6e8dd741f4bbd8b8a"
    "703eb5664803f60e613557b986c11d9e"
    "e1f8981169d98e949b1e87e9ce5528df"
    "8ca1890dbfe6426841992d0fb054bb16"
)

RCON = (0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36)

ROUNDS = 10


def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def sub_word(word):
    return bytes(SBOX[b] for b in word)


def rot_word(word):
    return word[1:] + word[:1]


def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


def expand_key(key):
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")
    words = [bytes(key[4 * i:4 * i + 4]) for i in range(4)]
    for i in range(4, 4 * (ROUNDS + 1)):
        temp = words[i - 1]
        if i % 4 == 0:
            temp = sub_word(rot_word(temp))
            temp = bytes([temp[0] ^ RCON[i // 4 - 1]]) + temp[1:]
        words.append(xor_bytes(words[i - 4], temp))
    return words


def round_keys(key):
    words = expand_key(key)
    return [b"".join(words[4 * r:4 * r + 4]) for r in range(ROUNDS + 1)]


def next_round_key(round_key, rcon):
    words = [round_key[4 * i:4 * i + 4] for i in range(4)]
    temp = sub_word(rot_word(words[3]))
    temp = bytes([temp[0] ^ rcon]) + temp[1:]
    result = []
    previous = temp
    for word in words:
        previous = xor_bytes(word, previous)
        result.append(previous)
    return b"".join(result)


# STATE TRANSFORMS
# The state is kept as the 16 input bytes, so byte r + 4c is row r of column c.

def sub_bytes(state):
    return [SBOX[b] for b in state]


def shift_rows(state):
    return [state[r + 4 * ((c + r) % 4)] for c in range(4) for r in range(4)]


def mix_columns(state):
    result = []
    for c in range(4):
        a0, a1, a2, a3 = state[4 * c:4 * c + 4]
        result += [
            xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3),
        ]
    return result


def add_round_key(state, round_key):
    return [a ^ b for a, b in zip(state, round_key)]


def encrypt_with_round_keys(keys, block):
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    state = add_round_key(list(block), keys[0])
    for round_number in range(1, ROUNDS):
        state = sub_bytes(state)
        state = shift_rows(state)
        state = mix_columns(state)
        state = add_round_key(state, keys[round_number])
    state = sub_bytes(state)
    state = shift_rows(state)
    state = add_round_key(state, keys[ROUNDS])
    return bytes(state)


def encrypt(key, block):
    return encrypt_with_round_keys(round_keys(key), block)


# The lane stores round keys 0 to 9 only and derives key 10 from key 9.
def lane_round_keys(key):
    stored = round_keys(key)[:ROUNDS]
    return stored + [next_round_key(stored[ROUNDS - 1], RCON[ROUNDS - 1])]
