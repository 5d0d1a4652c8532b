import re
import sys

# skip one flop of a chain: its successor's scan input moves to its
# predecessor's output, so the chain is one flop short and of the other polarity
netlist, chains, chain, position, broken = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]

members = []
current = None
with open(chains) as channel:
    for line in channel:
        fields = line.split()
        if fields and fields[0] == "chain":
            current = int(fields[1])
        elif fields and current == chain:
            members.append(fields[0].replace("\\", ""))
before, after = members[position - 1], members[position + 1]

with open(netlist) as channel:
    text = channel.read()


def instance(name):
    pattern = re.compile(r"(SDFH\w+\s+\\?" + re.escape(name) + r"\s+\()(.*?)(\);)", re.S)
    match = pattern.search(text)
    if match is None:
        sys.exit(f"no scan flop {name} in {netlist}")
    return match


source = re.search(r"\.QN\(([^()]*)\)", instance(before).group(2)).group(1)
target = instance(after)
pins = re.sub(r"\.SI\([^()]*\)", f".SI({source})", target.group(2))
text = text[:target.start(2)] + pins + text[target.end(2):]

with open(broken, "w") as channel:
    channel.write(text)
print(f"chain {chain}: {after} now follows {before}, skipping {members[position]}")
