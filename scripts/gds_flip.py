"""Copy a GDS stream with one bit of the last XY record's coordinates flipped."""
import sys

data = bytearray(open(sys.argv[1], "rb").read())
position = 0
last_xy = None
while position + 4 <= len(data):
    length = int.from_bytes(data[position:position + 2], "big")
    if length < 4:
        break
    if data[position + 2] == 0x10 and length > 4:
        last_xy = position
    position += length
if last_xy is None:
    sys.exit("no XY record in " + sys.argv[1])
data[last_xy + 7] ^= 1
open(sys.argv[2], "wb").write(data)
