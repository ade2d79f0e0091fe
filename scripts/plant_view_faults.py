import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])

# SETUP ARC TAKEN OUT
library = folder / "uplink_converter_SS.lib"
text = library.read_text()
start = text.index('\n    pin("cpri_rx_data[5]")')
end = text.index("\n    pin(", start + 1)
arc = re.compile(r'\n      timing\(\) \{\n        related_pin : "cpri_clk";\n        timing_type : setup_rising;.*?\n      \}',
                 re.S)
match = arc.search(text, start, end)
if not match:
    sys.exit("plant_view_faults: no setup arc found at cpri_rx_data[5]")
library.write_text(text[:match.start()] + text[match.end():])
print("plant_view_faults: setup arc of cpri_rx_data[5] taken out of", library)

# LONGEST PATH IN THE MINIMUM VIEW
minimum = folder / "uplink_converter_SS_min.lib"
arcs = []
for view in (library, minimum):
    text = view.read_text()
    start = text.index('\n    pin("pkt_in_ready")')
    end = text.index("\n    pin(", start + 1)
    match = re.compile(r'\n      timing\(\) \{\n        related_pin : "pkt_clk";\n        timing_type : rising_edge;.*?\n      \}',
                       re.S).search(text, start, end)
    if not match:
        sys.exit(f"plant_view_faults: no clock-to-output arc of pkt_in_ready in {view}")
    arcs.append((text, match))
(_, normal), (text, match) = arcs
if normal.group(0) == match.group(0):
    sys.exit("plant_view_faults: the minimum view already has the normal view's arc at pkt_in_ready")
minimum.write_text(text[:match.start()] + normal.group(0) + text[match.end():])
print("plant_view_faults: clock-to-output of pkt_in_ready in", minimum, "replaced by the normal view's")

# PIN MOVED
abstract = folder / "uplink_converter.lef"
text = abstract.read_text()
pin = re.compile(r"(  PIN pkt_in_valid\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", re.S)
match = pin.search(text)
if not match:
    sys.exit("plant_view_faults: pin pkt_in_valid not found in the LEF")
x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
moved = f"{match.group(1)}{x0:g} {y0 + 4.32:g} {x1:g} {y1 + 4.32:g}{match.group(6)}"
abstract.write_text(text[:match.start()] + moved + text[match.end():])
print("plant_view_faults: pin pkt_in_valid moved 4.32 um north in", abstract)
