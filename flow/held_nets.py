"""Compare the wiring of every net between two DEF files, except the nets listed as touched."""
import re
import sys


def nets(path):
    """Each regular net's text in the NETS section, by name."""
    found = {}
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"held nets: no NETS section in {path}")
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*- (\S+)", block, re.M)
        if match:
            found[match.group(1)] = re.sub(r"\s+", " ", block[match.end():]).strip()
    if not found:
        sys.exit(f"held nets: no net read from {path}")
    return found


before_path, after_path, touched_path = sys.argv[1:4]
before = nets(before_path)
after = nets(after_path)
with open(touched_path) as handle:
    touched = {line.strip() for line in handle if line.strip()}
if not touched:
    sys.exit("held nets: the list of touched nets is empty")

changed = sorted(name for name in before if name not in touched and after.get(name) != before[name])
for name in changed[:50]:
    print(f"changed {name}")
touched_seen = len([name for name in touched if name in after])
print(f"held nets: {len(before) - len([n for n in touched if n in before])} untouched nets compared, "
      f"{len(changed)} changed; {touched_seen} touched nets routed again")
if changed:
    print("HELD NETS FAIL")
    sys.exit(1)
print("HELD NETS PASS")
