import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: remove_ports.py PORT.. < NETLIST > NETLIST")
ports = set(sys.argv[1:])
text = sys.stdin.read()

header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = [name for name in names if name.split("[")[0].strip() not in ports]
if len(kept) == len(names):
    sys.exit(f"remove_ports: none of {sorted(ports)} is a port")
text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

for port in ports:
    text, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?\\?{re.escape(port)}\b)", r"\1wire\2", text, flags=re.M)
    if count == 0:
        sys.exit(f"remove_ports: no declaration of {port}")
sys.stdout.write(text)
