# Four-state check of control outputs after reset

import argparse
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import read_liberty, write_models  # noqa: E402

PROGRESS = "four_state:"

# Control outputs of the top: handshakes, stream framing, responses and the TAP's output.
# Payloads (m_axis_cand_tdata, s_axil_rdata) and the chain ends (scan_out) are data, which
# may be unknown while no transfer is offered on them.
CONTROL_OUTPUTS = {
    "hsd_top": [
        "s_axis_plane_tready",
        "m_axis_cand_tvalid",
        "m_axis_cand_tlast",
        "s_axil_awready",
        "s_axil_wready",
        "s_axil_bvalid",
        "s_axil_bresp",
        "s_axil_arready",
        "s_axil_rvalid",
        "s_axil_rresp",
        "tdo",
    ],
}

# Input levels of an idle host; every other input but clocks and resets is unknown
IDLE_INPUTS = [
    (r"valid$", "1'b0"),
    (r"ready$", "1'b1"),
    (r"^test_mode$", "1'b0"),
    (r"^scan_enable$", "1'b0"),
    (r"^tms$", "1'b1"),
    (r"^tdi$", "1'b0"),
]

RESET_PERIODS = 16
CHECK_FROM_PERIODS = 8
CHECK_AFTER_PERIODS = 48


def say(text):
    print(f"{PROGRESS} {text}", flush=True)


def fail(text):
    print(f"{PROGRESS} FAIL {text}", flush=True)
    sys.exit(1)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def defined_modules(path):
    with open(path) as source:
        return re.findall(r"^\s*module\s+(\w+)", strip_comments(source.read()), flags=re.M)


def read_ports(paths, top):
    """Ports of an ANSI module header: name, direction and width"""
    for path in paths:
        with open(path) as source:
            text = strip_comments(source.read())
        match = re.search(rf"\bmodule\s+{top}\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, flags=re.S)
        if match:
            break
    else:
        fail(f"no file defines the module {top}")
    ports = []
    direction = None
    width = 1
    for item in [part.strip() for part in match.group(2).split(",")]:
        declared = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?"
                                r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)", item)
        if declared:
            direction = declared.group(1)
            width = abs(int(declared.group(2)) - int(declared.group(3))) + 1 if declared.group(2) else 1
            ports.append((declared.group(4), direction, width))
        elif direction is not None and re.fullmatch(r"\w+", item):
            ports.append((item, direction, width))
        else:
            fail(f"cannot read the port declaration {item!r} of {top} in {path}")
    return ports


def elaborate(module, design_path, liberty, models, work):
    """Write a hardened block as Yosys elaborates its RTL"""
    with open(design_path) as source:
        files = json.load(source)["files"]
    output = os.path.join(work, f"{module}_elaborated.v")
    script = os.path.join(work, f"{module}_elaborated.ys")
    with open(script, "w") as target:
        for path in liberty:
            target.write(f"read_liberty -lib {path}\n")
        for path in models:
            target.write(f"read_verilog -sv -lib {path}\n")
        target.write(f"read_slang --top {module} --keep-hierarchy --ignore-assertions {' '.join(files)}\n")
        target.write(f"hierarchy -check -top {module}\nproc\nbwmuxmap\nopt_clean\n")
        target.write(f"write_verilog -noattr {output}\n")
    log = os.path.join(work, f"{module}_elaborated.log")
    with open(log, "w") as target:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=target, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"Yosys could not elaborate {module}, see {log}")
    return output, files


