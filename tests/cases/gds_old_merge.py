# The slice's GDS read over the kit's, as the flow merged it before: every
# kit cell that the slice carries takes its shapes twice. The joined stream
# appends the kit's structures to the slice's records, so that the names
# they share are defined twice in the file.
import argparse
import struct

import klayout.db as db

ENDLIB, BGNSTR, ENDSTR = 0x04, 0x05, 0x07


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    while position < len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        yield kind, data[position:position + length]
        position += length
        if kind == ENDLIB:
            return


parser = argparse.ArgumentParser()
parser.add_argument("--kit", action="append", required=True)
parser.add_argument("--partition", required=True)
parser.add_argument("--merged", required=True)
parser.add_argument("--joined", required=True)
args = parser.parse_args()

layout = db.Layout()
for path in args.kit + [args.partition]:
    layout.read(path)
layout.write(args.merged)

structures, inside = [], False
for kind, record in records(args.kit[0]):
    inside = inside or kind == BGNSTR
    if inside:
        structures.append(record)
    inside = inside and kind != ENDSTR
with open(args.joined, "wb") as stream:
    for kind, record in records(args.partition):
        if kind == ENDLIB:
            stream.write(b"".join(structures))
        stream.write(record)
