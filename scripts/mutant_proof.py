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
        "held_low": ["test_mode", "scan_en"],
        "engine": "smtbmc z3",
        "depth": 12,
        "invariants": {
            "file": "tb/ipp_line_count_invariants.sv",
            "module": "ipp_line_count_invariants",
            "probes": {
                "core_rst_n": "core_rst_n",
                "cfg_width": "cfg_width",
                "u_registers.shadow_width": "shadow_width",
                "u_registers.shadow_height": "shadow_height",
                "cfg_height": "cfg_height",
                "decoded_valid": "decoded_valid",
                "u_decoder.in_frame": "in_frame",
                "u_decoder.column": "decoder_column",
                "u_decoder.row": "decoder_row",
                "u_decoder.last_column": "decoder_last_column",
                "u_decoder.last_row": "decoder_last_row",
                "u_decoder.gap_remaining": "gap_remaining",
                "u_substitution.pending_valid": "pending_valid",
                "u_substitution.pending_column": "pending_column",
                "u_substitution.pending_row": "pending_row",
                "u_substitution.pending_end": "pending_end",
                "substituted_valid": "substituted_valid",
                "substituted_end": "substituted_end",
                "substituted_column": "substituted_column",
                "substituted_row": "substituted_row",
                "u_correction.stage_valid": "stage_valid",
                "u_correction.stage_column": "stage_column",
                "u_correction.stage_row": "stage_row",
                "pixel_valid": "pixel_valid",
                "pixel_column": "pixel_column",
                "pixel_row": "pixel_row",
                "u_line_buffer.generate_active": "generate_active",
                "u_line_buffer.generate_second": "generate_second",
                "u_line_buffer.generate_column": "generate_column",
                "u_line_buffer.generated_valid": "generated_valid",
                "u_line_buffer.generated_column[0]": "generated_column_0",
                "u_line_buffer.generated_column[1]": "generated_column_1",
                "u_line_buffer.item_valid": "item_valid",
                "u_line_buffer.item_column": "item_column",
                "u_line_buffer.gather_valid": "gather_valid",
                "u_line_buffer.gather_generated": "gather_generated",
                "u_line_buffer.gather_frame_end": "gather_frame_end",
                "u_line_buffer.gather_column": "gather_column",
                "u_line_buffer.gather_y": "gather_y",
                "u_line_buffer.gather_in_frame": "gather_in_frame",
                "u_line_buffer.corrected": "corrected",
                "u_line_buffer.u_lb2.read_sampled": "read_sampled",
                "u_window.owed": "owed",
                "u_window.paid_by_columns": "paid_by_columns",
                "u_window.entry_output": "entry_output",
                "u_window.entry_frame_end[2]": "entry_frame_end_2",
                "u_window.entry_frame_end[3]": "entry_frame_end_3",
                "u_window.entry_frame_end[4]": "entry_frame_end_4",
                "u_window.tap_valid": "tap_valid",
                "u_convolution.operand_frame_end": "operand_frame_end",
                "u_convolution.product_frame_end": "product_frame_end",
                "u_convolution.partial_frame_end": "partial_frame_end",
                "u_convolution.sum_frame_end": "sum_frame_end",
                "u_convolution.result_valid": "result_valid",
                "u_convolution.result_frame_end": "result_frame_end",
                "u_binning.stage_frame_end": "stage_frame_end",
                "frame_done": "frame_done",
                "lb_corrected": "lb_corrected",
                "u_registers.count": "count",
                "u_registers.trailer_word": "trailer_word",
            },
        },
    },
}

