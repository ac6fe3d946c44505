import argparse
import hashlib
import shutil
import sys

from gds_hash import masked_hash


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("recorded")
    parser.add_argument("start", nargs="?")
    args = parser.parse_args()

    records = {}
    with open(args.recorded) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            records[row["level"]] = row
    if args.level not in records:
        sys.exit(f"eco start: FAIL no recorded release database of {args.level} in {args.recorded}")
    record = records[args.level]

    def_hash = file_hash(args.def_file)
    gds_hash, dated = masked_hash(args.gds_file)
    failed = []
    if def_hash != record["def_sha256"]:
        failed.append(f"DEF {def_hash[:8]}... against {record['def_sha256'][:8]}...")
    if gds_hash != record["gds_masked_sha256"]:
        failed.append(f"GDS {gds_hash[:8]}... against {record['gds_masked_sha256'][:8]}... (dates masked)")
    if failed:
        print(f"eco start: FAIL {args.level} is not the database of release {record['release']} "
              f"({record['layout']}): {', '.join(failed)}")
        sys.exit(1)
    if args.start:
        shutil.copyfile(args.def_file, args.start)
    print(f"eco start: PASS {args.level} is the database of release {record['release']} ({record['layout']}), "
          f"DEF {def_hash[:8]}..., GDS {gds_hash[:8]}... with {dated} dates masked")


if __name__ == "__main__":
    main()
