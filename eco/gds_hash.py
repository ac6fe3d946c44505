import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the modification and access dates of the library and of each structure.
DATED_RECORDS = {0x0102, 0x0502}


def masked_hash(path):
    """SHA-256 of a GDS stream with the dates of its library and structure records set to zero."""
    digest = hashlib.sha256()
    dated = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"gds_hash: {path} ends inside a record header at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"gds_hash: {path} has a bad record length {length} at byte {offset}")
        chunk = data[offset:offset + length]
        if record in DATED_RECORDS:
            chunk = chunk[:4] + bytes(length - 4)
            dated += 1
        digest.update(chunk)
        offset += length
        if record == 0x0400:
            break
    return digest.hexdigest(), dated


if __name__ == "__main__":
    for path in sys.argv[1:]:
        value, dated = masked_hash(path)
        print(f"{value}  {path}  ({dated} dated records masked)")
