"""Metal-only ECO: markers that the edit added to the ECO window."""
import re
import sys

MARKER = re.compile(r"violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n")


def read_markers(path):
    with open(path) as stream:
        text = stream.read()
    markers = {}
    end = 0
    for match in MARKER.finditer(text):
        if text[end:match.start()].strip():
            sys.exit(f"metal eco drc: unread text in {path}: {text[end:match.start()].strip()[:200]}")
        end = match.end()
        kind, sources, *box, layer = match.groups()
        key = (kind, layer, tuple(box))
        markers[key] = sorted(set(sources.split()))
    if text[end:].strip():
        sys.exit(f"metal eco drc: unread text in {path}: {text[end:].strip()[:200]}")
    return markers


# Margin around a marker kept free of routes in the next round (um), the
# widest end-of-line keepout of the technology
KEEPOUT_MARGIN = 0.025

base_file, changed_file, nets_file, report_file = sys.argv[1:5]
keepout_file = sys.argv[5] if len(sys.argv) > 5 else None
base = read_markers(base_file)
changed = read_markers(changed_file)
with open(nets_file) as stream:
    edited = {line.strip() for line in stream if line.strip()}

# Markers that the base does not have, and those on an edited net
added = {key: sources for key, sources in changed.items() if key not in base}
gone = [key for key in base if key not in changed]
on_edited = [key for key, sources in changed.items()
             if any(source.removeprefix("net:") in edited for source in sources)]

lines = [
    f"markers in the window, base: {len(base)}",
    f"markers in the window, changed: {len(changed)}",
    f"markers added by the edit: {len(added)}",
    f"markers gone with the edit: {len(gone)}",
    f"markers on edited nets: {len(on_edited)}",
]
for (kind, layer, box), sources in sorted(added.items()):
    lines.append(f"added: {kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}): {' '.join(sources)}")
for kind, layer, box in sorted(gone):
    lines.append(f"gone: {kind} on {layer} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]})")
with open(report_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
if added and keepout_file:
    with open(keepout_file, "a") as stream:
        for kind, layer, box in sorted(added):
            x_low, y_low, x_high, y_high = (float(value) for value in box)
            stream.write(f"{layer} {x_low - KEEPOUT_MARGIN:.3f} {y_low - KEEPOUT_MARGIN:.3f} "
                         f"{x_high + KEEPOUT_MARGIN:.3f} {y_high + KEEPOUT_MARGIN:.3f}\n")
    print(f"metal eco drc: {len(added)} keepouts added to {keepout_file} for the next round")
if added:
    sys.exit(f"metal eco drc: the edit added {len(added)} markers")
print("metal eco drc: the edit added no marker")
