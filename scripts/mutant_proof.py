"""Equivalence proofs of surviving mutants"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

started = time.monotonic()

CELLS = "tb/ipp_formal_cells.sv"
RESET_SYNC = "rtl/ipp_reset_sync.sv"
CONVOLUTION_FILES = ["rtl/ipp_clock_gate.sv", "rtl/ipp_multiplier.sv", "rtl/ipp_convolution.sv"]

# Each entry makes the sign-off's change again with Yosys's mutate. The site is
# the cell that the change names, found by its source line and, where a line
# has one cell per loop pass, by the wire bit that its result reaches.
MUTANTS = {
    "92": {
        "change": "rtl/ipp_convolution.sv:141: u_convolution.product_frame_end is never reset",
        "unit": "ipp_convolution",
        "files": CONVOLUTION_FILES,
        "site": {"name": "$driver$product_frame_end"},
        "mutate": ["-mode", "const1", "-port", "ALOAD", "-portbit", "0"],
    },
    "22": {
        "change": "rtl/ipp_line_buffer.sv:241: u_line_buffer.item_column[0] inverted in '!item_column[0]', "
                  "in the logic of u_line_buffer.lb_corrected",
        "unit": "ipp",
        "files": None,
        "site": {"type": "$logic_not", "src": "ipp_line_buffer.sv:241", "reaches": "u_line_buffer.item_in_frame",
                 "bit": 2},
        "mutate": ["-mode", "inv", "-port", "A", "-portbit", "0"],
    },
}

SBY = """[options]
mode prove
multiclock on
aigsmt z3

[engines]
abc pdr

[script]
read_rtlil proof.il
prep -top proof_top

[files]
{design}
"""


def say(message):
    print(f"mutant_proof: [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


def tail(path, lines=15):
    with open(path) as handle:
        return "".join(handle.readlines()[-lines:])


def yosys(script, build, name, cores):
    script_path = os.path.join(build, f"{name}.ys")
    log_path = os.path.join(build, f"{name}.log")
    with open(script_path, "w") as handle:
        handle.write(script)
    with open(log_path, "w") as log:
        result = subprocess.run(["taskset", "-c", cores, "yosys", "-q", "-s", script_path],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(tail(log_path), end="")
        fail(f"Yosys stopped in {script_path} (see {log_path})")


def find_site(module, site):
    """Name the one cell that the site describes."""
    cells = module["cells"]
    if "name" in site:
        if site["name"] not in cells:
            fail(f"no cell {site['name']}")
        return site["name"]

    target = module["netnames"][site["reaches"]]["bits"][site["bit"]]
    found = []
    for name, cell in cells.items():
        source = cell["attributes"].get("src", "")
        if cell["type"] != site["type"] or not re.search(rf"{re.escape(site['src'])}\.\d", source):
            continue

        # Follow the result through the AND chain of the same line
        front = set(cell["connections"]["Y"])
        for _ in range(4):
            readers = [other for other in cells.values() if other["type"] == "$logic_and"
                       and front & set(other["connections"]["A"] + other["connections"]["B"])]
            if any(target in other["connections"]["A"] + other["connections"]["B"] for other in readers):
                found.append(name)
                break
            front = {bit for other in readers for bit in other["connections"]["Y"]}
    if len(found) != 1:
        fail(f"the site {site} matches {len(found)} cells")
    return found[0]


def write_harness(path, ports, top):
    """Drive both copies from one set of inputs, starting in reset."""
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    names = [name for name, _ in inputs]
    if "clk" not in names or "rst_n" not in names:
        fail("the unit has no clk or rst_n input")

    # Tie test_mode low at the top, and put the synchronizer in front of a unit
    free = [(name, width) for name, width in inputs if not (top and name == "test_mode")]
    connections = [f"    .in_{name} ({name})" for name, _ in free if top or name != "rst_n"]
    if top:
        connections.append("    .in_test_mode (1'b0)")
    else:
        connections.append("    .in_rst_n (core_rst_n)")
    connections.append("    .trigger (trigger)")

    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}" for name, width in free))
    lines.append(");")
    lines.append("")
    lines.append("  logic trigger;")
    if not top:
        lines.append("  logic core_rst_n;")
        lines.append("")
        lines.append("  ipp_reset_sync u_reset_sync (")
        lines.append("    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_sync (core_rst_n)")
        lines.append("  );")
    lines.append("")
    lines.append("  miter u_miter (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always @($global_clock) begin")
    lines.append("    if (!$initstate) assume (clk != $past(clk));")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append("    if ($initstate) assume (!rst_n);")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_design(mutant, build, cores):
    unit = mutant["unit"]
    top = unit == "ipp"
    files = mutant["files"] or read_design_files()

    # Read and flatten the unit
    say(f"reading {unit} from {len(files)} files")
    flat = os.path.join(build, "flat.il")
    flat_json = os.path.join(build, "flat.json")
    yosys(f"""read_verilog -sv {CELLS}
