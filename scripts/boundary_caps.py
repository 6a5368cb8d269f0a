#!/usr/bin/env python3
"""Wire capacitance of each net across a tile boundary, from the top's and the tile's SPEF."""

import argparse
import sys

CAP_UNITS = {"PF": 1e3, "FF": 1.0}
HEADER = ("*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
          "*T_UNIT", "*R_UNIT", "*L_UNIT")


def fail(message):
    print(f"boundary_caps: {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = {}
        self.scale = None
        self.names = {}
        self.ports = set()
        # Each D_NET as its net, the pins of its *CONN and the sum of its capacitors in fF
        self.nets = []

    def error(self, number, line, why):
        fail(f"{self.path} line {number}: {why}: {line.strip()[:120]}")

    def name(self, token):
        if token.startswith("*"):
            try:
                return self.names[int(token[1:])]
            except (ValueError, KeyError):
                return None
        return token

    def pin(self, token):
        instance, delimiter, port = token.rpartition(self.header["*DELIMITER"])
        if not delimiter:
            return None, unescape(self.name(token) or "")
        instance = self.name(instance)
        return (unescape(instance) if instance else None), unescape(port)

    def read(self):
        try:
            with open(self.path) as handle:
                lines = handle.read().split("\n")
        except OSError as error:
            fail(f"{self.path}: {error.strerror}")
        section = "header"
        net = None
        pins = []
        total = 0.0
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]

            # Capacitors and resistors, most of the file
            if section == "cap" and key[0] != "*":
                if len(words) not in (3, 4) or not key.isdigit():
                    self.error(number, line, "not a capacitor")
                try:
                    total += float(words[-1])
                except ValueError:
                    self.error(number, line, "capacitance is not a single number")
                continue
            if section == "res" and key[0] != "*":
                if len(words) != 4 or not key.isdigit():
                    self.error(number, line, "not a resistor")
                continue

            # One net
            if key == "*D_NET" and section in ("names", "ports", "nets"):
                if len(words) != 3:
                    self.error(number, line, "not a D_NET line")
                if self.scale is None or any(self.header.get(word) is None
                                             for word in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER")):
                    self.error(number, line, "D_NET before the units and delimiters")
                net = self.name(words[1])
                if net is None:
                    self.error(number, line, "no name map entry")
                pins = []
                total = 0.0
                section = "net"
            elif key == "*CONN" and section == "net":
                section = "conn"
            elif key in ("*P", "*I") and section == "conn":
                instance, port = self.pin(words[1])
                if (key == "*I") != (instance is not None) or not port:
                    self.error(number, line, "pin not found")
                cell = words[words.index("*D") + 1] if "*D" in words[:-1] else None
                pins.append((instance, port, cell))
            elif key == "*CAP" and section in ("net", "conn"):
                section = "cap"
            elif key == "*RES" and section in ("net", "conn", "cap"):
                section = "res"
            elif key == "*END" and section in ("net", "conn", "cap", "res"):
                self.nets.append((unescape(net), pins, total * self.scale))
                net = None
                section = "nets"

            # Header, name map and ports
            elif key == "*NAME_MAP" and section == "header":
                section = "names"
            elif section == "names" and key[0] == "*" and key[1:].isdigit():
                if len(words) != 2:
                    self.error(number, line, "not a name map entry")
                self.names[int(key[1:])] = words[1]
            elif key == "*PORTS" and section in ("header", "names"):
                section = "ports"
            elif section == "ports" and key[0] != "*":
                self.ports.add(unescape(self.name(key) or ""))
            elif section == "header" and key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
                self.header[key] = "".join(words[1:])
            elif section == "header" and key == "*C_UNIT":
                if len(words) != 3 or words[2].upper() not in CAP_UNITS:
                    self.error(number, line, "unknown capacitance unit")
                self.scale = float(words[1]) * CAP_UNITS[words[2].upper()]
            elif section == "header" and key in HEADER:
                pass
            else:
                self.error(number, line, f"not expected in the {section} section")
        if net is not None:
            fail(f"{self.path}: the file ends inside the D_NET of {net}")
        if not self.nets:
            fail(f"{self.path}: no D_NET")
        return self


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_spef")
    parser.add_argument("tile_spef")
    parser.add_argument("tile_cell")
    parser.add_argument("output")
    arguments = parser.parse_args()

    top = Spef(arguments.top_spef).read()
    tile = Spef(arguments.tile_spef).read()
    # OpenSTA joins the two levels by name, so both must spell names alike
    for key in ("*DIVIDER", "*DELIMITER", "*BUS_DELIMITER"):
        if top.header[key] != tile.header[key]:
            fail(f"{key} is {top.header[key]} in the top's SPEF and {tile.header[key]} in the tile's")

    # The tile's share of each port
    inside = {}
    for net, pins, cap in tile.nets:
        ports = [port for instance, port, cell in pins if instance is None]
        if len(ports) > 1:
            fail(f"the tile's net {net} joins the ports {', '.join(ports)}")
        if ports:
            if ports[0] in inside:
                fail(f"the tile's port {ports[0]} has two D_NETs")
            inside[ports[0]] = cap
    for port in inside:
        if port not in tile.ports:
            fail(f"the tile's D_NET for {port} names no port of the tile")

    # Each top net that reaches a copy, with the copy's port nets added
    seen = set()
    rows = []
    for net, pins, cap in top.nets:
        copies = [(instance, port) for instance, port, cell in pins if cell == arguments.tile_cell]
        if not copies:
            continue
        tile_share = 0.0
        for copy in copies:
            if copy in seen:
                fail(f"the copy's pin {copy[0]}/{copy[1]} is on two of the top's nets")
            seen.add(copy)
            tile_share += inside.get(copy[1], 0.0)
        rows.append(f"{net} {cap + tile_share:.6f} {cap:.6f} {tile_share:.6f} {len(copies)}")
    if not rows:
        fail(f"no net of {arguments.top_spef} reaches a pin of {arguments.tile_cell}")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"boundary_caps: {len(rows)} nets reach {len(seen)} pins of the copies of {arguments.tile_cell}, "
          f"{len(inside)} of its {len(tile.ports)} ports have a net inside")


if __name__ == "__main__":
    main()
