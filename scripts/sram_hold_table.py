#!/usr/bin/env python3
# Hold padding on the line SRAMs' inputs, SRAM by SRAM, beside each SRAM's
# clock latency
#
# Reads a final netlist (structural Verilog of one module) and the table
# that scripts/check_clocks.tcl writes for the same layout. For each line
# SRAM it counts the hold buffers (instances named hold<number>) on the
# chains that end at its input pins, following each input net back through
# hold buffers and at most one other inverter or buffer, as
# scripts/count_hold_buffers.tcl follows the qn_inverter paths; and it
# gives the SRAM's clock latency and its lead on the register mean from the
# table's rows for one corner and mode. A statement that it does not parse,
# an SRAM without a latency row, a row for an SRAM that the netlist lacks,
# or a netlist without line SRAMs stops it with FAIL.
#
# Usage: sram_hold_table.py NETLIST CLOCKS_CSV [--corner ss] [--mode func]
#        [--clock clk] [--csv OUT]

import argparse
import csv
import re
import sys

NAME = "sram_hold_table"
SRAM_PREFIX = "fakeram"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "rd_out"}
PASS_THROUGH = ("INV", "BUF")
HOLD_NAME = re.compile(r"^hold\d+$")
PIN = re.compile(r"\.(\w+)\s*\(")


class Stop(Exception):
    pass


def strip_name(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_top(text, separator):
    """Split on a separator outside braces and parentheses."""
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def net_list(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise Stop(f"unbalanced concatenation {expression[:60]}")
        return [strip_name(item) for item in split_top(expression[1:-1], ",")]
    return [strip_name(expression)] if expression else []


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Stop(f"cannot read {path}: {error}")
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        raise Stop(f"{path} holds {len(modules)} modules, not one")
    body = modules[0]
    # Statements end at ';' outside escaped names; escaped names end at white space
    statements, current, index = [], [], 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        raise Stop(f"text after the last statement: {''.join(current).strip()[:60]}")
    header, statements = statements[0], statements[1:]
    instances, aliases = {}, {}
    for statement in statements:
        words = statement.split(None, 1)
        if not words:
            continue
        keyword = words[0]
        if keyword in ("input", "output", "inout", "wire"):
            continue
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise Stop(f"unparsed assign: {statement[:80]}")
            aliases[strip_name(match.group(1))] = strip_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise Stop(f"unparsed statement: {statement[:80]}")
        cell, name, ports = match.groups()
        pins = {}
        for port in split_top(ports, ","):
            pin = PIN.match(port)
            if not pin or not port.endswith(")"):
                raise Stop(f"unparsed connection of {name}: {port[:80]}")
            pins[pin.group(1)] = net_list(port[pin.end():-1])
        instances[strip_name(name)] = (cell, pins)
    return instances, aliases


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[net] = name
    return drivers


def count_sram_padding(instances, aliases):
    drivers = drivers_of(instances)
    table = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith(SRAM_PREFIX):
            continue
        buffers = set()
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS or pin == "clk":
                continue
            for net in nets:
                passed = False
                for _ in range(64):
                    net = aliases.get(net, net)
                    driver = drivers.get(net)
                    if driver is None:
                        break
                    driver_cell, driver_pins = instances[driver]
                    if HOLD_NAME.match(driver):
                        if set(driver_pins) != {"A", "Y"}:
                            raise Stop(f"hold buffer {driver} is not a one-input, one-output cell")
                        buffers.add(driver)
                        net = driver_pins["A"][0]
                        continue
                    if driver_cell.startswith(PASS_THROUGH) and not passed and "A" in driver_pins:
                        passed = True
                        net = driver_pins["A"][0]
                        continue
                    break
                else:
                    raise Stop(f"a chain into {name}/{pin} is longer than 64 cells")
        table[name] = len(buffers)
    if not table:
        raise Stop("the netlist has no line SRAM")
    return table


def read_latencies(path, corner, mode, clock):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        raise Stop(f"cannot read {path}: {error}")
    latencies, mean = {}, None
    for row in rows:
        if (row.get("corner"), row.get("mode"), row.get("clock")) != (corner, mode, clock):
            continue
        if row["figure"] == "sram_pin":
            latencies[row["pin"].rsplit("/", 1)[0]] = float(row["value_ps"])
        elif row["figure"] == "mean":
            mean = float(row["value_ps"])
    if mean is None:
        raise Stop(f"{path} has no register mean of {clock} at {corner} {mode}")
    if not latencies:
        raise Stop(f"{path} has no sram_pin rows of {clock} at {corner} {mode}")
    return latencies, mean


def main():
    parser = argparse.ArgumentParser(description="hold padding on each line SRAM beside its clock latency")
    parser.add_argument("netlist")
    parser.add_argument("clocks_csv")
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--csv")
    arguments = parser.parse_args()
    try:
        instances, aliases = read_netlist(arguments.netlist)
        padding = count_sram_padding(instances, aliases)
        latencies, mean = read_latencies(arguments.clocks_csv, arguments.corner, arguments.mode, arguments.clock)
        missing = sorted(set(padding) - set(latencies))
        extra = sorted(set(latencies) - set(padding))
        if missing:
            raise Stop(f"no clock latency for {len(missing)} line SRAMs, such as {missing[0]}")
        if extra:
            raise Stop(f"latency rows for {len(extra)} SRAMs that the netlist lacks, such as {extra[0]}")
    except Stop as error:
        print(f"{NAME}: FAIL {error}")
        return 1
    print(f"{NAME}: {len(instances)} cells, register mean of {arguments.clock} {mean:.1f} ps "
          f"at {arguments.corner} {arguments.mode}")
    print(f"{NAME}: {'line SRAM':40s} {'latency':>9s} {'lead':>7s} {'hold buffers':>13s}")
    ranked = sorted(padding, key=lambda name: latencies[name])
    for name in ranked:
        print(f"{NAME}: {name:40s} {latencies[name]:9.1f} {mean - latencies[name]:7.1f} {padding[name]:13d}")
    print(f"{NAME}: {sum(padding.values())} hold buffers on the inputs of {len(padding)} line SRAMs")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["sram", "latency_ps", "lead_ps", "hold_buffers"])
            for name in ranked:
                writer.writerow([name, f"{latencies[name]:.1f}", f"{mean - latencies[name]:.1f}", padding[name]])
    return 0


if __name__ == "__main__":
    sys.exit(main())
