#!/usr/bin/env python3
# Scan shift bench generator

import argparse
import random
import re
import sys
from pathlib import Path

from design_files import ReadError, open_text, say

TOP = "sculptor_bse"
CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"SDFH")
THRESHOLD_LIBRARY = re.compile(r"_ASAP7_75t_S?L$")
THRESHOLD_CELL_NAME = re.compile(r"^(\s*\w+)_ASAP7_75t_S?L(\s)", re.M)
NON_INVERTING = re.compile(r"(BUF|HB)\w*_ASAP7_75t_R$")
INVERTING = re.compile(r"(INV|CKINV)\w*_ASAP7_75t_R$")
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")
RESULT_LINE = re.compile(r"^scan-shift: chain (\d+) clock (\w+) length (\d+) "
                         r"scan_out (\d+) compared (\d+) mismatches state (\d+) compared (\d+) mismatches$")


# Chain list

def read_chains(path):
    """Return the chains of a list written by the stitching step, in chain order."""
    chains = {}
    current = None
    for number, line in enumerate(open_text(path).splitlines(), 1):
        if not line.strip():
            continue
        header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+)", line.strip())
        if header:
            chain = int(header[1])
            if chain in chains:
                raise ReadError(f"{path}:{number}: chain {chain} is listed twice")
            current = {"chain": chain, "clock": header[2], "length": int(header[3]), "flops": []}
            chains[chain] = current
            continue
        if current is None or not line.startswith(" ") or len(line.split()) != 1:
            raise ReadError(f"{path}:{number}: unreadable line '{line[:60]}'")
        current["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))

    # Check the counts
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            raise ReadError(f"{path}: chain {chain['chain']} says length {chain['length']} "
                            f"but lists {len(chain['flops'])} flops")
    missing = [str(chain) for chain in range(CHAIN_COUNT) if chain not in chains]
    if missing:
        raise ReadError(f"{path}: chain {', '.join(missing)} missing")
    extra = [str(chain) for chain in chains if chain >= CHAIN_COUNT]
    if extra:
        raise ReadError(f"{path}: chain {', '.join(extra)} beyond the {CHAIN_COUNT} chains of the design")
    return [chains[chain] for chain in range(CHAIN_COUNT)]


# Netlist

def net_key(tokens):
    """Return one net as written in the netlist, with a bit select if there is one."""
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{tokens[0]}[{tokens[2]}]"
    if len(tokens) == 1:
        return tokens[0]
    raise ReadError(f"unreadable connection '{' '.join(tokens)}'")


def read_netlist(path):
    """Return ports and instances of a flat structural netlist."""
    text = open_text(path)

    # Blank the comments
    # Blanks keep every offset, so a broken copy can be edited in the original text.
    plain = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: " " * len(match.group()), text, flags=re.S)
    tokens = [(match.group(), match.start(), match.end()) for match in TOKEN.finditer(plain)]
    if not tokens or tokens[0][0] != "module":
        raise ReadError(f"{path}: no module at the start")
    if len(re.findall(r"^\s*module\b", plain, re.M)) != 1:
        raise ReadError(f"{path}: the netlist is not flat")
    if tokens[1][0] != TOP:
        raise ReadError(f"{path}: top module is {tokens[1][0]}, not {TOP}")

    # Split into statements
    statements = []
    statement = []
    depth = 0
    for token in tokens:
        if token[0] == "endmodule":
            break
        if token[0] in "([{":
            depth += 1
        elif token[0] in ")]}":
            depth -= 1
        if token[0] == ";" and depth == 0:
            statements.append(statement)
            statement = []
        else:
            statement.append(token)

    # Read each statement
    ports = []
    instances = {}
    aliases = {}
    for statement in statements[1:]:
        words = [token[0] for token in statement]
        if words[0] in ("input", "output"):
            width = 1
            names = words[1:]
            if names[0] == "[":
                width = abs(int(names[1]) - int(names[3])) + 1
                names = names[5:]
            for name in names:
                if name != ",":
                    ports.append({"name": name, "direction": words[0], "width": width})
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            equals = words.index("=")
            aliases[net_key(words[1:equals])] = net_key(words[equals + 1:])
            continue
        if len(words) < 4 or words[2] != "(" or words[-1] != ")":
            raise ReadError(f"{path}: unreadable statement '{' '.join(words[:6])}'")
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                raise ReadError(f"{path}: instance {name}: unreadable pin near '{' '.join(words[position:position + 4])}'")
            pin = words[position + 1]
            level = 0
            end = position + 2
            while True:
                if words[end] == "(":
                    level += 1
                elif words[end] == ")":
                    level -= 1
                    if level == 0:
                        break
                end += 1
            inside = words[position + 3:end]
            span = (statement[position + 3][1], statement[end - 1][2]) if inside else None
            if inside and inside[0] == "{":
                nets = []
                part = []
                for word in inside[1:-1] + [","]:
                    if word == ",":
                        nets.append(net_key(part))
                        part = []
                    else:
                        part.append(word)
            elif inside:
                nets = [net_key(inside)]
            else:
                nets = []
            pins[pin] = {"nets": nets, "span": span}
            position = end + 1
        instances[name.lstrip("\\")] = {"cell": cell, "pins": pins}
    return text, ports, instances, aliases


