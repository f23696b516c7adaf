#!/usr/bin/env python3
import os
import sys

# One byte in the middle of the copy's GDS inverted, as a rebuild that differs from the
# released base would leave it.
path = sys.argv[1]
data = bytearray(open(path, "rb").read())
if len(data) < 1024:
    sys.exit(f"{path} is too short for a GDS")
middle = len(data) // 2
data[middle] ^= 0xFF
temporary = path + ".fault"
with open(temporary, "wb") as handle:
    handle.write(data)
os.replace(temporary, path)
print(f"byte {middle} of {path} inverted")
