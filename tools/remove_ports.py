# ------------------------------------------------------------------------------
# remove_ports.py  Copy of a netlist without some top outputs
# ------------------------------------------------------------------------------
#
# python3 tools/remove_ports.py IN.v OUT.v [PORT..]
# Each named output of lathe_ras becomes an inner wire of the same width.

import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()

start = text.index("module lathe_ras")
header_end = text.index(";", start)
header = text[start:header_end]
body_end = text.index("endmodule", header_end)
body = text[header_end:body_end]

for port in ports:
    name = re.escape(port)
    header, count = re.subn(r"\s*\\?" + name + r"\s*,|,\s*\\?" + name + r"\s*(?=\))", "", header, count=1)
    if count != 1:
        sys.exit(f"remove_ports: {port} is not in the port list of lathe_ras")
    body, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + name + r"\s*;", r"wire\1 " + port + ";", body, count=1)
    if count != 1:
        sys.exit(f"remove_ports: {port} has no output declaration")

open(target, "w").write(text[:start] + header + body + text[body_end:])
