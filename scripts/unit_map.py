import re
import sys
from collections import Counter, defaultdict


def fail(message):
    print(f"UNIT MAP FAIL: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: python3 scripts/unit_map.py OLD_NETLIST NAMED_NETLIST")

# NETLIST READER
token_pattern = re.compile(
    r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S
)
constant_pattern = re.compile(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)")
private_pattern = re.compile(r"_\d+_|\$.*")
declaration_words = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def constant_bits(token, path):
    if token.isdigit():
        width, base, digits = "32", "d", token
    else:
        width, base, digits = constant_pattern.fullmatch(token).groups()
    width = int(width) if width else 32
    digits = digits.replace("_", "").lower().replace("?", "z")
    base = base.lower()
    if base == "d":
        if not digits.isdigit():
            fail(f"{path}: cannot read the constant {token}")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz":
                bits += digit * size
            else:
                try:
                    bits += format(int(digit, 2 ** size), f"0{size}b")
                except ValueError:
                    fail(f"{path}: cannot read the constant {token}")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(width, pad)[-width:]
    return [("'", bit) for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path} ({error})")
        tokens = [token for token in token_pattern.findall(text) if not token.startswith(("/*", "//"))]

        # STATEMENTS
        if not tokens or tokens[-1] != "endmodule" or tokens.count("endmodule") != 1:
            fail(f"{path}: expected one module that ends with endmodule")
        statements = [[]]
        for token in tokens:
            if token == "endmodule":
                if statements[-1]:
                    fail(f"{path}: statement before endmodule has no semicolon: {' '.join(statements[-1][:8])}")
                continue
            if token == ";":
                statements.append([])
            else:
                statements[-1].append(token)
        if statements[-1]:
            fail(f"{path}: text after the last semicolon: {' '.join(statements[-1][:8])}")
        statements = [statement for statement in statements if statement]
        modules = sum(statement[0] == "module" for statement in statements)
        if modules != 1:
            fail(f"{path}: {modules} modules, expected one flat module")
        if statements[0][0] != "module":
            fail(f"{path}: does not begin with a module")

        # DECLARATIONS
        self.ranges = {}
        for statement in statements[1:]:
            if statement[0] not in declaration_words:
                continue
            words = statement[1:]
            if words and words[0] in {"wire", "reg", "signed"}:
                words = words[1:]
            if words and words[0] == "signed":
                words = words[1:]
            span = None
            if words and words[0] == "[":
                if len(words) < 5 or words[2] != ":" or words[4] != "]":
                    fail(f"{path}: cannot read the declaration {' '.join(statement[:8])}")
                try:
                    span = (int(words[1]), int(words[3]))
                except ValueError:
                    fail(f"{path}: cannot read the declaration {' '.join(statement[:8])}")
                words = words[5:]
            names = words[0::2]
            if not names or any(comma != "," for comma in words[1::2]) or any(
                not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", name) for name in names
            ):
                fail(f"{path}: cannot read the declaration {' '.join(statement[:8])}")
            for name in names:
                name = name.lstrip("\\")
                if self.ranges.get(name, span) != span:
                    fail(f"{path}: {name} is declared with two ranges")
                self.ranges[name] = span

        # ASSIGNMENTS AND CELLS
        self.aliases = []
        self.cells = []
        for statement in statements[1:]:
            if statement[0] in declaration_words:
                continue
            if statement[0] == "assign":
                self.read_assign(statement)
            else:
                self.read_cell(statement)
        names = [name for name, _, _ in self.cells]
        if len(set(names)) != len(names):
            twice = next(name for name, count in Counter(names).items() if count > 1)
            fail(f"{path}: cell {twice} appears twice")

    def expression(self, tokens, position, statement):
        token = tokens[position] if position < len(tokens) else ""
        if token == "{":
            bits = []
            position += 1
            while True:
                part, position = self.expression(tokens, position, statement)
                bits += part
                if position < len(tokens) and tokens[position] == ",":
                    position += 1
                elif position < len(tokens) and tokens[position] == "}":
                    return bits, position + 1
                else:
                    break
        elif token[:1].isdigit() or token[:1] == "'":
            return constant_bits(token, self.path), position + 1
        elif re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", token):
            name = token.lstrip("\\")
            span = self.ranges.get(name)
            position += 1
            if position < len(tokens) and tokens[position] == "[":
                select = tokens[position + 1 : position + 6]
                try:
                    if select[1] == "]":
                        return [(name, int(select[0]))], position + 3
                    if select[1] == ":" and select[3] == "]":
                        high, low = int(select[0]), int(select[2])
                        step = -1 if high >= low else 1
                        return [(name, index) for index in range(high, low + step, step)], position + 5
                except (IndexError, ValueError):
                    pass
            elif span is None:
                return [(name, None)], position
            else:
                high, low = span
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)], position
        fail(f"{self.path}: cannot read the expression in {' '.join(statement[:12])}")

    def read_assign(self, statement):
        position = 1
        while True:
            left, position = self.expression(statement, position, statement)
            if position >= len(statement) or statement[position] != "=":
                fail(f"{self.path}: cannot read {' '.join(statement[:12])}")
            right, position = self.expression(statement, position + 1, statement)
            if len(left) != len(right):
                fail(f"{self.path}: widths differ in {' '.join(statement[:12])}")
            self.aliases += zip(left, right)
            if position == len(statement):
                return
            if statement[position] != ",":
                fail(f"{self.path}: cannot read {' '.join(statement[:12])}")
            position += 1

    def read_cell(self, statement):
        try:
            self.read_pins(statement)
        except IndexError:
            fail(f"{self.path}: cannot read the cell {' '.join(statement[:8])}")

    def read_pins(self, statement):
        if len(statement) < 4 or statement[1] == "#" or statement[2] != "(" or statement[-1] != ")":
            fail(f"{self.path}: cannot read the cell {' '.join(statement[:8])}")
        kind, name = statement[0], statement[1].lstrip("\\")
        pins = []
        position = 3
        while statement[position] != ")" or position != len(statement) - 1:
            if statement[position] != "." or statement[position + 2] != "(":
                fail(f"{self.path}: cell {name} has a connection that is not by pin name")
            pin = statement[position + 1]
            if statement[position + 3] == ")":
                bits, position = [], position + 4
            else:
                bits, position = self.expression(statement, position + 3, statement)
                if statement[position] != ")":
                    fail(f"{self.path}: cannot read pin {pin} of cell {name}")
                position += 1
            pins.append((pin, bits))
            if statement[position] == ",":
                position += 1
        self.cells.append((name, kind, pins))


