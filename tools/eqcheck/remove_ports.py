"""Drop output ports from a netlist's top module, leaving each as a plain wire.

Usage: remove_ports.py TOP NETLIST OUT PORT...
The module header may list its ports one a line or several a line.
"""
import re
import sys

top, source, out, *ports = sys.argv[1:]
text = open(source).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"remove_ports: no module {top} in {source}")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in ports if port not in names]
if missing:
    sys.exit(f"remove_ports: {', '.join(missing)} not among the ports of {top}")
kept = ", ".join(name for name in names if name not in ports)
start, end = header.span(1)
text = text[:start] + kept + text[end:]

body_start = header.end()
body_end = text.index("endmodule", body_start)
body = text[body_start:body_end]
for port in ports:
    body, count = re.subn(r"(^\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {port} in {top}")
text = text[:body_start] + body + text[body_end:]

with open(out, "w") as handle:
    handle.write(text)