def read_output_pins(paths):
    """Return the output pins of every module in the cell models."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", " ", open_text(path))
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;)]*)", body):
                declaration = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration)
                pins.update(word for word in re.split(r"[\s,]+", declaration) if word)
            outputs[name] = pins
    return outputs


# Chain tracing

def build_drivers(ports, instances, outputs):
    drivers = {}
    for port in ports:
        if port["direction"] == "input":
            for bit in range(port["width"]):
                key = port["name"] if port["width"] == 1 else f"{port['name']}[{bit}]"
                drivers[key] = ("port", key)
    for name, instance in instances.items():
        cell_outputs = outputs.get(instance["cell"])
        if cell_outputs is None:
            raise ReadError(f"no model for cell {instance['cell']} of {name}")
        for pin, connection in instance["pins"].items():
            if pin in cell_outputs:
                for net in connection["nets"]:
                    drivers[net] = ("instance", name, pin)
    return drivers


def trace_back(net, drivers, instances, aliases):
    """Follow a net back through buffers and inverters to a scan flop or a port."""
    parity = 0
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        driver = drivers.get(net)
        if driver is None:
            return {"kind": "undriven", "name": net, "parity": parity}
        if driver[0] == "port":
            return {"kind": "port", "name": driver[1], "parity": parity}
        name, pin = driver[1], driver[2]
        cell = instances[name]["cell"]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return {"kind": "flop", "name": name, "parity": parity}
        if INVERTING.match(cell):
            parity ^= 1
        elif not NON_INVERTING.match(cell):
            return {"kind": "cell", "name": f"{name} ({cell})", "parity": parity}
        net = instances[name]["pins"]["A"]["nets"][0]
    return {"kind": "loop", "name": net, "parity": parity}


def describe(source):
    return f"{source['kind']} {source['name']}"


# Broken copies

def break_link(text, instances, chain, position):
    """Swap the scan inputs of two neighbouring flops, so the chain skips one flop, which feeds itself."""
    first = instances[chain["flops"][position - 1]]["pins"]["SI"]
    second = instances[chain["flops"][position]]["pins"]["SI"]
    first_text = text[first["span"][0]:first["span"][1]]
    second_text = text[second["span"][0]:second["span"][1]]
    edits = sorted([(first["span"], second_text), (second["span"], first_text)], reverse=True)
    for (start, end), replacement in edits:
        text = text[:start] + replacement + text[end:]
    return text


# Bench

def reference(net):
    """Return a hierarchical reference to a net of the design under test."""
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def write_bench(path, ports, chains, cycles, folder):
    lines = [
        "// Scan shift bench",
        "// Generated by scripts/scan_shift_bench.py, do not edit.",
        "",
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam integer CYCLES = {cycles};",
        "  localparam integer REPORT_LIMIT = 8;",
        "",
    ]

    # Declare the ports
    for port in ports:
        kind = "reg" if port["direction"] == "input" else "wire"
        width = f" [{port['width'] - 1}:0]" if port["width"] > 1 else ""
        lines.append(f"  {kind}{width} {port['name']};")
    lines += [
        "",
        "  reg [15:0] pattern [0:CYCLES - 1];",
        "  reg [15:0] expected_out [0:CYCLES - 1];",
        "  reg [15:0] expected_valid [0:CYCLES - 1];",
        f"  integer out_compared [0:{CHAIN_COUNT - 1}];",
        f"  integer out_mismatches [0:{CHAIN_COUNT - 1}];",
        f"  integer state_compared [0:{CHAIN_COUNT - 1}];",
        f"  integer state_mismatches [0:{CHAIN_COUNT - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer failures;",
        "",
        f"  {TOP} dut (",
    ]
    lines.append(",\n".join(f"    .{port['name']}({port['name']})" for port in ports))
    lines += ["  );", ""]

    # Gather each chain's flop outputs
    # Bit j - 1 of a state vector is the flop at position j from scan_in, and the polarity
    # vector gives the inversions that the scan flops and the inverters on the links add.
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        lines.append(f"  // Chain {number}")
        lines.append(f"  wire [{length - 1}:0] state_{number} = {{")
        lines.append(",\n".join(f"    {reference(net)}" for net in reversed(chain["outputs"])))
        lines.append("  };")
        polarity = "".join(str(bit) for bit in reversed(chain["polarity"]))
        lines.append(f"  localparam [{length - 1}:0] POLARITY_{number} = {length}'b{polarity};")
        lines.append(f"  reg [{length - 1}:0] model_{number};")
        lines.append("")

    # Compare every chain's flops with its shift model
    lines.append("  // Compare the flops with the models")
    lines.append("  task automatic check_states;")
    lines.append("    integer position;")
    lines.append("    begin")
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        lines += [
            f"      if (cycle >= {length - 1}) begin",
            f"        state_compared[{number}] = state_compared[{number}] + {length};",
            f"        if ((state_{number} ^ POLARITY_{number}) !== model_{number}) begin",
            f"          for (position = 0; position < {length}; position = position + 1) begin",
            f"            if ((state_{number}[position] ^ POLARITY_{number}[position]) !== model_{number}[position]) begin",
            f"              if (state_mismatches[{number}] < REPORT_LIMIT)",
            f"                $display(\"scan-shift: chain {number} cycle %0d flop %0d holds %b, expected %b\", cycle, position + 1,",
            f"                         state_{number}[position], model_{number}[position] ^ POLARITY_{number}[position]);",
            f"              state_mismatches[{number}] = state_mismatches[{number}] + 1;",
            "            end",
            "          end",
            "        end",
            "      end",
        ]
    lines += ["    end", "  endtask", ""]

    # Shift every chain's model by one bit
    lines.append("  // Shift the models")
    lines.append("  task automatic shift_models;")
    lines.append("    begin")
    for chain in chains:
        number = chain["chain"]
        if chain["length"] > 1:
            lines.append(f"      model_{number} = {{model_{number}[{chain['length'] - 2}:0], pattern[cycle][{number}]}};")
        else:
            lines.append(f"      model_{number} = pattern[cycle][{number}];")
    lines += ["    end", "  endtask", ""]

    # Drive the inputs and run the shift
    tied = [port for port in ports if port["direction"] == "input"
            and port["name"] not in ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode", "scan_in")]
    lines += [
        "  initial begin",
        f"    $readmemh(\"{folder}/scan_in.hex\", pattern);",
        f"    $readmemh(\"{folder}/scan_out.hex\", expected_out);",
        f"    $readmemh(\"{folder}/scan_out_valid.hex\", expected_valid);",
        f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "      out_compared[chain] = 0;",
        "      out_mismatches[chain] = 0;",
        "      state_compared[chain] = 0;",
        "      state_mismatches[chain] = 0;",
        "    end",
        "",
        "    // Hold shift mode with both resets released",
        "    // In scan_mode each reset synchroniser passes its pin straight through, so high pins keep",
        "    // every synchronous reset away while the chains shift.",
        "    clk = 1'b0;",
        "    pclk = 1'b0;",
        "    rst_n = 1'b1;",
        "    presetn = 1'b1;",
        "    scan_en = 1'b1;",
        "    scan_mode = 1'b1;",
        "    scan_in = 16'h0000;",
    ]
    for port in tied:
        lines.append(f"    {port['name']} = {port['width']}'d0;")
    lines += [
        "    #10;",
        "",
        "    // Shift at 10 ns on both clocks",
        "    // The pclk edge comes 3 ns after the clk edge, so a flop on the other clock than its",
        "    // chain's takes a bit too early or too late and shows as a mismatch.",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #2;",
        "      clk = 1'b1;",
        "      #3;",
        "      pclk = 1'b1;",
        "      #2;",
        "      clk = 1'b0;",
        "      #2;",
        "      shift_models();",
        f"      for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1) begin",
        "        if (expected_valid[cycle][chain]) begin",
        "          out_compared[chain] = out_compared[chain] + 1;",
        "          if (scan_out[chain] !== expected_out[cycle][chain]) begin",
        "            if (out_mismatches[chain] < REPORT_LIMIT)",
        "              $display(\"scan-shift: chain %0d cycle %0d scan_out %b, expected %b\", chain, cycle,",
        "                       scan_out[chain], expected_out[cycle][chain]);",
        "            out_mismatches[chain] = out_mismatches[chain] + 1;",
        "          end",
        "        end",
        "      end",
        "      check_states();",
        "      if (cycle % 500 == 0)",
        "        $display(\"scan-shift: cycle %0d of %0d\", cycle, CYCLES);",
        "      #1;",
        "      pclk = 1'b0;",
        "    end",
        "",
        "    // Report each chain",
        "    failures = 0;",
    ]
    for chain in chains:
        number = chain["chain"]
        lines.append(
            f"    $display(\"scan-shift: chain {number} clock {chain['clock']} length {chain['length']} "
            f"scan_out %0d compared %0d mismatches state %0d compared %0d mismatches\", "
            f"out_compared[{number}], out_mismatches[{number}], state_compared[{number}], state_mismatches[{number}]);")
    lines += [
        f"    for (chain = 0; chain < {CHAIN_COUNT}; chain = chain + 1)",
        "      failures = failures + out_mismatches[chain] + state_mismatches[chain];",
        "    if (failures != 0) begin",
        "      $display(\"SCAN SHIFT FAIL: %0d mismatches\", failures);",
        "      $fatal(1, \"scan shift mismatches\");",
        "    end",
        "    $display(\"SCAN SHIFT PASS\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# Generation

def generate(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(arguments.cell_models)
    models = [kit / name for name in KIT_MODELS] + [Path(arguments.sram_model).resolve()]
    for model in models:
        if not model.is_file():
            raise ReadError(f"{model}: no such cell model")

    # Read the inputs
    say(f"scan-shift: reading chain list {arguments.chains}")
    chains = read_chains(arguments.chains)
    say(f"scan-shift: reading netlist {arguments.netlist}")
    text, ports, instances, aliases = read_netlist(arguments.netlist)
    say(f"scan-shift: {len(instances)} instances, {len(ports)} ports")

    # Use the kit's RVT models for every threshold voltage
    # The models are the same function at each threshold voltage, and the kit has RVT models only.
    threshold_cells = 0
    for instance in instances.values():
        renamed = THRESHOLD_LIBRARY.sub("_ASAP7_75t_R", instance["cell"])
        threshold_cells += renamed != instance["cell"]
        instance["cell"] = renamed
    outputs = read_output_pins(models)
    drivers = build_drivers(ports, instances, outputs)

    # Break a copy on request
    findings = []
    if arguments.broken:
        if not 0 <= arguments.broken_chain < CHAIN_COUNT:
            raise ReadError(f"there is no chain {arguments.broken_chain} to break")
        chain = chains[arguments.broken_chain]
        position = arguments.broken_position or chain["length"] // 2
        if not 1 <= position < chain["length"]:
            raise ReadError(f"position {position} is outside chain {chain['chain']}")
        first, second = chain["flops"][position - 1], chain["flops"][position]
        if arguments.broken == "link":
            say(f"scan-shift: BROKEN COPY, scan inputs of chain {chain['chain']} flops {position} and {position + 1} swapped")
            text = break_link(text, instances, chain, position)
            instances[first]["pins"]["SI"], instances[second]["pins"]["SI"] = \
                instances[second]["pins"]["SI"], instances[first]["pins"]["SI"]
        else:
            say(f"scan-shift: BROKEN LIST, chain {chain['chain']} entries {position} and {position + 1} exchanged")
            chain["flops"][position - 1], chain["flops"][position] = second, first

    # Check that every scan flop is listed once
    listed = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in listed:
                findings.append(f"flop {name} is listed in chains {listed[name]} and {chain['chain']}")
            listed[name] = chain["chain"]
            if name not in instances:
                raise ReadError(f"chain {chain['chain']}: flop {name} is not in the netlist")
            if not SCAN_FLOP.match(instances[name]["cell"]):
                raise ReadError(f"chain {chain['chain']}: {name} is a {instances[name]['cell']}, not a scan flop")
    unlisted = sorted(name for name, instance in instances.items()
                      if SCAN_FLOP.match(instance["cell"]) and name not in listed)
    for name in unlisted:
        findings.append(f"scan flop {name} is in no chain")

    # Trace each link of each chain
    # The list gives the order, and the netlist gives each link's inversions. A link that leads
    # somewhere else than the list says is reported here, and the simulation must fail on it too.
    for chain in chains:
        number = chain["chain"]
        previous = ("port", f"scan_in[{number}]")
        chain["outputs"] = []
        chain["polarity"] = []
        chain["links"] = []
        polarity = 0
        for position, name in enumerate(chain["flops"], 1):
            flop = instances[name]
            source = trace_back(flop["pins"]["SI"]["nets"][0], drivers, instances, aliases)
            if (source["kind"], source["name"]) != previous:
                findings.append(f"chain {number} flop {position} ({name}) takes its scan input from "
                                f"{describe(source)}, the list says {previous[0]} {previous[1]}")
            chain["links"].append(source["parity"])
            polarity ^= source["parity"] ^ 1
            chain["polarity"].append(polarity)
            chain["outputs"].append(flop["pins"]["QN"]["nets"][0])
            previous = ("flop", name)
        port = trace_back(f"scan_out[{number}]", drivers, instances, aliases)
        if (port["kind"], port["name"]) != previous:
            findings.append(f"chain {number} scan_out comes from {describe(port)}, the list says {previous[0]} {previous[1]}")
        chain["out_polarity"] = polarity ^ port["parity"]
        say(f"scan-shift: chain {number} clock {chain['clock']} length {chain['length']}, "
            f"{sum(chain['links'])} links invert, scan_out polarity {chain['out_polarity']}")

    # Record the findings
    for finding in findings[:20]:
        say(f"scan-shift: netlist and list differ: {finding}")
    if len(findings) > 20:
        say(f"scan-shift: {len(findings) - 20} more differences in {out / 'structure.txt'}")
    say(f"scan-shift: {len(findings)} differences between the netlist and the chain list")
    (out / "structure.txt").write_text(f"differences {len(findings)}\n" + "".join(f"{line}\n" for line in findings))

    # Draw the patterns
    # Every chain gets its own stream, long enough to fill the longest chain and then to push
    # the whole fill out again, so every scan_out sees more pattern bits than its chain holds.
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * (longest + arguments.margin)
    streams = []
    for chain in chains:
        generator = random.Random(f"{arguments.seed}:{chain['chain']}")
        streams.append([generator.getrandbits(1) for cycle in range(cycles)])

    # Predict each scan_out
    # After edge k the last flop holds pattern bit k + 1 - length, with the chain's polarity.
    expected = [0] * cycles
    valid = [0] * cycles
    for chain, stream in zip(chains, streams):
        number = chain["chain"]
        for cycle in range(chain["length"] - 1, cycles):
            bit = stream[cycle + 1 - chain["length"]] ^ chain["out_polarity"]
            expected[cycle] |= bit << number
            valid[cycle] |= 1 << number
    pattern = [sum(stream[cycle] << chain["chain"] for chain, stream in zip(chains, streams)) for cycle in range(cycles)]
    for name, words in (("scan_in.hex", pattern), ("scan_out.hex", expected), ("scan_out_valid.hex", valid)):
        (out / name).write_text("".join(f"{word:04x}\n" for word in words))

    # Write the netlist copy, the bench and the file list
    netlist_copy, renamed = THRESHOLD_CELL_NAME.subn(r"\1_ASAP7_75t_R\2", text)
    if renamed != threshold_cells:
        raise ReadError(f"renamed {renamed} cells for the RVT models, but the netlist has {threshold_cells}")
    (out / "netlist.v").write_text(netlist_copy)
    write_bench(out / "scan_shift_tb.sv", ports, chains, cycles, out.resolve())
    with open(out / "positions.txt", "w") as positions:
        for chain in chains:
            for position, name in enumerate(chain["flops"], 1):
                positions.write(f"{chain['chain']} {position} {name}\n")
    files = [str(model) for model in models] + [str((out / "netlist.v").resolve()), str((out / "scan_shift_tb.sv").resolve())]
    (out / "files.f").write_text("\n".join(files) + "\n")
    say(f"scan-shift: bench of {cycles} cycles written to {out}")


# Verdict

def judge(arguments):
    log = Path(arguments.log)
    if not log.is_file():
        say(f"scan-shift: FAIL, no simulation log {log}")
        return 1
    results = {}
    for line in log.read_text(errors="replace").splitlines():
        match = RESULT_LINE.match(line.strip())
        if match:
            results[int(match[1])] = [int(value) for value in match.groups()[2:]]
    passed = "SCAN SHIFT PASS" in log.read_text(errors="replace")

    # Show the end of a log without results
    if arguments.status != 0 and not results:
        for line in log.read_text(errors="replace").splitlines()[-15:]:
            say(f"  {line}")
    structure = Path(arguments.out) / "structure.txt"
    differences = int(structure.read_text().split()[1]) if structure.is_file() else None

    # Expect a failure in the broken chain
    if arguments.expect_failure is not None:
        chain = arguments.expect_failure
        if chain not in results:
            say(f"scan-shift: FAIL, the broken run gave no result for chain {chain} (see {log})")
            return 1
        length, out_compared, out_mismatches, state_compared, state_mismatches = results[chain]
        if arguments.status == 0 or passed or out_mismatches + state_mismatches == 0:
            say(f"scan-shift: FAIL, the simulation did not fail on broken chain {chain}")
            return 1

        # Require the other chains to pass
        # A run in which every chain fails shows a broken bench, not a check that finds the break.
        others = [other for other in range(CHAIN_COUNT) if other != chain
                  and (other not in results or results[other][2] + results[other][4] != 0)]
        if others:
            say(f"scan-shift: FAIL, chains {others} fail or are missing as well as broken chain {chain}")
            return 1
        say(f"scan-shift: broken chain {chain} fails as expected "
            f"({out_mismatches} scan_out and {state_mismatches} state mismatches)")
        return 0

    # Expect every chain to pass
    verdict = 0
    missing = [chain for chain in range(CHAIN_COUNT) if chain not in results]
    if missing:
        say(f"scan-shift: FAIL, no result for chains {missing}")
        verdict = 1
    if arguments.status != 0 or not passed:
        say(f"scan-shift: FAIL, the simulation exited with {arguments.status} (see {log})")
        verdict = 1
    if differences != 0:
        say(f"scan-shift: FAIL, the netlist and the chain list differ ({structure})")
        verdict = 1
    for chain, (length, out_compared, out_mismatches, state_compared, state_mismatches) in sorted(results.items()):
        if out_compared < length or state_compared < length:
            say(f"scan-shift: FAIL, chain {chain} compared too few bits")
            verdict = 1
    if verdict == 0:
        say(f"scan-shift: PASS, {CHAIN_COUNT} chains, every bit as expected")
    return verdict


def main():
    parser = argparse.ArgumentParser(description="Scan shift bench for a netlist of sculptor_bse")
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("generate", help="write the bench and its expected data")
    make.add_argument("--netlist", required=True)
    make.add_argument("--chains", required=True, help="chain list of the stitching step")
    make.add_argument("--out", required=True, help="build folder")
    make.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    make.add_argument("--sram-model", required=True)
    make.add_argument("--seed", type=int, default=1)
    make.add_argument("--margin", type=int, default=64, help="shift cycles beyond the longest chain")
    make.add_argument("--broken", choices=("link", "list"),
                      help="swap two neighbouring flops' scan inputs in the netlist, or exchange two list entries")
    make.add_argument("--broken-chain", type=int, default=7)
    make.add_argument("--broken-position", type=int, default=0, help="first of the two flops, from 1 (default the middle)")
    verdict = commands.add_parser("judge", help="judge a simulation log")
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--out", required=True, help="build folder")
    verdict.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    verdict.add_argument("--expect-failure", type=int, metavar="CHAIN", help="pass only if this chain fails")
    arguments = parser.parse_args()

    if arguments.command == "judge":
        sys.exit(judge(arguments))
    try:
        generate(arguments)
    except ReadError as error:
        say(f"scan-shift: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
