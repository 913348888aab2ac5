#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eq_netlist.py : netlist copy without the scan outputs
# ------------------------------------------------------------------------------

import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

# The port leaves the header and its declaration becomes a wire
header_end = text.index(";")
header = re.sub(r"\s*\b%s\b,?" % port, "", text[:header_end])
header = re.sub(r",(\s*\))$", r"\1", header)
body = re.sub(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % port, r"\1wire\2 %s;" % port, text[header_end:], flags=re.M)
open(target, "w").write(header + body)
