#!/usr/bin/env python3
import argparse
import dataclasses
import pathlib
import sys

# SCHEDULE
GROUPS = 256
WINDOW = 384
SLOT = 1536
REGISTER_DELAY = 80
PREDICTOR_SIZE = 64
ESCAPE = 31
SHORT_COST = (1 << 20) - 1

# EAST WORD KINDS
KIND_HEADER = 0
KIND_RESIDUAL = 1
KIND_REUSE = 2
KIND_COLORS = 3
KIND_INDICES = 4
KIND_ESCAPES = 5

# REGISTER MAP
ADDRESS_CONTROL = 0x000
ADDRESS_ERROR_LIMIT = 0x004
ADDRESS_PALETTE_CAP = 0x008
ADDRESS_RATE_WEIGHTS = 0x00C
ADDRESS_STATUS = 0x010

SHADOWED = (ADDRESS_CONTROL, ADDRESS_ERROR_LIMIT, ADDRESS_PALETTE_CAP, ADDRESS_RATE_WEIGHTS)

STATUS_EARLY = 1
STATUS_STRAY = 2
STATUS_SHORT = 4

RESET_CONTROL = 0x5
RESET_LIMIT = 8
RESET_WEIGHTS = 0x02181004

HADAMARD = ((1, 1, 1, 1), (1, -1, 1, -1), (1, 1, -1, -1), (1, -1, -1, 1))


# REGISTERS
@dataclasses.dataclass(frozen=True)
class Shadow:
    control: int
    limit: int
    cap: int
    weights: int

    @property
    def palette_enable(self):
        return self.control & 1 == 1

    @property
    def palette_force(self):
        return self.control >> 1 & 1 == 1

    @property
    def act_enable(self):
        return self.control >> 2 & 1 == 1


class Registers:
    def __init__(self, columns):
        self.columns = columns
        self.control = RESET_CONTROL
        self.limit = RESET_LIMIT
        self.cap = columns
        self.weights = RESET_WEIGHTS

    def write(self, address, data):
        if address == ADDRESS_CONTROL:
            self.control = data & 0x7
        elif address == ADDRESS_ERROR_LIMIT:
            self.limit = data & 0x3FF
        elif address == ADDRESS_PALETTE_CAP:
            self.cap = min(data & 0x1F, self.columns)
        elif address == ADDRESS_RATE_WEIGHTS:
            self.weights = data & 0xFFFFFFFF

    def shadow(self):
        return Shadow(self.control, self.limit, self.cap, self.weights)


# COLORS AND PIXELS
def components(color):
    return color >> 16 & 0xFF, color >> 8 & 0xFF, color & 0xFF


def sad(first, second):
    return sum(abs(a - b) for a, b in zip(components(first), components(second)))


def unpack_group(pix):
    originals = [pix >> 24 * p & 0xFFFFFF for p in range(4)]
    predicted = [pix >> 96 + 24 * p & 0xFFFFFF for p in range(4)]
    return originals, predicted


def pack_group(originals, predicted):
    pix = 0
    for p in range(4):
        pix |= originals[p] << 24 * p
        pix |= predicted[p] << 96 + 24 * p
    return pix


# CLUSTERING
@dataclasses.dataclass
class Node:
    colors: list
    counts: list
    indices: list
    escapes: int
    runs: int


def cluster(pixels, limit, cap):
    colors = []
    counts = []
    indices = []
    for pixel in pixels:
        index = None
        for position, color in enumerate(colors):
            if sad(pixel, color) <= limit:
                index = position
                break
        if index is not None:
            counts[index] = min(counts[index] + 1, 255)
        elif len(colors) < cap:
            index = len(colors)
            colors.append(pixel)
            counts.append(1)
        else:
            index = ESCAPE
        indices.append(index)

    escapes = indices.count(ESCAPE)
    runs = 1 + sum(1 for previous, current in zip(indices, indices[1:]) if previous != current)
    return Node(colors, counts, indices, escapes, runs)


