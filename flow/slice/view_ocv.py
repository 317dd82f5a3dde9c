"""Slice timing views with the slice's own OCV.

Usage: view_ocv.py RAW_LIB BOUNDARY EARLY LATE LATE_LIB EARLY_LIB

RAW_LIB is the model that write_timing_model wrote, BOUNDARY the figures that
flow/slice/timing_model.tcl measured in the same session: for each output the
earliest and latest arrival from the clock pin, and for each input the hold
and setup slack of a signal that arrives with the clock edge. EARLY and LATE
are the derates that the top applies to every cell arc.

Both views get setup and hold arcs equal to the slice's own requirements. The
late view's clock-to-output tables are shifted so that the latest arrival at
the model's first load, derated late by the top, equals the slice's own; the
early view's so that the earliest, derated early, does. The top reads the late
view for setup and the early one for hold.
"""

import re
import sys


def fail(message):
    print(f"view_ocv: FAIL {message}")
    sys.exit(1)


def shift_values(text, offset):
    return ",".join(f"{float(value) + offset:.5f}" for value in text.split(","))


def main():
    if len(sys.argv) != 7:
        fail("usage: view_ocv.py RAW_LIB BOUNDARY EARLY LATE LATE_LIB EARLY_LIB")
    raw_path, boundary_path, early, late, late_path, early_path = sys.argv[1:]
    early, late = float(early), float(late)

    # Read the measured figures
    period = None
    outputs, inputs = {}, {}
    for line in open(boundary_path):
        fields = line.split()
        if fields[0] == "period":
            period = float(fields[1])
            continue
        if len(fields) != 4 or fields[0] not in ("input", "output") or fields[2] not in ("min", "max"):
            fail(f"unparsed line in {boundary_path}: {line.strip()}")
        kind, name, delay, value = fields
        (outputs if kind == "output" else inputs).setdefault(name, {})[delay] = float(value)
    if period is None:
        fail(f"no period in {boundary_path}")

    text = open(raw_path).read()
    views = {"late": [], "early": []}
    position = 0
    counts = {"output": 0, "setup": 0, "hold": 0}
    pin_pattern = re.compile(r'pin\("([^"]+)"\) \{\n(.*?)\n    \}\n', re.S)
    for match in pin_pattern.finditer(text):
        name, body = match.groups()
        for view in views:
            views[view].append(text[position:match.start(2)])
        position = match.end(2)

        # Clock-to-output arcs
        if "timing_type : rising_edge;" in body:
            figures = outputs.get(name)
            if not figures or "min" not in figures or "max" not in figures:
                fail(f"no measured arrival for output {name}")
            first = [float(value) for value in re.findall(r'cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("([-\d.eE]+)', body)]
            if len(first) != 2:
                fail(f"output {name} has no cell_rise and cell_fall tables")
            for view, target, base in (("late", figures["max"] / late, max(first)),
                                       ("early", figures["min"] / early, min(first))):
                offset = target - base
                views[view].append(re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\(")([^"]*)',
                                          lambda m: m.group(1) + shift_values(m.group(2), offset), body))
            counts["output"] += 1
            continue

        # Setup and hold arcs, both views alike
        if "timing_type : setup_rising;" in body or "timing_type : hold_rising;" in body:
            figures = inputs.get(name)
            if not figures or "min" not in figures or "max" not in figures:
                fail(f"no measured slack for input {name}")
            required = {"hold_rising": -figures["min"], "setup_rising": period - figures["max"]}

            def set_check(group):
                kind = re.search(r"timing_type : (\w+);", group.group(0)).group(1)
                value = f"{required[kind]:.5f}"
                counts["setup" if kind == "setup_rising" else "hold"] += 1
                return re.sub(r'values\("[-\d.eE]+"\)', f'values("{value}")', group.group(0))

            body = re.sub(r"timing\(\) \{\s*related_pin : \"clk\";\s*timing_type : (?:setup|hold)_rising;.*?\n      \}",
                          set_check, body, flags=re.S)
        for view in views:
            views[view].append(body)
    for view in views:
        views[view].append(text[position:])

    if counts["output"] != len(outputs) or counts["setup"] == 0 or counts["hold"] == 0:
        fail(f"rewrote {counts['output']} of {len(outputs)} outputs, {counts['setup']} setup and "
             f"{counts['hold']} hold arcs")
    late_text = "".join(views["late"])
    early_text = "".join(views["early"])
    early_text = re.sub(r"(library\s*\(\s*)(\w+)", r"\1\2_min", early_text, count=1)
    open(late_path, "w").write(late_text)
    open(early_path, "w").write(early_text)
    print(f"view_ocv: {counts['output']} outputs, {counts['setup']} setup and {counts['hold']} hold arcs "
          f"rewritten into {late_path} and {early_path}")


if __name__ == "__main__":
    main()
