"""Turn output ports of a gate netlist's top module into internal wires.

Usage: remove_outputs.py TOP PORT... < netlist.v > copy.v
"""

import re
import sys


def remove_outputs(text, top, ports):
    header = re.compile(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\(([^;]*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"remove_outputs: no module {top}")
    end = text.find("endmodule", match.end())
    names = [name.strip() for name in match.group(1).split(",")]
    body = text[match.end() : end]
    for port in ports:
        if port not in names:
            raise SystemExit(f"remove_outputs: {port} is not a port of {top}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"remove_outputs: no output declaration of {port}")
    return text[: match.start(1)] + ", ".join(names) + text[match.end(1) : match.end()] + body + text[end:]


if __name__ == "__main__":
    sys.stdout.write(remove_outputs(sys.stdin.read(), sys.argv[1], sys.argv[2:]))
