"""Tie input pins of a hardened block's instances low in a copy of a netlist.

Usage: tie_block_pins.py SOURCE TARGET MASTER:PIN [MASTER:PIN ...]

Every instance of MASTER in SOURCE gets its pin PIN connected to zeros of the
same width, and the copy is written to TARGET. The equivalence check of a top
uses it for the hardened bank's scan inputs: the RTL ties them low, and the
layout drives them from the top's scan chains, which matter only with the scan
enable high, a case that the proof holds out by holding scan_en low.

It stops, with an error, where MASTER has no instance, where an instance does
not connect PIN, or where a connection is not a single net or a concatenation
of single nets, since the width could then not be read.
"""
import re
import sys

NET = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"


def width(connection):
    text = connection.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            sys.exit(f"tie_block_pins: unreadable connection {text!r}")
        parts = [part.strip() for part in text[1:-1].split(",")]
    else:
        parts = [text]
    for part in parts:
        if not re.fullmatch(NET, part + " " if part.startswith("\\") else part):
            sys.exit(f"tie_block_pins: connection {text!r} holds {part!r}, not a single net")
    return len(parts)


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target = sys.argv[1:3]
    pairs = []
    for item in sys.argv[3:]:
        if item.count(":") != 1:
            sys.exit(f"tie_block_pins: {item!r} is not MASTER:PIN")
        pairs.append(tuple(item.split(":")))
    with open(source) as handle:
        text = handle.read()

    for master, pin in pairs:
        pieces = []
        position = 0
        instances = 0
        for start in re.finditer(rf"^\s*{re.escape(master)}\s+(\\\S+|\w+)\s*\(", text, re.M):
            end = text.find(");", start.end())
            if end < 0:
                sys.exit(f"tie_block_pins: instance {start.group(1)} of {master} has no end")
            body = text[start.end():end]
            match = re.search(rf"\.{re.escape(pin)}\s*\(", body)
            if not match:
                sys.exit(f"tie_block_pins: instance {start.group(1)} of {master} does not connect {pin}")
            depth = 1
            index = match.end()
            while depth:
                if index >= len(body):
                    sys.exit(f"tie_block_pins: pin {pin} of {start.group(1)} has no closing bracket")
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            bits = width(body[match.end():index - 1])
            body = body[:match.start()] + f".{pin}({bits}'b{'0' * bits})" + body[index:]
            pieces.append(text[position:start.end()])
            pieces.append(body)
            position = end
            instances += 1
        if instances == 0:
            sys.exit(f"tie_block_pins: no instance of {master} in {source}")
        pieces.append(text[position:])
        text = "".join(pieces)
        print(f"tie_block_pins: {pin} tied low on {instances} instances of {master}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
