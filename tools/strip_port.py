import re
import sys

source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit(f"{source}: no port {port} in the module header")
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

# the port becomes an inner wire, so its drivers stay and nothing reads them
text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

with open(target, "w") as handle:
    handle.write(text)
