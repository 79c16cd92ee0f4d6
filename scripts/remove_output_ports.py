#!/usr/bin/env python3
"""Copy a structural netlist with some outputs of its top turned into inner wires."""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_output_ports.py NETLIST OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    try:
        text = open(source).read()
    except OSError as error:
        sys.exit("remove_output_ports.py: cannot read %s (%s)" % (source, error.strerror))

    # Port list of the top module
    header = re.compile(r"(\bmodule\s+\\?%s\s*\()(.*?)(\)\s*;)" % re.escape(top), re.S)
    match = header.search(text)
    if not match:
        sys.exit("remove_output_ports.py: no module %s in %s" % (top, source))
    names = [name.strip() for name in match.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit("remove_output_ports.py: %s has no port %s" % (top, " ".join(sorted(missing))))
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = match.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # Declarations become wires, so the drivers stay connected.
    for port in ports:
        declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda found: found.group(1) + "wire " + found.group(2) + port + ";", body, count=1)
        if count != 1:
            sys.exit("remove_output_ports.py: no output declaration of %s" % port)

    with open(target, "w") as out:
        out.write(text[:match.start()] + match.group(1) + kept + match.group(3) + body + text[body_end:])


if __name__ == "__main__":
    main()
