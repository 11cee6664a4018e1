# ==========================================================================
# mutate.py  GDS cut off after its first half
# ==========================================================================

import os
import sys

source, target = sys.argv[1:3]
size = os.path.getsize(source) // 2
with open(source, "rb") as reader, open(target, "wb") as writer:
    writer.write(reader.read(size))
print("mutate: first %d bytes of %s kept" % (size, source))
