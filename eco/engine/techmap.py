"""Patch cells re-expressed in a given set of masters, from their Liberty functions."""

from itertools import count as counter, permutations

from .aig import FALSE, TRUE, Aig
from .liberty import parse_expression
from .verilog import CONSTANT_ONE, CONSTANT_ZERO, Instance


def projections(count):
    """Truth table of each of count variables over its 2**count minterms."""
    size = 1 << count
    return [sum(1 << minterm for minterm in range(size) if minterm >> index & 1) for index in range(count)]


def truth(tree, values, mask):
    """Truth table of a Liberty expression from the tables of its variables."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return truth(tree[1], values, mask) ^ mask
    tables = [truth(child, values, mask) for child in tree[1:]]
    result = tables[0]
    for table in tables[1:]:
        if kind == "and":
            result &= table
        elif kind == "or":
            result |= table
        else:
            result ^= table
    return result


def isop(lower, upper, count, full, columns):
    """Irredundant sum of products between lower and upper (Minato-Morreale), as cubes of
    (variable, value), with its truth table."""
    if lower == 0:
        return [], 0
    if upper == full:
        return [()], full
    count -= 1
    column = columns[count]
    shift = 1 << count

    def cofactors(table):
        low, high = table & ~column, table & column
        return low | low << shift, high | high >> shift

    lower0, lower1 = cofactors(lower)
    upper0, upper1 = cofactors(upper)
    cubes0, table0 = isop(lower0 & ~upper1, upper0, count, full, columns)
    cubes1, table1 = isop(lower1 & ~upper0, upper1, count, full, columns)
    rest = (lower0 & ~table0 | lower1 & ~table1) & full
    cubes2, table2 = isop(rest, upper0 & upper1, count, full, columns)
    cubes = [(*cube, (count, 0)) for cube in cubes0] + [(*cube, (count, 1)) for cube in cubes1] + cubes2
    return cubes, (table0 & ~column | table1 & column | table2) & full


def factor(cubes, names):
    """Factored form of a cover, taking out its most frequent literal first."""
    if not cubes:
        return ("const", 0)
    if any(not cube for cube in cubes):
        return ("const", 1)

    def literal(item):
        variable, value = item
        return ("var", names[variable]) if value else ("not", ("var", names[variable]))

    counts = {}
    for cube in cubes:
        for item in cube:
            counts[item] = counts.get(item, 0) + 1
    item, count = max(sorted(counts.items()), key=lambda entry: entry[1])
    if count == 1:
        products = [("and", *map(literal, cube)) for cube in cubes]
        return products[0] if len(products) == 1 else ("or", *products)
    divided = [cube for cube in cubes if item in cube]
    common = set(divided[0]).intersection(*divided[1:])
    quotient = [tuple(other for other in cube if other not in common) for cube in divided]
    term = ("and", *map(literal, sorted(common)), factor(quotient, names))
    rest = [cube for cube in cubes if item not in cube]
    return ("or", term, factor(rest, names)) if rest else term


def balanced(aig, tree, literals):
    """Graph of an expression with every wide AND, OR and XOR as a balanced tree."""
    kind = tree[0]
    if kind == "var":
        return literals[tree[1]]
    if kind == "const":
        return TRUE if tree[1] else FALSE
    if kind == "not":
        return balanced(aig, tree[1], literals) ^ 1
    join = {"and": aig.and_, "or": aig.or_, "xor": aig.xor}[kind]
    items = [balanced(aig, child, literals) for child in tree[1:]]
    while len(items) > 1:
        items = [join(*items[index:index + 2]) if index + 1 < len(items) else items[index]
                 for index in range(0, len(items), 2)]
    return items[0]


def shrink(table, leaves):
    """Table and leaves without the leaves that the table does not depend on."""
    count = len(leaves)
    columns = projections(count)
    kept = [index for index in range(count)
            if (table & ~columns[index]) << (1 << index) != table & columns[index]]
    if len(kept) == count:
        return table, leaves
    result = 0
    for minterm in range(1 << len(kept)):
        index = sum((minterm >> position & 1) << leaf for position, leaf in enumerate(kept))
        result |= (table >> index & 1) << minterm
    return result, tuple(leaves[index] for index in kept)


class Mapper:
    """Cut-based mapping into the allowed masters, fewest levels first and then fewest cells."""

    def __init__(self, cells, masters):
        self.cells = cells
        self.masters = list(masters)
        # (inputs, truth table) -> {leaf phases: (master, input pins, leaf of each pin, output pin)}
        self.options = {}
        self.width = 0
        for master in self.masters:
            cell = cells[master]
            if cell.sequential or len(cell.outputs) != 1 or not cell.inputs:
                continue
            pins = cell.inputs
            count = len(pins)
            output = cell.outputs[0]
            self.width = max(self.width, count)
            size = 1 << count
            table = truth(parse_expression(cell.functions[output]), dict(zip(pins, projections(count))),
                          (1 << size) - 1)
            # Inverted leaves are tried on cells of up to four inputs. A mux4_1 with inverted data or
            # selects is never the better choice, and its 64 phase sets would cost seconds.
            for leaves in permutations(range(count)):
                for phases in range(1 << count) if count <= 4 else [0]:
                    mapped = 0
                    for minterm in range(size):
                        index = 0
                        for pin, leaf in enumerate(leaves):
                            index |= ((minterm ^ phases) >> leaf & 1) << pin
                        mapped |= (table >> index & 1) << minterm
                    self.options.setdefault((count, mapped), {}).setdefault(
                        phases, (master, pins, leaves, output))
        self.inverter = self.options.get((1, 0b01), {}).get(0)
        self.buffer = self.options.get((1, 0b10), {}).get(0)

    def cover(self, aig, root):
        """Cheapest match of every node in both phases as (levels, cells, choice), and the root's."""
        best = {}
        cuts = {}
        for node in range(1, len(aig)):
            if not aig.is_and(node):
                cuts[node] = [(node,)]
                best[node, 0] = (0, 0, None)
            else:
                found = {(node,)}
                for left in cuts[aig.fanin0[node] >> 1]:
                    for right in cuts[aig.fanin1[node] >> 1]:
                        merged = tuple(sorted(set(left) | set(right)))
                        if len(merged) <= self.width:
                            found.add(merged)
                cuts[node] = sorted(found, key=lambda cut: (len(cut), cut))
                for cut in cuts[node]:
                    if cut == (node,):
                        continue
                    table, leaves = shrink(self.cut_table(aig, node, cut), cut)
                    mask = (1 << (1 << len(leaves))) - 1
                    for phase in (0, 1):
                        for phases, option in self.options.get((len(leaves), table ^ (mask if phase else 0)),
                                                               {}).items():
                            inputs = [(leaf, phases >> index & 1) for index, leaf in enumerate(leaves)]
                            self.offer(best, (node, phase), option, inputs)
            if self.inverter is not None:
                direct = {phase: best.get((node, phase)) for phase in (0, 1)}
                for phase in (0, 1):
                    if direct[phase ^ 1] is not None:
                        self.offer(best, (node, phase), self.inverter, [(node, phase ^ 1)])

        node, phase = root >> 1, root & 1
        choice = best.get((node, phase))
        if choice is not None and choice[2] is None:
            # the output is a plain copy of an input, which still needs a driver of its own
            choice = None
            if self.buffer is not None:
                choice = (1, 1, ("cell", self.buffer, [(node, 0)]))
            elif (node, 1) in best:
                choice = (best[node, 1][0] + 1, best[node, 1][1] + 1, ("cell", self.inverter, [(node, 1)]))
        return best, choice

    @staticmethod
    def offer(best, key, option, inputs):
        if any(item not in best for item in inputs):
            return
        levels = 1 + max(best[item][0] for item in inputs)
        count = 1 + sum(best[item][1] for item in inputs)
        if key not in best or (levels, count) < best[key][:2]:
            best[key] = (levels, count, ("cell", option, inputs))

    @staticmethod
    def cut_table(aig, node, cut):
        mask = (1 << (1 << len(cut))) - 1
        values = dict(zip(cut, projections(len(cut))))

        def value(current):
            if current not in values:
                tables = []
                for literal in (aig.fanin0[current], aig.fanin1[current]):
                    tables.append(value(literal >> 1) ^ (mask if literal & 1 else 0))
                values[current] = tables[0] & tables[1]
            return values[current]

        return value(node)

    def map_function(self, expression, pins):
        """Best mapping of one output function over the given pins, from its factored sum of products
        and product of sums: (levels, cells, choice, graph, best, inputs)."""
        count = len(pins)
        full = (1 << (1 << count)) - 1
        columns = projections(count)
        table = truth(parse_expression(expression), dict(zip(pins, columns)), full)
        if table in (0, full):
            return None
        found = None
        for inverted in (False, True):
            wanted = table ^ full if inverted else table
            cubes, _ = isop(wanted, wanted, count, full, columns)
            aig = Aig()
            inputs = {pin: aig.input(pin) for pin in pins}
            root = balanced(aig, factor(cubes, pins), inputs) ^ int(inverted)
            if root in (FALSE, TRUE):
                return None
            best, choice = self.cover(aig, root)
            if choice is not None and (found is None or choice[:2] < found[:2]):
                found = (*choice[:2], choice[2], aig, best, inputs)
        return found

    def map(self, instance, cell, fresh):
        """Cells of the allowed masters for each connected output of instance."""
        pieces = []
        for output in cell.outputs:
            if not instance.pins.get(output):
                continue
            pins = cell.inputs
            open_pins = [pin for pin in pins if not instance.pins.get(pin)]
            if open_pins:
                raise SystemExit(f"{instance.name} ({cell.name}) leaves {' '.join(open_pins)} open")
            found = self.map_function(cell.functions[output], pins)
            if found is None:
                raise SystemExit(f"{instance.name} ({cell.name}) output {output} cannot be made from the "
                                 f"allowed masters {' '.join(self.masters)}")
            _, _, choice, aig, best, literals = found
            source = {literals[pin] >> 1: instance.pins[pin][0] for pin in pins}
            nets = {}

            def place(choice, net):
                _, (master, input_pins, leaves, output_pin), inputs = choice
                connections = {pin: [wire(*inputs[leaf])] for pin, leaf in zip(input_pins, leaves)}
                name = fresh()
                net = net or f"{name}_{output_pin}"
                pieces.append(Instance(master, name, {**connections, output_pin: [net]}))
                return net

            def wire(node, phase):
                key = (node, phase)
                if key not in nets:
                    nets[key] = source[node] if best[key][2] is None else place(best[key][2], None)
                return nets[key]

            place(choice, instance.pins[output][0])
        return pieces


