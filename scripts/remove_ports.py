#!/usr/bin/env python3
"""Copy of a gate-level netlist with some output ports of its top module turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", default="squaring_engine")
    parser.add_argument("--port", action="append", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(arguments.top), text, re.M | re.S)
    if not header:
        raise SystemExit("remove_ports: no module %s in %s" % (arguments.top, arguments.netlist))
    ports = [port.strip() for port in header.group(1).split(",")]
    end = text.index("endmodule", header.end())
    body = text[header.end():end]
    for port in arguments.port:
        if port not in ports:
            raise SystemExit("remove_ports: %s is not a port of %s" % (port, arguments.top))
        ports.remove(port)

        # Declare the port as a wire, keeping its range
        body, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("remove_ports: no output declaration of %s" % port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + body + text[end:]
    open(arguments.output, "w").write(text)
    print("remove_ports: %s without %s written to %s" % (arguments.netlist, ", ".join(arguments.port), arguments.output))


if __name__ == "__main__":
    sys.exit(main())
