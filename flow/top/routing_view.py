"""Top's routing view of the slice abstract.

The top blocks M2 to M6 over every slice but for a strip along its pin
edge (flow/top/floorplan.tcl, pin_clearance in flow/top/config.tcl). Inside
that blockage the slice abstract's own obstructions on those layers tell the
router nothing more, but the detailed router sets up every one of them, for
every layer and grid point, in each of its workers over a slice that has nets
(the M7 corridors). The routed slice's abstract holds about 7,500 such
rectangles a slice, and with them the workers spent nearly all their time in
that set-up.

This script rewrites the top's copy of the abstract in place: on M5, which
holds every signal pin, each obstruction is clipped to the pin strip, and one
rectangle covers the rest of the slice, the area that the top's blockage
covers in any case. M2, M3, M4 and M6 are covered whole, the pin strip too.
Left open there, the global router put the climb from an M7 corridor down to
a spine register inside the strip and ran it along on M6 (route run 14), and
the detailed router then shorted those nets to the slice's M5 pins and wires
at its north edge. M1, the pins and every other layer are kept as written.
An M5 obstruction in the strip that overlaps or touches a pin, no wider than
the pin, is that pin's own wire inside the slice. Kept as an obstruction, it left u_slice_0 and
u_slice_4's cfg_valid without an access point once M6 was covered over the
strip (DRT-0073), so it becomes part of the pin in this view; the metal is the
pin's net in the slice's layout. A wider one stays an obstruction, since the
floorplan aligns each pin with the top's M5 tracks (MPL-0005).
The hand-off abstract itself is not touched.

Usage: routing_view.py LEF CONFIG_TCL
"""

import re
import sys

LAYERS = ("M2", "M3", "M4", "M5", "M6")
PIN_LAYERS = ("M5",)


def fail(message):
    print(f"routing_view: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: routing_view.py LEF CONFIG_TCL")
    lef_path, config_path = sys.argv[1:]
    config = open(config_path).read()
    match = re.search(r"^set pin_clearance ([0-9.]+)", config, re.M)
    if not match:
        fail(f"no pin_clearance in {config_path}")
    clearance = float(match.group(1))

    lines = open(lef_path).read().split("\n")
    size = [re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines]
    size = [m for m in size if m]
    if len(size) != 1:
        fail(f"expected one SIZE statement in {lef_path}, found {len(size)}")
    width, height = float(size[0].group(1)), float(size[0].group(2))
    strip = height - clearance

    # M5 pin shapes, and the line of each pin's M5 port layer, where merged wires go
    pin_rects = []
    port_line = {}
    pin = None
    layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        m = re.match(r"PIN\s+(\S+)$", stripped)
        if m:
            pin = m.group(1)
            continue
        if pin is None:
            continue
        if stripped == f"END {pin}":
            pin = None
            continue
        m = re.match(r"LAYER\s+(\S+)\s*;$", stripped)
        if m:
            layer = m.group(1)
            if layer in PIN_LAYERS:
                port_line.setdefault(pin, index)
            continue
        m = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", stripped)
        if m and layer in PIN_LAYERS:
            pin_rects.append((pin, layer, *(float(v) for v in m.groups())))

    def touching_pins(layer, x1, y1, x2, y2):
        return sorted({name for name, pin_layer, a1, b1, a2, b2 in pin_rects
                       if pin_layer == layer and x1 < a2 and a1 < x2 and y1 <= b2 and b1 <= y2})

    def pin_column(name, layer, x1, x2):
        return any(pin_name == name and pin_layer == layer and a1 <= x1 and x2 <= a2
                   for pin_name, pin_layer, a1, b1, a2, b2 in pin_rects)

    merged = {}
    out = []
    in_obs = False
    layer = None
    seen = set()
    kept = dropped = clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs and stripped == "END":
            missing = [name for name in LAYERS if name not in seen]
            for name in missing:
                out.append(f"    LAYER {name} ;")
                out.append(f"     RECT  0 0 {width:g} {strip if name in PIN_LAYERS else height:g} ;")
            in_obs = False
            out.append(line)
            continue
        if not in_obs:
            out.append(line)
            continue
        m = re.match(r"LAYER\s+(\S+)\s*;$", stripped)
        if m:
            layer = m.group(1)
            out.append(line)
            if layer in LAYERS:
                if layer in seen:
                    fail(f"layer {layer} appears twice in the obstructions")
                seen.add(layer)
                out.append(f"     RECT  0 0 {width:g} {strip if layer in PIN_LAYERS else height:g} ;")
            continue
        m = re.match(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", stripped)
        if m:
            if layer not in LAYERS:
                out.append(line)
                kept += 1
                continue
            x1, y1, x2, y2 = (float(v) for v in m.groups())
            if y2 <= strip or layer not in PIN_LAYERS:
                dropped += 1
                continue
            if y1 < strip:
                y1 = strip
                clipped += 1
            owners = touching_pins(layer, x1, y1, x2, y2)
            if len(owners) == 1 and pin_column(owners[0], layer, x1, x2):
                merged.setdefault(owners[0], []).append((layer, x1, y1, x2, y2))
                continue
            out.append(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;")
            kept += 1
            continue
        fail(f"unparsed obstruction line: {stripped}")

    if in_obs:
        fail("obstructions never end")
    if not seen and dropped == 0:
        fail("no obstruction on M2 to M6: not a routed slice abstract")
    # The pins come before the obstructions, so the merged wires go in by line number
    inserts = {}
    for name, rects in merged.items():
        if name not in port_line:
            fail(f"pin {name} has no M5 port to take its wire")
        inserts[port_line[name]] = [f"        RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;" for _, x1, y1, x2, y2 in rects]
    result = []
    for index, line in enumerate(out):
        result.append(line)
        result.extend(inserts.get(index, []))
    with open(lef_path, "w") as handle:
        handle.write("\n".join(result))
    wires = sum(len(rects) for rects in merged.values())
    print(f"routing_view: {lef_path}: M5 covered below y = {strip:g} um, M2-M4 and M6 whole, "
          f"{dropped} obstructions inside it dropped, {clipped} clipped to the pin strip, {kept} kept, "
          f"{wires} touching a pin made part of it ({', '.join(sorted(merged)) or 'none'})")


if __name__ == "__main__":
    main()
