"""Map of the spare groups over the die: macros grey, standard cells light, spares by kind.

usage: spare_map.py FINAL.def OUT.png [um_per_pixel]
Groups that hold flops are drawn red, groups without flops blue, the patch's spares green.
"""

import re
import struct
import sys
import zlib


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    def_path, out_path = sys.argv[1:3]
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 2.7
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width = int(die[2] / units / scale) + 1
    height = int(die[3] / units / scale) + 1
    pixels = bytearray([0] * (width * height * 3))

    def paint(x, y, colour, size=1):
        px = int(x / units / scale)
        py = height - 1 - int(y / units / scale)
        for dx in range(-size, size + 1):
            for dy in range(-size, size + 1):
                if 0 <= px + dx < width and 0 <= py + dy < height:
                    index = ((py + dy) * width + px + dx) * 3
                    pixels[index:index + 3] = bytes(colour)

    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    used = set()
    for block in nets.split(";"):
        name = re.match(r"\s*- (\S+)", block)
        if name and name.group(1).startswith("m1_"):
            used.update(re.findall(r"\( (spare_\S+) \S+ \)", block.split("+ ROUTED")[0]))
    spares = []
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", components):
        name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
        if master.startswith("sky130_sram"):
            size = (479.78, 397.5) if "1kbyte" in master else (683.1, 416.54)
            for sx in range(0, int(size[0] * units), int(scale * units)):
                for sy in range(0, int(size[1] * units), int(scale * units)):
                    paint(x + sx, y + sy, (90, 90, 90), 0)
        elif name.startswith("spare_"):
            spares.append((name, x, y))
        elif not re.search(r"__(fill|decap|tapvpwrvgnd)_", master):
            paint(x, y, (60, 60, 60), 0)
    flop_groups = {re.match(r"(spare_g\d+)_", name).group(1) for name, x, y in spares if "_flop" in name}
    for name, x, y in spares:
        group = re.match(r"(spare_g\d+)_", name).group(1)
        colour = (60, 220, 60) if name in used else (230, 60, 60) if group in flop_groups else (70, 130, 255)
        paint(x, y, colour, 1)
    write_png(out_path, pixels, width, height)
    print(f"{len(spares)} spares in {len({re.match(r'(spare_g[0-9]+)_', n).group(1) for n, x, y in spares})} groups, "
          f"{len(used)} joined by the patch; {width} by {height} pixels")


if __name__ == "__main__":
    main()