read_slang --top {unit} --ignore-assertions {' '.join(files)}
hierarchy -top {unit}
proc
flatten
memory_map
opt_clean
write_rtlil {flat}
write_json {flat_json}
""", build, "read", cores)
    with open(flat_json) as handle:
        module = json.load(handle)["modules"][unit]
    site = find_site(module, mutant["site"])
    say(f"mutating cell {site} ({module['cells'][site]['attributes'].get('src', 'no source')}) "
        f"with {' '.join(mutant['mutate'])}")
    ports = [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]
    harness = os.path.join(build, "harness.sv")
    write_harness(harness, ports, top)

    # Build the miter, sharing every register that the change does not reach
    design = os.path.join(build, "proof.il")
    site_escaped = site.replace("\\", "\\\\")
    reset_sync = "" if top else f"read_slang --top ipp_reset_sync {RESET_SYNC}\n"
    yosys(f"""read_rtlil {flat}
cd {unit}
rename {site_escaped} mutation_site
cd
rename {unit} gold
copy gold mutant
select -assert-count 1 mutant/c:mutation_site
mutate {' '.join(mutant['mutate'])} -module mutant -cell mutation_site
miter -equiv -flatten -make_assert gold mutant miter
{reset_sync}read_verilog -formal -sv {harness}
hierarchy -top proof_top
proc
flatten
opt_merge -share_all
opt_clean
cutpoint -blackbox
opt_clean
select -assert-min 1 t:$assert
tee -o {os.path.join(build, 'stat.txt')} stat
write_rtlil {design}
""", build, "miter", cores)
    return design


def read_design_files():
    with open("design.json") as handle:
        return json.load(handle)["files"]


def prove(name, mutant, build, cores, timeout):
    os.makedirs(build, exist_ok=True)
    say(f"{name}: {mutant['change']}")
    design = build_design(mutant, build, cores)

    sby_path = os.path.join(build, "proof.sby")
    with open(sby_path, "w") as handle:
        handle.write(SBY.format(design=os.path.abspath(design)))
    say(f"{name}: running SBY with abc pdr, time-out {timeout} s")
    log_path = os.path.join(build, "sby.log")
    with open(log_path, "w") as log:
        subprocess.run(["taskset", "-c", cores, "timeout", str(timeout), "sby", "-f", "-d",
                        os.path.join(build, "proof"), sby_path], stdout=log, stderr=subprocess.STDOUT)

    with open(log_path) as handle:
        text = handle.read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    result = status[-1] if status else "UNDECIDED"
    for line in text.splitlines():
        if re.search(r"Proved output|Property proved|Assert failed|summary: engine|failed assertion", line):
            print(f"  {line.split('] ', 1)[-1].strip()}")
    if result == "PASS":
        say(f"{name}: proved equal to the original at the outputs of {mutant['unit']}")
    elif result == "FAIL":
        say(f"{name}: the mutant differs from the original (counterexample in {build}/proof/engine_0)")
    else:
        say(f"{name}: no proof, SBY ended with {result} (see {log_path})")
    return result == "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="mutants of the table to prove")
    parser.add_argument("--spec", help="a JSON file with one more mutant in the table's form")
    parser.add_argument("--build", default="build/mutant_proof")
    parser.add_argument("--cores", default="12-13")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    table = dict(MUTANTS)
    names = list(args.names)
    if args.spec:
        with open(args.spec) as handle:
            spec = json.load(handle)
        table[spec["name"]] = spec
        names.append(spec["name"])
    unknown = [name for name in names if name not in table]
    if not names or unknown:
        fail(f"name mutants from {', '.join(sorted(table))}")

    # Check the tools and sources
    for tool in ("yosys", "sby", "yosys-abc", "z3", "taskset", "timeout"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not installed")
    for name in names:
        for path in [CELLS, RESET_SYNC] + (table[name]["files"] or read_design_files()):
            if not os.path.exists(path):
                fail(f"{path} is missing")

    failed = [name for name in names if not prove(name, table[name], os.path.join(args.build, name), args.cores,
                                                  args.timeout)]
    if failed:
        fail(f"not proved: {' '.join(failed)}")
    say("PASS")


if __name__ == "__main__":
    main()