SBY = """[options]
mode prove
multiclock on
{options}

[engines]
{engine}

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


def build_pair(netlist, top):
    """Add a second copy of every cell that the mutation control reaches, with the control set.

    The copy shares all other cells with the original, so both designs start
    every register outside the mutation's cone from the same value.
    """
    module = netlist["modules"][top]
    control = module["ports"].pop("mutant_on")["bits"][0]
    cells = module["cells"]
    readers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "input":
                for bit in bits:
                    readers.setdefault(bit, set()).add(name)

    # Collect the cone of the control
    cone = set()
    front = [control]
    seen = {control}
    while front:
        bit = front.pop()
        for name in readers.get(bit, ()):
            if name in cone:
                continue
            cone.add(name)
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    for out in bits:
                        if out not in seen:
                            seen.add(out)
                            front.append(out)

    # Copy the cone onto fresh nets
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    renamed = {control: "1"}
    for name in cone:
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    renamed[bit] = next_bit
                    next_bit += 1
    for name in sorted(cone):
        cell = json.loads(json.dumps(cells[name]))
        for port, bits in cell["connections"].items():
            cell["connections"][port] = [renamed.get(bit, bit) for bit in bits]
        cells[f"{name}$mutant"] = cell

    # Hold the control low in the original
    for cell in cells.values():
        for port, bits in cell["connections"].items():
            cell["connections"][port] = ["0" if bit == control else bit for bit in bits]

    # Give every output a mutant twin
    for name, port in list(module["ports"].items()):
        if port["direction"] == "output":
            module["ports"][f"mutant_{name}"] = {"direction": "output",
                                                "bits": [renamed.get(bit, bit) for bit in port["bits"]]}
    return len(cone)


def write_harness(path, ports, mutant):
    """Drive the pair from one set of inputs, starting in reset, and compare the outputs."""
    top = mutant["unit"] == "ipp"
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    outputs = [(name, width) for name, direction, width in ports
               if direction == "output" and not name.startswith(("mutant_", "p_"))]
    probes = [(name, width) for name, direction, width in ports if name.startswith("p_")]
    if not {"clk", "rst_n"} <= {name for name, _ in inputs}:
        fail("the unit has no clk or rst_n input")

    def declare(width):
        return f"[{width - 1}:0] " if width > 1 else ""

    # Hold the test inputs low, and put the synchronizer in front of a unit
    held = mutant.get("held_low", [])
    free = [(name, width) for name, width in inputs if name not in held]
    connections = [f"    .{name} ({name})" for name, _ in free if top or name != "rst_n"]
    connections += [f"    .{name} ('0)" for name in held]
    if not top:
        connections.append("    .rst_n (core_rst_n)")
    for name, _ in outputs:
        connections.append(f"    .{name} (original_{name})")
        connections.append(f"    .mutant_{name} (mutant_{name})")
    for name, _ in probes:
        connections.append(f"    .{name} ({name[2:]})")
        connections.append(f"    .mutant_{name} (mutant_{name[2:]})")

    lines = ["module proof_top ("]
    lines.append(",\n".join(f"  input logic {declare(width)}{name}" for name, width in free))
    lines.append(");")
    lines.append("")
    for name, width in outputs:
        lines.append(f"  logic {declare(width)}original_{name};")
        lines.append(f"  logic {declare(width)}mutant_{name};")
    for name, width in probes:
        lines.append(f"  logic {declare(width)}{name[2:]};")
        lines.append(f"  logic {declare(width)}mutant_{name[2:]};")
    if not top:
        lines.append("  logic core_rst_n;")
        lines.append("")
        lines.append("  ipp_reset_sync u_reset_sync (")
        lines.append("    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .rst_n_sync (core_rst_n)")
        lines.append("  );")
    lines.append("")
    lines.append("  pair u_pair (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    if mutant.get("invariants"):
        checker = mutant["invariants"]["module"]
        lines.append("")
        lines.append(f"  {checker} u_invariants (.*);")
    lines.append("")
    lines.append("  always @($global_clock) begin")
    lines.append("    if (!$initstate) assume (clk != $past(clk));")
    lines.append("  end")
    lines.append("")
    lines.append("  always @* begin")
    lines.append("    if ($initstate) assume (!rst_n);")
    for name, _ in outputs:
        lines.append(f"    assert (original_{name} == mutant_{name});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def build_design(mutant, build, cores):
    unit = mutant["unit"]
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

    # Apply the change behind a control input, on single-bit cells
    probes = mutant.get("invariants", {}).get("probes", {})
    for wire in probes:
        if wire not in module["netnames"]:
            fail(f"no wire {wire} to probe")
    renames = "".join(f"rename {wire} p_{name}\n" for wire, name in probes.items())
    exposed = "expose w:p_*\n" if probes else ""
    site_escaped = site.replace("\\", "\\\\")
    gates_json = os.path.join(build, "gates.json")
    yosys(f"""read_rtlil {flat}
