from . import aes

ADDRESS_BYTES = 7
MAC_BYTES = 7
SLOT_BYTES = 8


def mac_block(hash_value, address):
    return hash_value.to_bytes(8, "little") + b"\x00" + address.to_bytes(ADDRESS_BYTES, "little")


def line_mac(key_mac, hash_value, address):
    return int.from_bytes(aes.encrypt(key_mac, mac_block(hash_value, address))[:MAC_BYTES], "little")


def slot_bytes(mac):
    return mac.to_bytes(MAC_BYTES, "little") + b"\x00"
