#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist: a flush and one pattern through every chain, with
the SRAM macros checked for accesses in shift."""

import argparse
import glob
import gzip
import json
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_chains import Failure, Netlist, canonical, read_lef  # noqa: E402

# Integrated clock gate: Yosys's Liberty reader leaves it out
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @* if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
"""

# Quiet macros in shift. The flops that drive ce_in and we_in change on the same clock edge as the
# macro, so the enables are taken as they stood before the edge ($sampled).
MACRO_CHECK = """  int shift_edges = 0;
  int accesses = 0;
  int first_access = 0;
  always @(posedge clk)
    if (scan_shift_tb.scan_enable === 1'b1) begin
      shift_edges++;
      if ($sampled(ce_in) !== 1'b0 || $sampled(we_in) !== 1'b0) begin
        if (accesses == 0) first_access = scan_shift_tb.cycle + 1;
        accesses++;
      end
    end
"""


def read_lef_pins(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                    cells[cell] = {"pins": {}, "block": False}
                elif words[0] == "CLASS" and cell and pin is None:
                    cells[cell]["block"] = words[1] == "BLOCK"
                elif words[0] == "PIN" and cell:
                    pin = words[1]
                    cells[cell]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and cell and pin:
                    cells[cell]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and cell and pin:
                    cells[cell]["pins"][pin]["use"] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def stub(name, lef, check=False):
    """A macro's or a physical cell's module: outputs held at 0, and for a macro the shift check."""
    buses = {}
    for pin, info in lef["pins"].items():
        if info["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        entry = buses.setdefault(base, {"direction": info["direction"], "bits": []})
        if bit is not None:
            entry["bits"].append(bit)
    ports = []
    lines = []
    for base, entry in sorted(buses.items()):
        ports.append(base)
        width = f"[{max(entry['bits'])}:0] " if entry["bits"] else ""
        direction = "output" if entry["direction"] == "OUTPUT" else "input"
        lines.append(f"  {direction} {width}{base};")
        if direction == "output":
            lines.append(f"  assign {base} = '0;")
    if check:
        missing = [pin for pin in ("clk", "ce_in", "we_in") if buses.get(pin, {}).get("direction") != "INPUT"]
        if missing:
            raise Failure(f"macro {name} has no input pin {', '.join(missing)}")
        lines.append(MACRO_CHECK.rstrip("\n"))
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def port_widths(path):
    with open(path) as handle:
        text = handle.read()
    widths = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text, flags=re.M):
        for name in names.split(","):
            width = abs(int(high) - int(low)) + 1 if high else 1
            widths[name.strip()] = (direction, width)
    return widths


def bits(values, width):
    number = 0
    for index, value in enumerate(values):
        if value:
            number |= 1 << index
    return f"{width}'h{number:x}"


def vcd_code(number):
    code = ""
    while True:
        code = chr(33 + number % 94) + code
        number //= 94
        if number == 0:
            return code


def pin_activity(source, target, netlist):
    """Write the simulator's VCD of the netlist's nets again as one of the cells' pins."""
    scope = []
    nets = {}
    vectors = {}
    used = set()
    timescale = None
    with open(source) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$timescale":
                timescale = " ".join(words[1:-1])
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                used.add(words[3])
                if scope != ["scan_shift_tb", "dut"]:
                    continue
                width, code, name = int(words[2]), words[3], canonical(words[4])
                if width == 1:
                    nets[name] = code
                else:
                    high, low = (int(value) for value in re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                    step = -1 if high >= low else 1
                    vectors.setdefault(code, []).append([f"{name}[{bit}]" for bit in range(high, low + step, step)])
        else:
            raise Failure(f"{source} has no $enddefinitions")
        if timescale != "1ps":
            raise Failure(f"{source} has a time unit of {timescale}, not 1ps")

        # Vectors (the ports) are split into bits, so that each bit can stand for the pins it drives.
        # Constant ports can share one code.
        number = 0
        bit_codes = {}
        for code, names in vectors.items():
            codes = []
            for _ in names[0]:
                while vcd_code(number) in used:
                    number += 1
                codes.append(vcd_code(number))
                number += 1
            for bit_names in names:
                nets.update(zip(bit_names, codes))
            bit_codes[code] = codes
        resolved = {}
        for name, code in nets.items():
            resolved.setdefault(netlist.net(name), code)

        declared = set(nets.values())
        pins = 0
        stamps = []
        with open(target, "w") as out:
            out.write(f"$timescale {timescale} $end\n$scope module scan_shift_tb $end\n$scope module dut $end\n")
            for name, code in sorted(nets.items()):
                out.write(f"$var wire 1 {code} {name} $end\n")
            for instance, connections in sorted(netlist.pins.items()):
                lines = [f"$var wire 1 {resolved[net]} {pin} $end\n"
                         for pin, net in sorted(connections.items()) if net in resolved]
                if lines:
                    out.write(f"$scope module {instance} $end\n" + "".join(lines) + "$upscope $end\n")
                    pins += len(lines)
            out.write("$upscope $end\n$upscope $end\n$enddefinitions $end\n")
            for line in handle:
                if line[0] in "01xzXZ":
                    if line[1:].strip() in declared:
                        out.write(line)
                elif line[0] in "bB":
                    value, code = line[1:].split()
                    if code in bit_codes:
                        codes = bit_codes[code]
                        value = value.rjust(len(codes), value[0] if value[0] in "xXzZ" else "0")
                        out.write("".join(f"{bit}{bit_code}\n" for bit, bit_code in zip(value, codes)))
                elif line[0] == "#":
                    stamps.append(int(line[1:]))
                    out.write(line)
                elif line[0] == "$":
                    out.write(line)
    return pins, stamps


def testbench(top, ports, chains, seed, macros, activity=None, window=0):
    count = len(chains)
    longest = max(chain["length"] for chain in chains)
    flush = longest + 8
    cycles = flush + 2 * longest + 8
    random.seed(seed)
    if activity and not 0 < window <= longest:
        raise Failure(f"the activity window must be 1 to {longest} cycles, not {window}")

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  localparam int CHAINS = {count};",
             f"  localparam int LONGEST = {longest};", f"  localparam int CYCLES = {cycles};",
             f"  localparam int MACROS = {len(macros)};",
             "  logic clock = 1'b0;", "  logic scan_enable = 1'b1;",
             "  logic [CHAINS-1:0] scan_in = '0;", "  wire [CHAINS-1:0] scan_out;",
             "  bit history [CHAINS][CYCLES];", "  int cycle = 0;", "  int errors = 0;",
             "  int length [CHAINS];", "  bit [LONGEST:0] load_inverted [CHAINS];",
             "  bit [LONGEST:0] unload_inverted [CHAINS];", ""]
    if activity:
        lines.insert(-1, "  logic activity_window = 1'b0;")

    # Shift mode: both clocks in phase, every other input low. The resets stay asserted, since
    # test mode must hold them off the scan cells.
    connections = []
    fixed = {"clk": "clock", "tck": "clock", "rst_n": "1'b0", "trst_n": "1'b0", "test_mode": "1'b1",
             "scan_en": "scan_enable", "scan_in": "scan_in", "scan_out": "scan_out"}
    for name, (direction, width) in ports.items():
        if name in fixed:
            connections.append(f".{name}({fixed[name]})")
        elif direction == "input":
            connections.append(f".{name}({width}'d0)")
        else:
            connections.append(f".{name}()")
    for name in ("clk", "tck", "test_mode", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            raise Failure(f"the netlist has no port {name}")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    lines.append("  initial begin")
    for number, chain in enumerate(chains):
        cells = [entry for entry in chain["cells"] if "instance" in entry]
        load = [False] + [entry["load_inverted"] for entry in cells]
        unload = [False] + [entry["unload_inverted"] for entry in cells]
        lines.append(f"    length[{number}] = {chain['length']};")
        lines.append(f"    load_inverted[{number}] = {bits(load, longest + 1)};")
        lines.append(f"    unload_inverted[{number}] = {bits(unload, longest + 1)};")
    lines.append("  end")
    lines.append("")

    lines.append("""  // One shift cycle: scan_in changes while the clocks are low, scan_out is read after the fall
  task automatic shift(input logic [CHAINS-1:0] value);
    scan_in = value;
    for (int c = 0; c < CHAINS; c++) history[c][cycle] = value[c];
    #2.5 clock = 1'b1;
    #5 clock = 1'b0;
    #2 cycle++;
    #0.5;
  endtask

  // The bit now held at position k (1 is next to scan_in), before the cells' inversions
  function automatic bit held(int c, int k);
    return history[c][cycle - k];
  endfunction

  task automatic compare(int c, int k, logic value);
    if (value !== (held(c, k) ^ load_inverted[c][k])) begin
      errors++;
      if (errors < 20) $display("FAIL chain %0d position %0d holds %b after the load", c, k, value);
    end
  endtask
""")

    lines.append("  task automatic check_cells;")
    for number, chain in enumerate(chains):
        for entry in chain["cells"]:
            if "instance" in entry:
                lines.append(f"    compare({number}, {entry['position']}, dut.{escaped(entry['instance'])}.QN);")
    lines.append("  endtask")
    lines.append("")

    lines.append("""  int unclocked = 0;
  int accessed = 0;
  int all_accesses = 0;
  string first_unclocked = "";
  string first_accessed = "";
  int first_cycle = 0;

  task automatic macro_result(string name, int edges, int accesses, int first);
    if (accesses == 0)
      $display("macro %s: %0d clock edges in shift, 0 with ce_in or we_in not low", name, edges);
    else
      $display("macro %s: %0d clock edges in shift, %0d with ce_in or we_in not low, the first in cycle %0d",
               name, edges, accesses, first);
    if (edges == 0) begin
      if (unclocked == 0) first_unclocked = name;
      unclocked++;
    end
    if (accesses != 0) begin
      if (accessed == 0 || first < first_cycle) begin
        first_accessed = name;
        first_cycle = first;
      end
      accessed++;
      all_accesses += accesses;
    end
  endtask
""")
    lines.append("  task automatic check_macros;")
    for name in macros:
        reference = f"dut.{escaped(name)}"
        lines.append(f'    macro_result("{name}", {reference}.shift_edges, {reference}.accesses, '
                     f'{reference}.first_access);')
    lines.append("  endtask")
    lines.append("")

    if activity:
        start = f"""      if (m == LONGEST - {window}) begin
        $dumpfile("{activity}");
        $dumpvars(0, dut);
        activity_window = 1'b1;
      end
"""
        stop = """    activity_window = 1'b0;
"""
    else:
        start = stop = ""

    lines.append(f"""  int loaded;
  logic [CHAINS-1:0] pattern;
  initial begin
    // Flush: 0011 repeated, each chain's output is its input delayed by its length
    for (int j = 0; j < {flush}; j++) begin
      shift({{CHAINS{{j[1]}}}});
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] && scan_out[c] !== (held(c, length[c]) ^ load_inverted[c][length[c]] ^ unload_inverted[c][length[c]])) begin
          errors++;
          if (errors < 20) $display("FAIL flush chain %0d cycle %0d", c, cycle);
        end
      end
    end

    // One pattern: load, read every cell, unload
    for (int j = 0; j < LONGEST; j++) begin
      for (int c = 0; c < CHAINS; c++) pattern[c] = $urandom_range(1, 0);
      shift(pattern);
    end
    check_cells();
    loaded = cycle;
    for (int m = 0; m < LONGEST; m++) begin
{start}      for (int c = 0; c < CHAINS; c++) begin
        if (m < length[c]) begin
          automatic int k = length[c] - m;
          if (scan_out[c] !== (history[c][loaded - k] ^ load_inverted[c][k] ^ unload_inverted[c][k])) begin
            errors++;
            if (errors < 20) $display("FAIL unload chain %0d position %0d", c, k);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) pattern[c] = $urandom_range(1, 0);
      shift(pattern);
    end
{stop}
    check_macros();
    if (errors == 0 && unclocked == 0 && accessed == 0)
      $display("PASS scan shift: %0d chains, %0d cycles, %0d macros quiet", CHAINS, cycle, MACROS);
    if (errors != 0) $display("FAIL scan shift: %0d errors", errors);
    if (unclocked != 0)
      $display("FAIL scan shift: macro %s saw no clock edge in shift, %0d of %0d macros saw none",
               first_unclocked, unclocked, MACROS);
    if (accessed != 0)
      $display("FAIL scan shift: macro %s has ce_in or we_in not low at its clock edge in cycle %0d, %0d such edges at %0d of %0d macros",
               first_accessed, first_cycle, all_accesses, accessed, MACROS);
    $finish;
  end
endmodule""")
    return "\n".join(lines) + "\n", seed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="stitched flat Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain description (chains.json)")
    parser.add_argument("--work", required=True, help="folder for models, testbench and build")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the asap7 platform's)")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for the cell models (default: asap7 TT)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for build and run")
    parser.add_argument("--vcd", help="write the pin activity of the last shift cycles to this VCD file")
    parser.add_argument("--vcd-cycles", type=int, default=400, help="shift cycles in the VCD window")
    options = parser.parse_args()

    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} is not installed")
    flow = os.environ.get("FLOW_HOME")
    lefs = options.lef
    if not lefs:
        if not flow:
            raise Failure("FLOW_HOME is not set and no --lef given")
        lefs = sorted(glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "*.lef")))
    for path in lefs + [options.netlist, options.chains]:
        if not os.path.isfile(path):
            raise Failure(f"missing file {path}")

    netlist = Netlist(options.netlist, read_lef(lefs))
    with open(options.chains) as handle:
        chains = json.load(handle)["chains"]
    used = set(netlist.cells.values())

    # Liberty of every flavour in use
    libraries = options.liberty
    if not libraries:
        flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
        libraries = []
        for suffix in sorted({cell.rsplit("_", 1)[1] for cell in used if "_ASAP7_75t_" in cell}):
            for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
                found = glob.glob(os.path.join(flow, "platforms", "asap7", "lib", "NLDM",
                                               f"asap7sc7p5t_{group}_{flavours[suffix]}_TT_nldm_*.lib*"))
                if not found:
                    raise Failure(f"no {group} Liberty for flavour {suffix}")
                libraries.append(sorted(found)[-1])
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # Cell models from Liberty functions, clock gates and stubs by hand
    plain = []
    for path in libraries:
        if path.endswith(".gz"):
            target = os.path.join(work, os.path.basename(path)[:-3])
            with gzip.open(path, "rt") as source, open(target, "w") as copy:
                copy.write(source.read())
            path = target
        plain.append(path)
    script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
    subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {work}/cells.v"],
                   check=True, timeout=options.timeout)
    with open(f"{work}/cells.v") as handle:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", handle.read(), flags=re.M))
    lef = read_lef_pins(lefs)
    with open(f"{work}/extra_cells.v", "w") as handle:
        for cell in sorted(used - modelled):
            if cell.startswith("ICG"):
                handle.write(CLOCK_GATE.format(name=cell))
            elif cell in lef and lef[cell]["block"]:
                handle.write(stub(cell, lef[cell], check=True))
            elif cell in lef and all(info["use"] in ("POWER", "GROUND") for info in lef[cell]["pins"].values()):
                handle.write(stub(cell, lef[cell]))
            else:
                raise Failure(f"no model for {cell}")
    macros = sorted(name for name, cell in netlist.cells.items() if lef.get(cell, {}).get("block"))
    if not macros:
        raise Failure("the netlist has no SRAM macro")

    activity = f"{work}/nets.vcd" if options.vcd else None
    for path in (activity, options.vcd):
        if path and os.path.exists(path):
            os.remove(path)
    text, seed = testbench(netlist.top, port_widths(options.netlist), chains, options.seed, macros,
                           activity, options.vcd_cycles)
    with open(f"{work}/scan_shift_tb.sv", "w") as handle:
        handle.write(text)

    # Objects of an earlier netlist, split into other files, would be linked beside the new ones
    shutil.rmtree(f"{work}/obj", ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-CFLAGS", "-O1", "-j", str(options.jobs), "--top-module", "scan_shift_tb",
             "--Mdir", f"{work}/obj", "-o", "scan_shift",
             f"{work}/cells.v", f"{work}/extra_cells.v", os.path.abspath(options.netlist),
             f"{work}/scan_shift_tb.sv"]
    # Only the netlist's nets are traced, and the trace build is compiled without optimization: with
    # the cell models traced, or at -O1, the trace code for 70,000 cells took over an hour to compile.
    if activity:
        with open(f"{work}/trace.vlt", "w") as handle:
            handle.write(f'`verilator_config\ntracing_off -file "{work}/cells.v"\n'
                         f'tracing_off -file "{work}/extra_cells.v"\n')
        build[build.index("-O1")] = "-O0"
        build[1:1] = ["--trace", "--trace-underscore", f"{work}/trace.vlt"]
    result = subprocess.run(build, cwd=work, capture_output=True, text=True, timeout=options.timeout)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise Failure("Verilator build failed")
    run = subprocess.run([f"{work}/obj/scan_shift", f"+verilator+seed+{seed}"], cwd=work,
                         capture_output=True, text=True, timeout=options.timeout)
    print(run.stdout.strip())
    finished = run.returncode == 0 and re.search(r"^(PASS|FAIL) scan shift:", run.stdout, flags=re.M)
    passed = finished and re.search(r"^PASS scan shift", run.stdout, flags=re.M) \
        and not re.search(r"^FAIL", run.stdout, flags=re.M)
    reported = len(re.findall(r"^macro \S+: \d+ clock edges in shift", run.stdout, flags=re.M))
    if finished and reported != len(macros):
        print(f"FAIL scan shift: {reported} of the {len(macros)} macros reported")
        passed = False

    # The activity is kept whatever the verdict, so that a netlist that fails can still be measured
    if activity and finished:
        if not os.path.isfile(activity):
            print(f"FAIL activity: the simulation wrote no {activity}")
            return 1
        os.makedirs(os.path.dirname(os.path.abspath(options.vcd)), exist_ok=True)
        pins, stamps = pin_activity(activity, options.vcd, netlist)
        # Shift cycles of 10 ns, in picoseconds
        if not pins or not stamps or stamps[-1] - stamps[0] != options.vcd_cycles * 10000:
            print(f"FAIL activity: {options.vcd} does not span {options.vcd_cycles} shift cycles on the cells' pins")
            return 1
        print(f"activity: {pins} pins over {options.vcd_cycles} shift cycles, {stamps[0] / 1000:.1f} to "
              f"{stamps[-1] / 1000:.1f} ns, in {options.vcd}")
    if not passed:
        print(run.stderr[-3000:])
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, ValueError, KeyError, subprocess.SubprocessError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