def write_bench(path, top, ports, clocks, resets, control):
    clock_periods = {clock["port"]: float(clock["period_ns"]) for clock in clocks}
    slowest = max(clock_periods.values())
    fastest = min(clock_periods.values())
    release_ns = RESET_PERIODS * slowest + fastest / 4
    check_from_ns = CHECK_FROM_PERIODS * slowest + fastest / 4
    check_to_ns = release_ns + CHECK_AFTER_PERIODS * slowest
    lines = ["`timescale 1ns/1ps", "module four_state_tb;", ""]
    connections = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output":
            lines.append(f"  wire {vector}{name};")
        elif name in clock_periods:
            lines.append(f"  reg {name} = 1'b0;")
            lines.append(f"  always #{clock_periods[name] / 2:g} {name} = ~{name};")
        elif name in resets:
            lines.append(f"  reg {name} = 1'b{resets[name]};")
        else:
            level = next((value for pattern, value in IDLE_INPUTS if re.search(pattern, name)), f"{width}'bx")
            lines.append(f"  wire {vector}{name} = {level};")
        connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut (\n    " + ",\n    ".join(connections) + "\n  );")
    lines.append("")
    lines.append(f"  integer unknown [0:{len(control) - 1}];")
    lines.append(f"  real first_unknown [0:{len(control) - 1}];")
    lines.append("  integer samples;")
    lines.append("  integer failed;")
    lines.append("  integer index;")
    lines.append("")
    lines.append("  task automatic note(input integer which, input logic is_unknown);")
    lines.append("    if (is_unknown) begin")
    lines.append("      if (unknown[which] == 0) first_unknown[which] = $realtime;")
    lines.append("      unknown[which] = unknown[which] + 1;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    samples = 0;")
    lines.append(f"    for (index = 0; index < {len(control)}; index = index + 1) unknown[index] = 0;")
    lines.append(f"    $display(\"four_state: every reset asserted; released at %0.2f ns\", {release_ns});")
    lines.append(f"    #{check_from_ns:g};")
    lines.append(f"    $display(\"four_state: checking {len(control)} control outputs from %0.2f ns\", $realtime);")
    reset_lines = [f"{name} = 1'b{1 - level};" for name, level in resets.items()]
    check = [f"note({index}, $isunknown({name}));" for index, name in enumerate(control)]
    lines.append("    fork")
    lines.append(f"      begin #{release_ns - check_from_ns:g}; {' '.join(reset_lines)} "
                 f"$display(\"four_state: resets released at %0.2f ns\", $realtime); end")
    lines.append("      begin")
    lines.append(f"        while ($realtime < {check_to_ns:g}) begin")
    lines.append("          " + " ".join(check))
    lines.append("          samples = samples + 1;")
    lines.append(f"          #{fastest / 2:g};")
    lines.append("        end")
    lines.append("      end")
    lines.append("    join")
    lines.append("")
    lines.append("    failed = 0;")
    for index, name in enumerate(control):
        lines.append(f"    if (unknown[{index}] == 0) $display(\"four_state: {name} known in all %0d samples\", samples);")
        lines.append(f"    else begin failed = failed + 1; $display(\"four_state: FAIL {name} unknown in %0d of %0d "
                     f"samples, first at %0.2f ns\", unknown[{index}], samples, first_unknown[{index}]); end")
    lines.append("    if (failed == 0) $display(\"FOUR STATE PASS\");")
    lines.append(f"    else $display(\"FOUR STATE FAIL: %0d of {len(control)} control outputs unknown\", failed);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as target:
        target.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--design", required=True, help="design description of the top")
    parser.add_argument("--model", action="append", default=[], help="Verilog models of macros")
    parser.add_argument("--elaborate", action="append", default=[],
                        help="MODULE=DESIGN a hardened block, simulated as Yosys elaborates its RTL")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the kit cells in the RTL")
    parser.add_argument("--control", action="append", help="control outputs, in place of the built-in list")
    parser.add_argument("--work", required=True)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    # Read the design description
    with open(options.design) as source:
        design = json.load(source)
    top = design["top"]
    files = list(design["files"])
    for path in files + options.model:
        if not os.path.exists(path):
            fail(f"{path} does not exist")
    resets = {}
    for reset in [design["reset"]] + list(design.get("more_resets") or []):
        resets[reset["port"]] = 0 if reset["active"] == "low" else 1
    clocks = design["clocks"]
    say(f"{top}: {len(files)} RTL files, clocks {', '.join(clock['port'] for clock in clocks)}, "
        f"resets {', '.join(resets)}")

    # Name the control outputs
    ports = read_ports(files, top)
    outputs = {name for name, direction, _ in ports if direction == "output"}
    control = options.control or CONTROL_OUTPUTS.get(top)
    if not control:
        fail(f"no control outputs are listed for {top}")
    missing = [name for name in control if name not in outputs]
    if missing:
        fail(f"{top} has no output {', '.join(missing)}")
    say(f"control outputs: {', '.join(control)}")
    say(f"data outputs, not checked: {', '.join(sorted(outputs - set(control))) or 'none'}")

    # Replace each hardened block with its elaboration
    liberty = []
    for pattern in options.liberty:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no Liberty file matches {pattern}")
        liberty += found
    sources = list(files)
    for item in options.elaborate:
        module, block_design = item.split("=", 1)
        elaborated, block_files = elaborate(module, block_design, liberty, options.model, options.work)
        remaining = [path for path in sources if path not in block_files]
        text = " ".join(strip_comments(open(path).read()) for path in remaining)
        kept = [path for path in block_files if path in sources and module not in defined_modules(path)
                and any(re.search(rf"\b{name}\b", text) for name in defined_modules(path))]
        sources = remaining + kept + [elaborated]
        say(f"{module} simulated as Yosys elaborates it, from {block_design}")

    # Model the kit cells that the sources instantiate
    cells = read_liberty(liberty) if liberty else {}
    words = set()
    for path in sources:
        words |= set(re.findall(r"\b\w+\b", strip_comments(open(path).read())))
    used = {name: True for name in words if name in cells}
    model_files = write_models(cells, liberty, used, options.work, set()) if used else []
    if used:
        say(f"kit cells modelled from Liberty: {', '.join(sorted(used))}")

    # Build and run the bench
    bench = os.path.join(options.work, "four_state_tb.sv")
    write_bench(bench, top, ports, clocks, resets, control)
    binary = os.path.join(options.work, "four_state.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "four_state_tb", bench] + model_files + \
        options.model + sources
    say("compiling with Icarus")
    result = subprocess.run(command, capture_output=True, text=True)
    log_text = result.stdout + result.stderr
    with open(os.path.join(options.work, "compile.log"), "w") as log:
        log.write(log_text)
    if result.returncode != 0:
        errors = sorted(set(line for line in log_text.splitlines() if "error" in line.lower()))
        for line in errors[:10]:
            print(f"{PROGRESS} {line}")
        fail(f"Icarus could not compile the design, see {options.work}/compile.log")
    partial = len([line for line in log_text.splitlines() if "sorry:" in line])
    if partial:
        say(f"Icarus notes {partial} constructs that it supports in part, see {options.work}/compile.log")
    say("simulating")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    with open(os.path.join(options.work, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    verdicts = []
    for line in result.stdout.splitlines():
        if line.startswith(PROGRESS) or line.startswith("FOUR STATE"):
            print(line, flush=True)
        if line.startswith("FOUR STATE"):
            verdicts.append(line.strip())
    if result.returncode != 0 or verdicts != ["FOUR STATE PASS"]:
        fail(f"some control output of {top} is unknown after reset, see {options.work}/simulation.log")
    say(f"no control output of {top} is unknown after reset")


if __name__ == "__main__":
    main()