cd {unit}
rename {site_escaped} mutation_site
{renames}{exposed}cd
mutate {' '.join(mutant['mutate'])} -ctrl mutant_on 1 1 -module {unit} -cell mutation_site
techmap
opt_clean
write_json {gates_json}
""", build, "gates", cores)

    # Share all that the change does not reach
    with open(gates_json) as handle:
        netlist = json.load(handle)
    copied = build_pair(netlist, unit)
    netlist["modules"]["pair"] = netlist["modules"].pop(unit)
    pair_json = os.path.join(build, "pair.json")
    with open(pair_json, "w") as handle:
        json.dump(netlist, handle)
    say(f"the change reaches {copied} cells, which the mutant has as its own copies")
    ports = [(name, port["direction"], len(port["bits"])) for name, port in netlist["modules"]["pair"]["ports"].items()]
    harness = os.path.join(build, "harness.sv")
    write_harness(harness, ports, mutant)

    # Build the proof design
    design = os.path.join(build, "proof.il")
    reset_sync = "" if unit == "ipp" else f"read_slang --top ipp_reset_sync {RESET_SYNC}\n"
    checker = f"read_verilog -formal -sv {mutant['invariants']['file']}\n" if mutant.get("invariants") else ""
    yosys(f"""read_json {pair_json}
{reset_sync}{checker}read_verilog -formal -sv {harness}
hierarchy -top proof_top
proc
flatten
cutpoint -blackbox
opt_clean
select -assert-min 1 t:$assert t:$check
tee -o {os.path.join(build, 'stat.txt')} stat
write_rtlil {design}
""", build, "proof", cores)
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
        if mutant.get("engine", "").startswith("smtbmc"):
            options = f"depth {mutant['depth']}"
            engine = mutant["engine"]
        else:
            options = "aigsmt z3"
            engine = "abc pdr"
        handle.write(SBY.format(options=options, engine=engine, design=os.path.abspath(design)))
    say(f"{name}: running SBY with {engine} ({options}), time-out {timeout} s")
    log_path = os.path.join(build, "sby.log")
    with open(log_path, "w") as log:
        subprocess.run(["taskset", "-c", cores, "timeout", str(timeout), "sby", "-f", "-d",
                        os.path.join(build, "proof"), sby_path], stdout=log, stderr=subprocess.STDOUT)

    with open(log_path) as handle:
        text = handle.read()
    status = re.findall(r"DONE \((\w+), rc=\d+\)", text)
    result = status[-1] if status else "UNDECIDED"
    for line in text.splitlines():
        if re.search(r"Proved output|Property proved|Assert failed|summary: engine|failed assertion|successful proof", line):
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
    parser.add_argument("--spec", help="a JSON file with one more mutant in the table's form, or with 'like' and "
                        "the fields that differ from a table entry")
    parser.add_argument("--build", default="build/mutant_proof")
    parser.add_argument("--cores", default="12-13")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    table = dict(MUTANTS)
    names = list(args.names)
    if args.spec:
        with open(args.spec) as handle:
            spec = json.load(handle)
        if "like" in spec:
            spec = {**MUTANTS[spec.pop("like")], **spec}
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
