#!/usr/bin/env python3
# Port removal for equivalence

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with output ports of its top module turned into wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    arguments = parser.parse_args()

    text = open(arguments.source).read()
    header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"FAIL: no module {arguments.top} in {arguments.source}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    # Drop each port from the header and declare it as a wire
    names = [name.strip() for name in header[1].split(",")]
    for port in arguments.port:
        if port not in names:
            sys.exit(f"FAIL: {port} is no port of {arguments.top}")
        names.remove(port)
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"FAIL: no output declaration of {port}")
        print(f"removed port {port}", flush=True)

    # Write the copy
    new_header = f"module {arguments.top}({', '.join(names)});"
    with open(arguments.target, "w") as output:
        output.write(text[:header.start()] + new_header + body + text[end:])


if __name__ == "__main__":
    main()
