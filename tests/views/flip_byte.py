"""Copy a file with the byte in its middle inverted."""

import pathlib
import sys

source, target = map(pathlib.Path, sys.argv[1:3])
data = bytearray(source.read_bytes())
middle = len(data) // 2
data[middle] ^= 0xFF
target.write_bytes(data)
print(f"{target}: byte {middle} of {len(data)} inverted")
