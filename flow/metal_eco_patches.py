"""Metal-only ECO: refuse a change whose patches reach beyond rtl/ and tb/."""
import pathlib
import re
import sys

ALLOWED = {"rtl.patch": "rtl/", "tb.patch": "tb/"}
HEADER = re.compile(r"^(--- |\+\+\+ |diff |rename (from|to) |copy (from|to) |Binary files )")

change = pathlib.Path(sys.argv[1])
faults = []
for patch in sorted(change.glob("*.patch")):
    if patch.name not in ALLOWED:
        faults.append(f"{patch.name}: the stage applies rtl.patch and tb.patch alone")
        continue
    folder = ALLOWED[patch.name]
    paths = []
    for number, line in enumerate(patch.read_text().splitlines(), 1):
        if not HEADER.match(line):
            continue
        if line.startswith(("--- ", "+++ ")):
            path = line[4:].split("\t")[0].strip()
            if path == "/dev/null":
                continue
            if not path.startswith(("a/", "b/")):
                faults.append(f"{patch.name}:{number}: {path} is not in a/ or b/ form for patch -p1")
                continue
            path = path[2:]
        elif line.startswith(("rename ", "copy ")):
            path = line.split(" ", 2)[2].strip()
        elif line.startswith("diff --git "):
            parts = line.split()
            path = parts[-1][2:] if len(parts) == 4 and parts[-1].startswith("b/") else None
            if path is None:
                faults.append(f"{patch.name}:{number}: unread header {line}")
                continue
        else:
            faults.append(f"{patch.name}:{number}: {line.split()[0]} lines are not taken")
            continue
        if ".." in pathlib.PurePosixPath(path).parts or not path.startswith(folder):
            faults.append(f"{patch.name}:{number}: {path} is outside {folder}")
        paths.append(path)
    if not paths:
        faults.append(f"{patch.name}: no file header found")
    for path in sorted(set(paths)):
        print(f"metal eco: {patch.name} changes {path}")

if faults:
    print("\n".join(faults))
    sys.exit(f"metal eco: {len(faults)} faults in the change's patches, nothing applied")
