"""Drop the parameter list from instances of a hardened block in a netlist.

Synthesis keeps the block as a black box and writes its default parameters on each
instance. OpenSTA's netlist reader takes no parameters, and the hardened block has
exactly one set, so the list carries nothing.
"""
import re
import sys

block, path = sys.argv[1], sys.argv[2]
text = open(path).read()
pattern = re.compile(r"\b%s #\(.*?\n  \) " % re.escape(block), re.S)
text, count = pattern.subn(block + " ", text)
if count == 0:
    sys.exit("no instance of %s with parameters in %s" % (block, path))
open(path, "w").write(text)
print("%s: %d instances of %s without parameters" % (path, count, block))
