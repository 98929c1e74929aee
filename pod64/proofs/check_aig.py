import sys

# Prints the bad-state properties of an AIGER file that are not the constant 0, and the constraint count.
lines = open(sys.argv[1], "rb").read().split(b"\n")
header = lines[0].split()
latches, outputs = int(header[3]), int(header[4])
bad = int(header[6]) if len(header) > 6 else 0
constraints = int(header[7]) if len(header) > 7 else 0
if bad == 0:
    literals = [int(lines[1 + latches + k].split()[0]) for k in range(outputs)]
else:
    literals = [int(lines[1 + latches + outputs + k].split()[0]) for k in range(bad)]
open_properties = [k for k, literal in enumerate(literals) if literal != 0]
print(f"{sys.argv[1]}: {len(literals)} properties, {constraints} constraints, {latches} latches left, "
      f"not constant 0: {open_properties if open_properties else 'none'}")