# PREDICTOR
@dataclasses.dataclass
class Pricing:
    input_length: int
    flags: int
    reused: int
    new_colors: list
    new_counts: list
    remap: list
    rate: int
    output: list


def price(node, predictor, weights):
    palette = set(node.colors)
    known = set(predictor)

    flags = 0
    reused = []
    for position, color in enumerate(predictor):
        if color in palette:
            flags |= 1 << position
            reused.append(color)

    new_colors = [color for color in node.colors if color not in known]
    new_counts = [count for color, count in zip(node.colors, node.counts) if color not in known]
    final = reused + new_colors
    remap = [final.index(color) for color in node.colors]
    output = (final + [color for color in predictor if color not in palette])[:PREDICTOR_SIZE]

    weight_run = weights & 0xFF
    weight_escape = weights >> 8 & 0xFF
    weight_new = weights >> 16 & 0xFF
    weight_reuse = weights >> 24 & 0xFF
    rate = weight_run * node.runs
    rate += weight_escape * node.escapes
    rate += weight_new * len(new_colors)
    rate += weight_reuse * len(reused)

    return Pricing(len(predictor), flags, len(reused), new_colors, new_counts, remap, rate, output)


# QUADTREE AND CHAIN
@dataclasses.dataclass
class Chain:
    split16: list
    split32: int
    pal_cost: int
    image: list
    pricings: dict
    leaves: list


def run_chain(nodes, start, weights):
    pricings = {}
    image = start
    split16 = []
    quadrant_costs = []
    for quadrant in range(4):
        quadrant_start = image
        branch = quadrant_start
        cost8 = 0
        for k in range(4):
            number = 4 * quadrant + k
            pricings[number] = price(nodes[number], branch, weights)
            branch = pricings[number].output
            cost8 += pricings[number].rate

        number = 16 + quadrant
        pricings[number] = price(nodes[number], quadrant_start, weights)
        if cost8 < pricings[number].rate:
            split16.append(1)
            image = branch
            quadrant_costs.append(cost8)
        else:
            split16.append(0)
            image = pricings[number].output
            quadrant_costs.append(pricings[number].rate)

    pricings[20] = price(nodes[20], start, weights)
    split_cost = sum(quadrant_costs)
    if split_cost < pricings[20].rate:
        split32 = 1
        leaves = []
        for quadrant in range(4):
            if split16[quadrant]:
                leaves.extend(4 * quadrant + k for k in range(4))
            else:
                leaves.append(16 + quadrant)
        return Chain(split16, 1, split_cost, image, pricings, leaves)
    return Chain(split16, 0, pricings[20].rate, pricings[20].output, pricings, [20])


def node_groups(number):
    if number < 16:
        return range(16 * number, 16 * number + 16)
    if number < 20:
        return range(64 * (number - 16), 64 * (number - 16) + 64)
    return range(GROUPS)


# ACT COST
def ycgco(r, g, b):
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, cg, co


