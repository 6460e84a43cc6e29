#!/usr/bin/env python3
"""Copy of a flat netlist with one output port turned into an inner wire, for the equivalence job."""
import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header_end = text.index(");")
header = re.sub(r"\s*\b%s\b\s*,?" % re.escape(port), "", text[:header_end], count=1)
header = re.sub(r",\s*$", "", header)
body, count = re.subn(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port,
                      text[header_end:], count=1, flags=re.M)
if count != 1 or header == text[:header_end]:
    sys.exit(f"remove_port: no output port {port} in {source}")
open(target, "w").write(header + body)