def unit_of(name):
    match = re.match(r"(u_[^.]+)\.", name)
    return match.group(1) if match else "top"


old = Netlist(sys.argv[1])
named = Netlist(sys.argv[2])

# CELL COUNTS
old_kinds = Counter(kind for _, kind, _ in old.cells)
named_kinds = Counter(kind for _, kind, _ in named.cells)
if not old_kinds:
    fail(f"{old.path} has no cells")
if old_kinds != named_kinds:
    differences = [
        f"{kind} {old_kinds[kind]} against {named_kinds[kind]}"
        for kind in sorted(set(old_kinds) | set(named_kinds))
        if old_kinds[kind] != named_kinds[kind]
    ]
    fail(f"cell counts by type differ in {len(differences)} types: " + ", ".join(differences[:10]))

# GRAPHS
# Nets are classes of bits joined by assignments. A net is seeded with the public names that
# both netlists use, constants with their value, and every other net starts out alike.
def public_bits(netlist):
    keys = set()
    for _, _, pins in netlist.cells:
        for _, bits in pins:
            keys.update(bits)
    for left, right in netlist.aliases:
        keys.update((left, right))
    return {key for key in keys if key[0] != "'" and not private_pattern.fullmatch(key[0])}


shared = public_bits(old) & public_bits(named)
pin_numbers = {}


class Graph:
    def __init__(self, netlist):
        parent = {}

        def root(key):
            while parent.get(key, key) != key:
                parent[key] = parent.get(parent[key], parent[key])
                key = parent[key]
            return key

        for left, right in netlist.aliases:
            left, right = root(left), root(right)
            if left != right:
                parent[left] = right

        net_of = {}
        members = []
        self.cells = netlist.cells
        self.cell_nets = []
        cell_labels = []
        for name, kind, pins in netlist.cells:
            connections = []
            for pin, bits in pins:
                for offset, key in enumerate(reversed(bits)):
                    label = pin if len(bits) == 1 else f"{pin}[{offset}]"
                    top = root(key)
                    if top not in net_of:
                        net_of[top] = len(members)
                        members.append(set())
                    members[net_of[top]].add(key)
                    connections.append((pin_numbers.setdefault(label, len(pin_numbers)), net_of[top]))
            connections.sort()
            self.cell_nets.append([net for _, net in connections])
            cell_labels.append(hash(("cell", kind, tuple(pin for pin, _ in connections))))
        for key in parent:
            top = root(key)
            if top in net_of:
                members[net_of[top]].add(key)

        self.net_cells = [[] for _ in members]
        for cell, nets in enumerate(self.cell_nets):
            for pin_index, net in enumerate(nets):
                self.net_cells[net].append((cell, pin_index))
        self.cell_colors = cell_labels
        self.net_colors = [
            hash(("net", tuple(sorted((key for key in keys if key in shared or key[0] == "'"), key=repr))))
            for keys in members
        ]