def hadamard_satd(block):
    rows = [[sum(HADAMARD[i][k] * block[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    coefficients = [[sum(rows[i][k] * HADAMARD[k][j] for k in range(4)) for j in range(4)] for i in range(4)]
    return sum(abs(value) for row in coefficients for value in row)


def residuals(originals, predicted):
    rgb = []
    converted = []
    for original, prediction in zip(originals, predicted):
        r, g, b = (a - p for a, p in zip(components(original), components(prediction)))
        rgb.append((r, g, b))
        converted.append(ycgco(r, g, b))
    return rgb, converted


def act_cost(group_rgb, group_ycgco):
    satd_rgb = 0
    satd_ycgco = 0
    for block in range(GROUPS // 4):
        rows = range(4 * block, 4 * block + 4)
        for plane in range(3):
            satd_rgb += hadamard_satd([[group_rgb[g][p][plane] for p in range(4)] for g in rows])
            satd_ycgco += hadamard_satd([[group_ycgco[g][p][plane] for p in range(4)] for g in rows])
    return satd_rgb, satd_ycgco


# EAST WORDS
def side_word(kind, last, tag):
    return kind | last << 3 | tag << 4


def residual_word(values, ycgco_domain):
    word = 0
    for p, (first, second, third) in enumerate(values):
        if ycgco_domain:
            word |= ((first & 0x1FF) | (second & 0x3FF) << 9 | (third & 0x3FF) << 19) << 29 * p
        else:
            word |= ((first & 0x1FF) | (second & 0x1FF) << 9 | (third & 0x1FF) << 18) << 27 * p
    return word


def reuse_word(pricing):
    word = pricing.flags
    word |= pricing.input_length << 64
    word |= pricing.reused << 71
    word |= len(pricing.new_colors) << 76
    return word


def colors_words(pricing):
    words = []
    entries = list(zip(pricing.new_colors, pricing.new_counts))
    for first in range(0, len(entries), 4):
        word = 0
        for e, (color, count) in enumerate(entries[first:first + 4]):
            word |= (count << 24 | color) << 32 * e
        words.append(word)
    return words


def indices_words(node, pricing):
    final = [ESCAPE if index == ESCAPE else pricing.remap[index] for index in node.indices]
    words = []
    for block in range(len(final) // 16):
        word = 0
        for position in range(16):
            word |= final[16 * block + position] << 5 * position
        words.append(word)
    return words


def escapes_words(colors):
    words = []
    for first in range(0, len(colors), 5):
        word = 0
        for e, color in enumerate(colors[first:first + 5]):
            word |= color << 24 * e
        words.append(word)
    return words


# CODING UNIT
@dataclasses.dataclass
class CodingUnit:
    cycle: int
    tag: int
    predictor_reset: bool
    shadow: Shadow
    groups: list = dataclasses.field(default_factory=list)


@dataclasses.dataclass
class Result:
    cycle: int
    tag: int
    palette: int
    ycgco: int
    short: int
    split32: int
    split16: list
    pal_cost: int
    satd_rgb: int
    satd_ycgco: int
    escapes: int
    decision: int
    words: list
    start: list
    predictor: list
    nodes: list
    chain: object


def process(unit, predictor, columns):
    short = len(unit.groups) < GROUPS
    groups = unit.groups + [pack_group([0] * 4, [0] * 4)] * (GROUPS - len(unit.groups))
    shadow = unit.shadow
    start = [] if unit.predictor_reset else predictor

    originals = []
    group_rgb = []
    group_ycgco = []
    for pix in groups:
        group_originals, group_predicted = unpack_group(pix)
        rgb, converted = residuals(group_originals, group_predicted)
        originals.append(group_originals)
        group_rgb.append(rgb)
        group_ycgco.append(converted)
    satd_rgb, satd_ycgco = act_cost(group_rgb, group_ycgco)
    ycgco_domain = shadow.act_enable and satd_ycgco < satd_rgb
    residual_cost = satd_ycgco if ycgco_domain else satd_rgb

    nodes = []
    chain = None
    if short:
        palette = False
        split16 = [0, 0, 0, 0]
        split32 = 0
        pal_cost = SHORT_COST
    else:
        for number in range(21):
            pixels = [color for g in node_groups(number) for color in originals[g]]
            nodes.append(cluster(pixels, shadow.limit, shadow.cap))
        chain = run_chain(nodes, start, shadow.weights)
        split16 = chain.split16
        split32 = chain.split32
        pal_cost = chain.pal_cost
        palette = shadow.palette_enable and (shadow.palette_force or pal_cost < residual_cost)

    escapes = sum(nodes[leaf].escapes for leaf in chain.leaves) if palette else 0
    split_bits = sum(bit << quadrant for quadrant, bit in enumerate(split16))
    decision = unit.tag | palette << 8 | ycgco_domain << 9 | short << 10 | split32 << 11 | split_bits << 12
    header = decision | pal_cost << 16 | satd_rgb << 36 | satd_ycgco << 61 | escapes << 86

    words = [(KIND_HEADER, header)]
    if palette:
        escape_colors = []
        for leaf in chain.leaves:
            pricing = chain.pricings[leaf]
            words.append((KIND_REUSE, reuse_word(pricing)))
            words.extend((KIND_COLORS, word) for word in colors_words(pricing))
            words.extend((KIND_INDICES, word) for word in indices_words(nodes[leaf], pricing))
            pixels = [color for g in node_groups(leaf) for color in originals[g]]
            escape_colors.extend(color for color, index in zip(pixels, nodes[leaf].indices) if index == ESCAPE)
        words.extend((KIND_ESCAPES, word) for word in escapes_words(escape_colors))
    else:
        source = group_ycgco if ycgco_domain else group_rgb
        words.extend((KIND_RESIDUAL, residual_word(values, ycgco_domain)) for values in source)

    east = []
    for position, (kind, data) in enumerate(words):
        last = position == len(words) - 1
        east.append((side_word(kind, last, unit.tag), data))

    after = chain.image if palette else start
    return Result(unit.cycle, unit.tag, int(palette), int(ycgco_domain), int(short), split32, split16,
                  pal_cost, satd_rgb, satd_ycgco, escapes, decision, east, start, after, nodes, chain)


# WEST STREAM
@dataclasses.dataclass
class Outcome:
    results: list
    status: int
    cu_count: int


class Model:
    def __init__(self, columns):
        if not 8 <= columns <= 16:
            raise ValueError(f"COLUMNS {columns} outside 8 to 16")
        self.columns = columns

    def run(self, west, writes):
        """west: (cycle, hdr_valid, hdr, pix_valid, pix) in cycle order; writes: (cycle, address, data)."""
        registers = Registers(self.columns)
        pending = sorted(writes, key=lambda write: write[0])
        applied = 0
        events = []
        units = []
        unit = None
        last_header = None
        dropping = False

        for cycle, hdr_valid, hdr, pix_valid, pix in west:
            if hdr_valid:
                if last_header is None or cycle - last_header >= SLOT:
                    for write_cycle, address, _ in pending:
                        if cycle - REGISTER_DELAY < write_cycle < cycle and address in SHADOWED:
                            raise ValueError(f"write at {write_cycle} too close to the header at {cycle}")
                    while applied < len(pending) and pending[applied][0] + REGISTER_DELAY <= cycle:
                        registers.write(pending[applied][1], pending[applied][2])
                        applied += 1
                    unit = CodingUnit(cycle, hdr & 0xFF, hdr >> 8 & 1 == 1, registers.shadow())
                    units.append(unit)
                    last_header = cycle
                    dropping = False
                else:
                    events.append((cycle, STATUS_EARLY))
                    dropping = True

            if not pix_valid:
                continue
            if dropping:
                events.append((cycle, STATUS_EARLY))
                continue
            if unit is not None and cycle - unit.cycle < WINDOW and len(unit.groups) < GROUPS:
                unit.groups.append(pix)
            else:
                events.append((cycle, STATUS_STRAY))

        for item in units:
            if len(item.groups) < GROUPS:
                events.append((item.cycle + WINDOW, STATUS_SHORT))

        results = []
        predictor = []
        for item in units:
            result = process(item, predictor, self.columns)
            predictor = result.predictor
            results.append(result)

        status = self.final_status(events, pending)
        return Outcome(results, status, len(units) & 0xFFFFFFFF)

    @staticmethod
    def final_status(events, writes):
        clears = [(cycle, data & 0x7) for cycle, address, data in writes if address == ADDRESS_STATUS]
        for event_cycle, bit in events:
            for clear_cycle, mask in clears:
                if mask & bit and clear_cycle < event_cycle < clear_cycle + REGISTER_DELAY:
                    raise ValueError(f"status event at {event_cycle} too close to the clear at {clear_cycle}")
        timeline = [(cycle, 0, bit) for cycle, bit in events]
        timeline += [(cycle + REGISTER_DELAY, 1, mask) for cycle, mask in clears]
        status = 0
        for _, is_clear, bits in sorted(timeline):
            if is_clear:
                status &= ~bits
            else:
                status |= bits
        return status


# CASE FILES
def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def read_case(folder):
    folder = pathlib.Path(folder)
    west = []
    for line in read_hex(folder / "west.hex"):
        west.append((line >> 232, line >> 228 & 1, line >> 196 & 0xFFFFFFFF, line >> 192 & 1,
                     line & (1 << 192) - 1))
    writes = [(line >> 48, line >> 32 & 0xFFFF, line & 0xFFFFFFFF) for line in read_hex(folder / "regs.hex")]
    return west, writes


def describe(result):
    mode = "palette" if result.palette else "residual"
    domain = "ycgco" if result.ycgco else "rgb"
    split = "".join(str(bit) for bit in result.split16)
    text = f"cycle {result.cycle:7d} tag {result.tag:3d} {mode:8s} {domain:5s} short {result.short}"
    text += f" split32 {result.split32} split16 {split} pal_cost {result.pal_cost:7d}"
    text += f" satd_rgb {result.satd_rgb:7d} satd_ycgco {result.satd_ycgco:7d}"
    text += f" escapes {result.escapes:4d} words {len(result.words)}"
    return text


def trace(result):
    lines = []
    if result.chain is None:
        return lines
    for number, node in enumerate(result.nodes):
        pricing = result.chain.pricings[number]
        leaf = "leaf" if number in result.chain.leaves else "    "
        lines.append(f"  node {number:2d} {leaf} in {pricing.input_length:2d} size {len(node.colors):2d}"
                     f" runs {node.runs:4d} escapes {node.escapes:4d} reused {pricing.reused:2d}"
                     f" new {len(pricing.new_colors):2d} rate {pricing.rate:6d}")
    return lines


def compare(folder, outcome):
    folder = pathlib.Path(folder)
    meta = read_hex(folder / "meta.hex")
    expect = read_hex(folder / "expect.hex")
    cus = read_hex(folder / "cus.hex")
    words = [side << 128 | data for result in outcome.results for side, data in result.words]
    table = [result.cycle << 16 | len(result.words) for result in outcome.results]
    problems = []
    if words != expect:
        mismatch = next((i for i, (a, b) in enumerate(zip(words, expect)) if a != b), min(len(words), len(expect)))
        problems.append(f"expect.hex differs from line {mismatch} ({len(words)} words from the model,"
                        f" {len(expect)} in the file)")
    if table != cus:
        problems.append("cus.hex differs")
    if meta[5] != outcome.status:
        problems.append(f"STATUS {meta[5]:#x} in meta.hex, {outcome.status:#x} from the model")
    if meta[6] != outcome.cu_count:
        problems.append(f"CU_COUNT {meta[6]} in meta.hex, {outcome.cu_count} from the model")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the Salmon-PAL reference model on a case folder.")
    parser.add_argument("case", help="case folder with west.hex and regs.hex")
    parser.add_argument("--columns", type=int, default=12)
    parser.add_argument("--trace", action="store_true", help="print every node of every CU")
    parser.add_argument("--compare", action="store_true", help="compare with expect.hex, cus.hex and meta.hex")
    parser.add_argument("--delay-writes", type=int, default=0, metavar="CYCLES",
                        help="start every write this much later (80 for hdr_write_old)")
    arguments = parser.parse_args()

    west, writes = read_case(arguments.case)
    writes = [(cycle + arguments.delay_writes, address, data) for cycle, address, data in writes]
    outcome = Model(arguments.columns).run(west, writes)
    for result in outcome.results:
        print(describe(result))
        if arguments.trace:
            print("\n".join(trace(result)))
    print(f"STATUS {outcome.status:#x} CU_COUNT {outcome.cu_count}")

    if arguments.compare:
        problems = compare(arguments.case, outcome)
        for problem in problems:
            print(f"MISMATCH {problem}")
        print("FAIL" if problems else "PASS")
        return 1 if problems else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
