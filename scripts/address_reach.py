import re
import sys

# A list line: kind, hierarchical name, signal bits, address bits. A name
# ending in [*] stands for every element of an array.
ENTRY = re.compile(r"(reg|port|net)\s+(\S+)\s+(\d+):(\d+)\s+(\d+):(\d+)$")
POINT = re.compile(r"C '(.*)' (\d+)$")
BIT_TOGGLE = re.compile(r"(.+)\[(\d+)\]:(0->1|1->0)$")
SCALAR_TOGGLE = re.compile(r"[^\[\]]+:(0->1|1->0)$")


class ReachError(Exception):
    pass


def read_registers(path):
    entries = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            match = ENTRY.match(text)
            if not match:
                raise ReachError(f"{path}:{number}: cannot parse '{text}'")
            kind, name = match.group(1), match.group(2)
            high, low, address_high, address_low = (int(value) for value in match.group(3, 4, 5, 6))
            if high < low or address_high - address_low != high - low or address_low < 1 or address_high > 31:
                raise ReachError(f"{path}:{number}: bits {high}:{low} cannot carry address bits "
                                 f"{address_high}:{address_low}")
            entries.append((kind, name, low, address_low, address_high))
    if not entries:
        raise ReachError(f"{path} lists no register")
    return entries


def read_coverage(path):
    edges = {}
    with open(path, encoding="latin-1") as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = POINT.match(line)
            if not match:
                raise ReachError(f"{path}:{number}: cannot parse coverage line")
            keys = {}
            for field in match.group(1).split("\x01"):
                if field:
                    key, separator, value = field.partition("\x02")
                    if not separator:
                        raise ReachError(f"{path}:{number}: cannot parse coverage field '{field}'")
                    keys[key] = value
            if keys.get("t") != "toggle":
                continue
            if "h" not in keys or "o" not in keys:
                raise ReachError(f"{path}:{number}: toggle point without hierarchy or signal")
            toggle = BIT_TOGGLE.match(keys["o"])
            if not toggle:
                if SCALAR_TOGGLE.match(keys["o"]):
                    continue
                raise ReachError(f"{path}:{number}: cannot parse toggle point '{keys['o']}'")
            edge = (keys["h"] + "." + toggle.group(1), int(toggle.group(2)), toggle.group(3))
            edges[edge] = edges.get(edge, 0) + int(match.group(2))
    if not edges:
        raise ReachError(f"{path} holds no toggle point")
    return edges


def expand(name, signals):
    if not name.endswith("[*]"):
        return [name] if name in signals else []
    base = name[:-3]
    element = re.compile(re.escape(base) + r"\[(\d+)\]$")
    indices = sorted(int(match.group(1)) for match in map(element.match, signals) if match)
    if indices != list(range(len(indices))):
        raise ReachError(f"{name}: elements {indices} found, not 0 to N-1")
    return [f"{base}[{index}]" for index in indices]


def ranges(bits):
    spans = []
    for bit in bits:
        if spans and spans[-1][1] == bit - 1:
            spans[-1][1] = bit
        else:
            spans.append([bit, bit])
    return ", ".join(str(low) if low == high else f"{low}..{high}" for low, high in spans) or "none"


def measure(entries, edges):
    signal_bits = {}
    for signal, bit, _ in edges:
        signal_bits.setdefault(signal, set()).add(bit)
    rows = []
    for kind, name, low, address_low, address_high in entries:
        found = expand(name, signal_bits)
        if not found:
            raise ReachError(f"{name} is not in the coverage data")
        for signal in found:
            # A signal wider than 64 bits is refused, because Verilator 5.046
            # counts a toggle of its bit n on bits n+32, n+64 and so on as well.
            if len(signal_bits[signal]) > 64:
                raise ReachError(f"{signal} is wider than 64 bits, whose toggles Verilator miscounts")
            never = []
            for address_bit in range(address_low, address_high + 1):
                bit = low + address_bit - address_low
                rise = edges.get((signal, bit, "0->1"))
                fall = edges.get((signal, bit, "1->0"))
                if rise is None or fall is None:
                    raise ReachError(f"{signal}[{bit}] is not in the coverage data")
                if rise == 0 or fall == 0:
                    never.append(address_bit)
            rows.append((signal, kind, f"{address_high}:{address_low}", ranges(never), bool(never)))
    return rows


def print_table(rows):
    header = ("register", "kind", "held", "never toggled", "reason")
    cells = [row[:4] + ("",) for row in rows]
    widths = [max(len(column) for column in columns) for columns in zip(header, *cells)]
    widths[-1] = max(widths[-1], 24)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in cells:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    if len(sys.argv) != 3:
        print("ADDRESS REACH FAIL: usage: address_reach.py REGISTER_LIST COVERAGE_FILE")
        return 1
    try:
        entries = read_registers(sys.argv[1])
        rows = measure(entries, read_coverage(sys.argv[2]))
    except (OSError, ReachError) as error:
        print(f"ADDRESS REACH FAIL: {error}")
        return 1
    print_table(rows)
    short = sum(1 for row in rows if row[4])
    print(f"{len(rows)} registers, {short} with address bits that never toggled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
