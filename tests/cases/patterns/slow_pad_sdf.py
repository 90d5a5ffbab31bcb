# A copy of a layout's SDF with one output pad slowed past the strobe: slow_pad_sdf.py IN.sdf OUT.sdf INSTANCE NS
import re
import sys

source, target, instance, delay = sys.argv[1:5]
text = open(source).read()
escaped = re.escape(instance.replace(".", "\\."))
cell = re.search(rf"\(INSTANCE {escaped}\)\s*\(DELAY\s*\(ABSOLUTE\s*\(IOPATH c2p pad [^\n]*\)", text)
if not cell:
    sys.exit(f"{source}: no IOPATH c2p pad of {instance}")
line = re.search(r"\(IOPATH c2p pad [^\n]*\)", cell.group())
slow = f"(IOPATH c2p pad ({delay}::{delay}) ({delay}::{delay}))"
start = cell.start() + line.start()
open(target, "w").write(text[:start] + slow + text[start + len(line.group()):])
print(f"{instance}: c2p to pad {delay} ns in {target}")
