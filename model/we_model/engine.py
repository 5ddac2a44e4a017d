from collections import namedtuple

from . import gf64, mac, xts

# OPCODES
OP_WRITE = 1
OP_FLUSH = 2
OP_KEY_LOAD = 3
OP_REG_WRITE = 4

# COMPLETION STATUS
STATUS_OK = 0
STATUS_REQUEST_ERROR = 1
STATUS_MEMORY_ERROR = 2

# DOMAINS AND REGISTERS
LAST_DOMAIN = 11
KEYED_DOMAINS = range(1, LAST_DOMAIN + 1)
REG_MAC_BASE = 0x00

# WIDTHS
LINE_BYTES = 64
SLOTS_PER_MAC_LINE = 8
ADDRESS_MASK = (1 << 56) - 1
BYTE_ADDRESS_MASK = (1 << 64) - 1
TAG_MODULUS = 1 << 16

Packet = namedtuple("Packet", "opcode domain addr data")
Completion = namedtuple("Completion", "tag opcode domain status")
Keys = namedtuple("Keys", "data tweak mac hash")
LineResult = namedtuple("LineResult", "tweak ciphertext hash mac")
Outcome = namedtuple("Outcome", "completions memory written unsettled")


def key_load_data(keys):
    payload = keys.data + keys.tweak + keys.mac + keys.hash.to_bytes(8, "little")
    return int.from_bytes(payload.ljust(LINE_BYTES, b"\x00"), "little")


def unpack_keys(data):
    payload = data.to_bytes(LINE_BYTES, "little")
    return Keys(payload[0:16], payload[16:32], payload[32:48], int.from_bytes(payload[48:56], "little"))


def encrypt_line(keys, address, plaintext):
    tweak = xts.tweak_block(keys.tweak, address)
    ciphertext = xts.encrypt_line(keys.data, keys.tweak, address, plaintext)
    hash_value = gf64.line_hash(address, ciphertext, keys.hash)
    return LineResult(tweak, ciphertext, hash_value, mac.line_mac(keys.mac, hash_value, address))


def mac_line_address(mac_base, address):
    return (mac_base + (address // SLOTS_PER_MAC_LINE) * LINE_BYTES) & BYTE_ADDRESS_MASK


class Engine:

    def __init__(self, memory=None):
        self.initial = dict(memory or {})
        self.image = dict(self.initial)
        self.keys = {}
        self.mac_base = {domain: 0 for domain in KEYED_DOMAINS}
        self.packets = 0
        self.completions = []
        self.data_lines = set()
        self.mac_lines = set()
        self.last_updater = {}
        self.unflushed_data = set()
        self.unflushed_mac = set()

    def line(self, byte_address):
        return self.image.get(byte_address, bytes(LINE_BYTES))

    def complete(self, tag, packet, status):
        self.completions.append(Completion(tag, packet.opcode, packet.domain, status))

    def accept(self, packet):
        if not 0 <= packet.opcode < 16 or not 0 <= packet.domain < 16:
            raise ValueError("opcode and domain are 4 bits")
        if not 0 <= packet.addr <= ADDRESS_MASK or not 0 <= packet.data < (1 << 512):
            raise ValueError("address is 56 bits and data 512 bits")
        tag = self.packets % TAG_MODULUS
        self.packets += 1

        if packet.opcode == OP_WRITE:
            self.write(tag, packet)
        elif packet.opcode == OP_FLUSH:
            self.flush(tag, packet)
        elif packet.opcode == OP_KEY_LOAD:
            if packet.domain in KEYED_DOMAINS:
                self.keys[packet.domain] = unpack_keys(packet.data)
                self.complete(tag, packet, STATUS_OK)
            else:
                self.complete(tag, packet, STATUS_REQUEST_ERROR)
        elif packet.opcode == OP_REG_WRITE:
            if packet.domain in KEYED_DOMAINS and packet.addr & 0xFF == REG_MAC_BASE:
                self.mac_base[packet.domain] = packet.data & BYTE_ADDRESS_MASK & ~0x3F
                self.complete(tag, packet, STATUS_OK)
            else:
                self.complete(tag, packet, STATUS_REQUEST_ERROR)
        else:
            self.complete(tag, packet, STATUS_REQUEST_ERROR)

    def write(self, tag, packet):
        plaintext = packet.data.to_bytes(LINE_BYTES, "little")
        data_address = packet.addr * LINE_BYTES

        if packet.domain == 0:
            self.store_data(data_address, plaintext)
            return
        if packet.domain not in self.keys:
            self.complete(tag, packet, STATUS_REQUEST_ERROR)
            return

        result = encrypt_line(self.keys[packet.domain], packet.addr, plaintext)
        self.store_data(data_address, result.ciphertext)

        # MAC merge
        mac_address = mac_line_address(self.mac_base[packet.domain], packet.addr)
        if mac_address in self.data_lines:
            raise ValueError("MAC line %#x is also a data line, so its order is free" % mac_address)
        slot = packet.addr % SLOTS_PER_MAC_LINE
        content = bytearray(self.line(mac_address))
        content[8 * slot:8 * slot + 8] = mac.slot_bytes(result.mac)
        self.image[mac_address] = bytes(content)
        self.mac_lines.add(mac_address)
        self.last_updater[mac_address] = packet.domain
        self.unflushed_mac.add(mac_address)

    def store_data(self, byte_address, content):
        if byte_address in self.mac_lines:
            raise ValueError("data line %#x is also a MAC line, so its order is free" % byte_address)
        self.image[byte_address] = content
        self.data_lines.add(byte_address)
        self.unflushed_data.add(byte_address)

    # A MAC line is known to be in memory only after a FLUSH of the domain that updated it last,
    # because an eviction between updates can clear the shared mark of its cache entry.
    def flush(self, tag, packet):
        if packet.domain > LAST_DOMAIN:
            self.complete(tag, packet, STATUS_REQUEST_ERROR)
            return
        self.unflushed_data.clear()
        covered = {line for line in self.unflushed_mac if self.last_updater[line] == packet.domain}
        self.unflushed_mac -= covered
        self.complete(tag, packet, STATUS_OK)

    def outcome(self):
        written = self.data_lines | self.mac_lines
        unsettled = self.unflushed_data | self.unflushed_mac
        return Outcome(list(self.completions), dict(self.image), written, unsettled)


def run(packets, memory=None):
    engine = Engine(memory)
    for packet in packets:
        engine.accept(packet)
    return engine.outcome()
