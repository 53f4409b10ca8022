# expect: valid=x
# The enc_valid register holds its own output, so the core reset never reaches it.
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
cell = re.search(r"(\\u_bit_packer\.enc_valid_q\s*\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\(([^)]*)\))", text)
if not cell:
    sys.exit("reset_xcheck_valid_unreset: no enc_valid register in " + source)
text = text[:cell.start()] + cell.group(1) + cell.group(4) + cell.group(3) + text[cell.end():]
open(target, "w").write(text)