def verify(cells, instance, cell, pieces):
    """Stops the run unless the pieces compute every output of instance for every input value."""
    inputs = sorted({instance.pins[pin][0] for pin in cell.inputs if pin in instance.pins}
                    - {CONSTANT_ZERO, CONSTANT_ONE})
    full = (1 << (1 << len(inputs))) - 1
    values = {CONSTANT_ZERO: 0, CONSTANT_ONE: full, **dict(zip(inputs, projections(len(inputs))))}
    for piece in pieces:
        master = cells[piece.master]
        tables = {}
        for pin in master.inputs:
            net = piece.pins[pin][0]
            if net not in values:
                raise SystemExit(f"mapping of {instance.name} ({cell.name}): {piece.name}/{pin} reads {net}, "
                                 f"which is neither an input of the cell nor made before it")
            tables[pin] = values[net]
        for pin in master.outputs:
            values[piece.pins[pin][0]] = truth(parse_expression(master.functions[pin]), tables, full)
    originals = {pin: values[instance.pins[pin][0]] for pin in cell.inputs if pin in instance.pins}
    for output in cell.outputs:
        if not instance.pins.get(output):
            continue
        net = instance.pins[output][0]
        wanted = truth(parse_expression(cell.functions[output]), originals, full)
        if values.get(net) != wanted:
            differ = next(minterm for minterm in range(1 << len(inputs))
                          if (wanted ^ values.get(net, wanted ^ full)) >> minterm & 1)
            case = " ".join(f"{name}={differ >> index & 1}" for index, name in enumerate(inputs))
            raise SystemExit(f"mapping of {instance.name} ({cell.name}) output {output} into "
                             f"{' '.join(piece.master for piece in pieces)} differs from its function at {case}")


def remap(instances, cells, mapper):
    """Instances with every master outside the allowed set replaced by mapped cells, the names of
    the cells that replace each original, and the counts of masters replaced and used."""
    allowed = set(mapper.masters)
    result = []
    replaced = {}
    counts = {}
    for instance in instances:
        if instance.master in allowed:
            result.append(instance)
            continue
        cell = cells[instance.master]
        if cell.sequential:
            raise SystemExit(f"{instance.name}: sequential {cell.name} is not among the allowed masters")
        serial = counter(1)
        pieces = mapper.map(instance, cell, lambda: f"{instance.name}_map{next(serial)}")
        verify(cells, instance, cell, pieces)
        result.extend(pieces)
        replaced[instance.name] = [piece.name for piece in pieces]
        used = counts.setdefault(instance.master, [0, {}])
        used[0] += 1
        for piece in pieces:
            used[1][piece.master] = used[1].get(piece.master, 0) + 1
    return result, replaced, counts
