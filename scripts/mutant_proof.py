#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutant_proof.py
# Sequential equivalence of a partition mutant under reset rules
# ----------------------------------------------------------------------

"""Run as: mutant_proof.py --mutant NAME --work DIR [--reset-cycles N]

Proves that the partition with one mutant of tests/cases/surviving_mutants.txt
drives every output pin and every SRAM input exactly as the partition does, in
every cycle, from a start of zeros in both copies, when every core reset pulse
at the partition's rst_n lasts at least the mutant's reset cycles, or N."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MUTANTS = ROOT / "tests" / "cases" / "surviving_mutants.txt"
DESIGN = ROOT / "designs" / "hre_port.json"
ABC_SECONDS = 1500

# Blackboxes: the SRAMs become free read data shared by both copies, and
# the clock gate becomes the enable of every register behind it.
BOXES = """\
(* blackbox *)
module fakeram7_256x32 (output [31:0] rd_out, input [7:0] addr_in, input we_in,
                        input [31:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                       input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *)
module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""

GATE_CELL = "\\ICGx1_ASAP7_75t_R"
ENABLE_WIRE = "\\proof_gate_enable"


def fail(message):
    print(f"MUTANT PROOF FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=log.parent)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# ----------------------------------------------------------------------
# Mutant
# ----------------------------------------------------------------------

def read_mutant(name):
    for line in MUTANTS.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5 or " | " not in fields[4] or not fields[1].isdigit() \
                or not fields[3].isdigit():
            fail(f"unparsed line in {MUTANTS.name}: {line}")
        if fields[0] == name:
            original, mutated = fields[4].split(" | ")
            return int(fields[1]), (fields[2], int(fields[3]), original.strip(), mutated.strip())
    fail(f"no mutant {name} in {MUTANTS.name}")


def write_sources(work, copy, change):
    design = json.loads(DESIGN.read_text())
    folder = work / copy
    folder.mkdir()
    files = []
    for source in design["files"]:
        target = folder / Path(source).name
        shutil.copy(ROOT / source, target)
        files.append(target)
    if change:
        path, number, original, mutated = change
        target = folder / Path(path).name
        lines = target.read_text().split("\n")
        if original not in lines[number - 1]:
            fail(f"{path}:{number} does not hold '{original}'")
        lines[number - 1] = lines[number - 1].replace(original, mutated, 1)
        target.write_text("\n".join(lines))
    return files


# ----------------------------------------------------------------------
# Clock gate as an enable
# ----------------------------------------------------------------------

# The gate's latch passes the enable of the end of each cycle to the next
# rising edge, so a register behind it loads exactly when that enable is 1.
def gate_to_enable(source, target):
    lines = source.read_text().split("\n")
    blocks, current = [], None
    for line in lines:
        stripped = line.strip()
        if current is None and stripped.startswith("cell "):
            current = [line]
        elif current is not None:
            current.append(line)
            if stripped == "end":
                blocks.append(current)
                current = None
            continue
        else:
            blocks.append(line)

    def connections(block):
        found = {}
        for line in block[1:]:
            parts = line.strip().split(" ", 2)
            if parts[0] == "connect":
                found[parts[1]] = parts[2]
        return found

    gates = [b for b in blocks if isinstance(b, list) and b[0].split()[1] == GATE_CELL]
    if len(gates) != 1:
        fail(f"{len(gates)} clock gates in {source.name}, one expected")
    gate = connections(gates[0])
    gated_clock, clock = gate["\\GCLK"], gate["\\CLK"]
    enable, test_enable = gate["\\ENA"], gate["\\SE"]

    output, converted = [], 0
    for block in blocks:
        if not isinstance(block, list):
            output.append(block)
            continue
        if block is gates[0]:
            continue
        cell_type, cell_name = block[0].split()[1:3]
        if connections(block).get("\\CLK") != gated_clock:
            output.extend(block)
            continue
        if cell_type != "$dff":
            fail(f"register {cell_name} behind the clock gate is a {cell_type}")
        indent = block[0][:len(block[0]) - len(block[0].lstrip())]
        output.append(f"{indent}cell $dffe {cell_name}")
        for line in block[1:]:
            stripped = line.strip()
            inner = line[:len(line) - len(line.lstrip())]
            if stripped.startswith("connect \\CLK "):
                output.append(f"{inner}connect \\CLK {clock}")
                output.append(f"{inner}connect \\EN {ENABLE_WIRE}")
            elif stripped.startswith("parameter \\CLK_POLARITY "):
                output.append(line)
                output.append(f"{inner}parameter \\EN_POLARITY 1'1")
            else:
                output.append(line)
        converted += 1
    if converted == 0:
        fail(f"no register behind the clock gate in {source.name}")

    text = "\n".join(output)
    module = text.index("module \\hre_port")
    line_end = text.index("\n", module)
    text = text[:line_end + 1] + f"  wire {ENABLE_WIRE}\n" + text[line_end + 1:]
    enable_cell = f"""  cell $or $proof_gate_or
    parameter \\A_SIGNED 0
    parameter \\B_SIGNED 0
    parameter \\A_WIDTH 1
    parameter \\B_WIDTH 1
    parameter \\Y_WIDTH 1
    connect \\A {enable}
    connect \\B {test_enable}
    connect \\Y {ENABLE_WIRE}
  end
"""
    module_end = text.rindex("\nend")
    text = text[:module_end + 1] + enable_cell + text[module_end + 1:]
    target.write_text(text)
    return converted


# ----------------------------------------------------------------------
# Proof harness
# ----------------------------------------------------------------------

# A low request holds rst_n low for the following cycles as well, so every
# pulse lasts at least the given number of cycles, and every waveform with
# such pulses can occur.
def write_harness(path, ports, reset_cycles):
    inputs = [(name, width) for name, width in ports if name not in ("in_clk", "in_rst_n")]
    escape = lambda name: name if re.fullmatch(r"\w+", name) else f"\\{name} "
    lines = ["module proof_top (", "  input clk,", "  input reset_request_n,"]
    lines += [f"  input [{width - 1}:0] {escape(name)}," for name, width in inputs]
    lines += ["  output trigger", ");", ""]
    if reset_cycles > 1:
        lines += [f"  reg [{reset_cycles - 2}:0] request_history = '1;",
                  "  always @(posedge clk)",
                  f"    request_history <= {{request_history, reset_request_n}};" if reset_cycles > 2
                  else "    request_history <= reset_request_n;",
                  "  wire rst_n = reset_request_n & (&request_history);"]
    else:
        lines += ["  wire rst_n = reset_request_n;"]
    lines += ["", "  miter u_miter (", "    .in_clk(clk),", "    .in_rst_n(rst_n),"]
    lines += [f"    .{escape(name)}({escape(name)})," for name, _ in inputs]
    lines += ["    .trigger(trigger)", "  );", "endmodule", ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--reset-cycles", type=int)
    args = parser.parse_args()

    reset_cycles, change = read_mutant(args.mutant)
    if args.reset_cycles is not None:
        reset_cycles = args.reset_cycles
    if reset_cycles < 1:
        fail(f"reset pulses of {reset_cycles} cycles")
    pulses = f"reset pulses of at least {reset_cycles} cycle" + ("s" if reset_cycles > 1 else "")
    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    (work / "boxes.v").write_text(BOXES)

    # Both copies flattened, the gate turned into an enable
    for copy, copy_change in (("gold", None), ("gate", change)):
        files = write_sources(work, copy, copy_change)
        script = [f"read_verilog -sv -lib {work / 'boxes.v'}",
                  "read_slang --top hre_port --single-unit --ignore-assertions "
                  + " ".join(str(f) for f in files),
                  "hierarchy -top hre_port", "proc", "flatten", "dffunmap", "opt_clean",
                  f"write_rtlil {copy}_flat.il"]
        run(["yosys", "-p", "; ".join(script)], work / f"{copy}_read.log")
        converted = gate_to_enable(work / f"{copy}_flat.il", work / f"{copy}_enable.il")
        print(f"{copy}: {converted} register cells behind the clock gate")

    # Miter over the pins, the SRAM ports among them
    script = []
    for copy in ("gold", "gate"):
        script += [f"read_rtlil {copy}_enable.il", "expose -evert c:*u_mem",
                   f"rename hre_port {copy}", f"design -stash {copy}"]
    script += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
               "miter -equiv -flatten gold gate miter", "hierarchy -top miter",
               "write_rtlil miter.il", "write_json -noscopeinfo miter.json"]
    run(["yosys", "-p", "; ".join(script)], work / "miter.log")
    ports = json.loads((work / "miter.json").read_text())["modules"]["miter"]["ports"]
    inputs = [(name, len(port["bits"])) for name, port in ports.items()
              if port["direction"] == "input"]
    if "in_rst_n" not in dict(inputs) or "trigger" not in ports:
        fail("the miter has no in_rst_n input or no trigger output")
    write_harness(work / "proof_top.v", inputs, reset_cycles)

    # AIG from a start of zeros
    script = ["read_rtlil miter.il", "read_verilog proof_top.v", "hierarchy -top proof_top",
              "proc", "flatten", "setundef -undriven -zero", "setundef -zero",
              "setundef -zero -init", "opt_clean", "techmap", "opt -fast", "dffunmap",
              "aigmap", "setundef -zero", "opt_clean", "write_aiger -zinit proof.aig"]
    run(["yosys", "-p", "; ".join(script)], work / "aig.log")
    header = (work / "proof.aig").read_bytes().split(b"\n", 1)[0].decode()
    fields = header.split()
    if fields[0] != "aig" or fields[3] == "0" or fields[4] != "1":
        fail(f"the AIG has no registers or not one output: {header}")
    print(f"AIG: {fields[2]} inputs, {fields[3]} registers")

    # Register correspondence over five cycles, then ABC's full prover
    run(["yosys-abc", "-c", "read_aiger proof.aig; strash; &get; &scorr -F 5 -C 10000; &put; "
         "print_stats; dprove -v"], work / "abc.log", timeout=ABC_SECONDS)
    log = (work / "abc.log").read_text()
    if "Networks are equivalent." in log:
        print(f"MUTANT PROOF PASS: {args.mutant} is equivalent at the partition pins and SRAM ports "
              f"with {pulses}")
        return
    if re.search(r"Networks are not equivalent", log, re.IGNORECASE):
        frame = re.search(r"asserted in frame (\d+)", log)
        fail(f"{args.mutant} differs at the pins or SRAM ports with {pulses} "
             f"(frame {frame.group(1) if frame else 'unknown'})")
    fail(f"{args.mutant}: undecided, see {work / 'abc.log'}")


if __name__ == "__main__":
    main()
