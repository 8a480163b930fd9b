import re
import sys

source, target, port = sys.argv[1:]
text = open(source).read()

# port list of the top module
start = text.index("(")
end = text.index(");", start)
names = [name.strip() for name in text[start + 1:end].split(",")]
if port not in names:
    sys.exit(f"{source}: the top has no port {port}")
names.remove(port)
text = text[:start + 1] + ",\n    ".join(names) + text[end:]

# the port's drivers stay on a wire that nothing reads
pattern = rf"^(\s*)output(\s*\[[^\]]*\])?\s+{re.escape(port)}\s*;"
text, count = re.subn(pattern, rf"\1wire\2 {port};", text, count=1, flags=re.MULTILINE)
if count != 1:
    sys.exit(f"{source}: no output declaration of {port}")

open(target, "w").write(text)
