"""Digests of routed layouts, for comparing a rebuild with a release.

Usage: python3 scripts/layout_digest.py NAME=FOLDER ...

Prints one line for each NAME: the SHA-256 of FOLDER/final.def, and the SHA-256 of the
records of FOLDER/final.gds with the dates of BGNLIB and BGNSTR records left out, which
change at every write. Exits 2 on a missing or unreadable file.
"""

import hashlib
import sys

from gds_compare import DATE_BYTES, DATED, records


def gds_digest(path):
    digest = hashlib.sha256()
    for kind, body in records(path):
        if kind in DATED:
            body = body[DATE_BYTES:]
        digest.update(bytes([kind]) + len(body).to_bytes(4, "big") + body)
    return digest.hexdigest()


def main():
    if len(sys.argv) < 2 or any("=" not in argument for argument in sys.argv[1:]):
        print(__doc__.strip().splitlines()[2])
        return 2
    for argument in sys.argv[1:]:
        name, folder = argument.split("=", 1)
        try:
            with open(f"{folder}/final.def", "rb") as stream:
                def_digest = hashlib.sha256(stream.read()).hexdigest()
            layout_digest = gds_digest(f"{folder}/final.gds")
        except (OSError, ValueError) as error:
            print(f"ERROR {error}")
            return 2
        print(f"{name} def {def_digest} gds {layout_digest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
