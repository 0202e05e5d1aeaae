#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    end = text.find("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, found = declaration.subn(r"\1wire\2" + port + ";", body)
        if found != 1:
            sys.exit(f"drop_ports: no single output declaration of {port}")
    return text[:match.start()] + f"module {top}({kept});" + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN.v OUT.v TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, ports))


if __name__ == "__main__":
    main()
