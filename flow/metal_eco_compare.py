#!/usr/bin/env python3
# Metal-only ECO: base and ECO DEF compared net by net
import sys


# Split a DEF into its text outside NETS and VIAS, its vias and its nets
def read_def(path):
    outside = []
    vias = {}
    nets = {}
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("NETS "):
                    section = "NETS"
                    outside.append("NETS count\n")
                    continue
                if line.startswith("VIAS "):
                    section = "VIAS"
                    outside.append("VIAS count\n")
                    continue
                outside.append(line)
                continue
            if line.startswith("END " + section):
                outside.append(line)
                section = None
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = statement[0].split()[1]
                table = nets if section == "NETS" else vias
                if name in table:
                    raise SystemExit(f"compare: {path} has {name} twice")
                table[name] = "".join(statement)
                statement = []
    if section is not None or statement:
        raise SystemExit(f"compare: {path} ends inside {section}")
    return outside, vias, nets


# Wiring part of a net statement
def routing(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


base_path, eco_path, scratch_path, nets_path, report_path = sys.argv[1:6]
print(f"compare: reading {base_path}")
base_outside, base_vias, base_nets = read_def(base_path)
print(f"compare: reading {eco_path}")
eco_outside, eco_vias, eco_nets = read_def(eco_path)
print(f"compare: reading {scratch_path}")
scratch_outside, scratch_vias, scratch_nets = read_def(scratch_path)
with open(nets_path) as stream:
    edited = [line.strip() for line in stream if line.strip()]
if not edited:
    raise SystemExit(f"compare: {nets_path} lists no net")

# The DEF names nets without the database's escapes
edited_def = {name.replace("\\[", "[").replace("\\]", "]") for name in edited}
edited_def |= set(edited)

faults = []

# Everything but the nets and vias: cells, pins, supply wiring, rows
if base_outside != eco_outside:
    different = sum(1 for a, b in zip(base_outside, eco_outside) if a != b)
    different += abs(len(base_outside) - len(eco_outside))
    faults.append(f"{different} lines differ outside NETS and VIAS (cells, pins, supply wiring)")

# Vias may only be added
for name, text in base_vias.items():
    if eco_vias.get(name) != text:
        faults.append(f"via {name} changed or removed")
added_vias = sorted(set(eco_vias) - set(base_vias))

# Nets: every net that was not edited keeps its statement exactly
same = 0
changed = []
for name, text in base_nets.items():
    if name not in eco_nets:
        faults.append(f"net {name} removed")
    elif eco_nets[name] == text:
        same += 1
    else:
        changed.append(name)
new = sorted(set(eco_nets) - set(base_nets))
for name in changed + new:
    if name not in edited_def:
        faults.append(f"net {name} changed but was not edited")
missing = sorted(name for name in edited if name not in changed and name not in new
                 and name.replace("\\[", "[").replace("\\]", "]") not in changed)
for name in missing:
    faults.append(f"edited net {name} is unchanged in the DEF")

# Edited nets: wired exactly as the router left them in the scratch block
spliced = 0
for name in changed + new:
    if name not in scratch_nets:
        faults.append(f"edited net {name} is not in the scratch block")
    elif routing(eco_nets[name]) != routing(scratch_nets[name]):
        faults.append(f"edited net {name} is wired otherwise than the router left it")
    else:
        spliced += 1

lines = [
    f"base nets            {len(base_nets)}",
    f"ECO nets             {len(eco_nets)}",
    f"identical            {same}",
    f"changed              {len(changed)}",
    f"new                  {len(new)}",
    f"edited (listed)      {len(edited)}",
    f"as routed (scratch)  {spliced}",
    f"vias added           {len(added_vias)}",
    f"cells, pins, supply  {'identical' if base_outside == eco_outside else 'DIFFER'}",
]
for name in changed + new:
    lines.append(f"rerouted  {name}")
lines.extend(f"FAULT  {fault}" for fault in faults)
lines.append("compare: FAIL" if faults else "compare: PASS")
with open(report_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