graphs = [Graph(old), Graph(named)]
width = 1 + max(len(nets) for graph in graphs for nets in graph.cell_nets)

# REFINEMENT
# Each round hashes a cell with the colours of its nets by pin and a net with the colours of
# every cell pin on it, so fan-out counts as well as fan-in. A colour that occurs once in each
# netlist is a match and is frozen, so that a local difference cannot spread through it.
settled = [[False] * len(graph.cell_colors) for graph in graphs]
settled_nets = [[False] * len(graph.net_colors) for graph in graphs]


def settle(colors, flags):
    buckets = [defaultdict(list), defaultdict(list)]
    for side in range(2):
        for index, color in enumerate(colors[side]):
            if not flags[side][index]:
                buckets[side][color].append(index)
    for color, indices in buckets[0].items():
        others = buckets[1].get(color)
        if others is None:
            for index in indices:
                flags[0][index] = True
        elif len(indices) == 1 and len(others) == 1:
            flags[0][indices[0]] = True
            flags[1][others[0]] = True
    for color, indices in buckets[1].items():
        if color not in buckets[0]:
            for index in indices:
                flags[1][index] = True


classes = 0
rounds = 0
while True:
    rounds += 1
    for side, graph in enumerate(graphs):
        net_colors = graph.net_colors
        cell_colors = graph.cell_colors
        flags = settled[side]
        graph.cell_colors = [
            color if flags[cell] else hash((color, tuple([net_colors[net] for net in graph.cell_nets[cell]])))
            for cell, color in enumerate(cell_colors)
        ]
        cell_colors = graph.cell_colors
        flags = settled_nets[side]
        graph.net_colors = [
            color
            if flags[net]
            else hash((color, tuple(sorted([cell_colors[cell] * width + pin for cell, pin in graph.net_cells[net]]))))
            for net, color in enumerate(net_colors)
        ]
    settle([graph.cell_colors for graph in graphs], settled)
    settle([graph.net_colors for graph in graphs], settled_nets)
    count = len({color for graph in graphs for color in graph.cell_colors}) + len(
        {color for graph in graphs for color in graph.net_colors}
    )
    if count == classes:
        break
    classes = count

# MATCHING
by_color = [defaultdict(list), defaultdict(list)]
for side, graph in enumerate(graphs):
    for cell, color in enumerate(graph.cell_colors):
        by_color[side][color].append(cell)
units = {}
matched = tied = tie_classes = 0
unmatched = []
ambiguous = []
for color, cells in by_color[0].items():
    partners = by_color[1].get(color, [])
    partner_units = {unit_of(graphs[1].cells[cell][0]) for cell in partners}
    if len(cells) != len(partners):
        unmatched += cells
    elif len(partner_units) > 1:
        ambiguous.append((cells, partner_units))
    else:
        unit = partner_units.pop()
        for cell in cells:
            units[cell] = unit
        if len(cells) == 1:
            matched += 1
        else:
            tied += len(cells)
            tie_classes += 1

# SUMMARY
print(
    f"{len(old.cells)} cells, {matched} matched one to one, {tied} in {tie_classes} ties within one unit, "
    f"{len(unmatched)} unmatched, {sum(len(cells) for cells, _ in ambiguous)} in {len(ambiguous)} ties "
    f"across units, after {rounds} rounds from {len(shared)} public net bits",
    file=sys.stderr,
)
for unit, count in sorted(Counter(units.values()).items()):
    print(f"  {unit:<8}{count:>8}", file=sys.stderr)
if unmatched or ambiguous:
    for cell in sorted(unmatched)[:5]:
        name, kind, _ = old.cells[cell]
        print(f"  unmatched {name} ({kind})", file=sys.stderr)
    for cells, partner_units in ambiguous[:5]:
        print(
            f"  {old.cells[cells[0]][0]} and {len(cells) - 1} more tie across {', '.join(sorted(partner_units))}",
            file=sys.stderr,
        )
    fail(f"{len(unmatched)} cells are unmatched and {sum(len(cells) for cells, _ in ambiguous)} tie across units")

# MAP
for cell, (name, _, _) in enumerate(old.cells):
    print(f"{name} {units[cell]}")
