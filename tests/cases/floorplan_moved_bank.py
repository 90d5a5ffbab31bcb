# Bad input for the floorplan check: a placed DEF with waveform bank 2 lifted by 100 um, out of the south row
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
pattern = re.compile(r"^(\s*- u_core\\?\.u_waveform_store\\?\.u_bank2\\?\.u_sram \S+ \+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \))", re.M)
text, count = pattern.subn(lambda found: found.group(1) + str(int(found.group(2)) + 100 * units) + found.group(3), text)
if count != 1:
    sys.exit(f"{source}: {count} places of waveform bank 2, one expected")
open(target, "w").write(text)
