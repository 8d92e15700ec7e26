import sys

path = sys.argv[1]
with open(path) as spef:
    lines = spef.readlines()

# FIRST NET
start = next(index for index, line in enumerate(lines) if line.startswith("*D_NET "))
end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))

# Section and its trailing blank line
if end + 1 < len(lines) and not lines[end + 1].strip():
    end += 1

net = lines[start].split()[1]
names = dict(line.split()[:2] for line in lines[:start] if line.startswith("*") and line[1:2].isdigit())
del lines[start:end + 1]
with open(path, "w") as spef:
    spef.writelines(lines)
print(f"removed the parasitics of net {names.get(net, net)} from {path}")
