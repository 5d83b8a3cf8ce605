#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

import salmon_pal_model as model

SIZE = 32
GRAY = 0x808080
WRITE_SPACING = 200
RUN_MARGIN = 1800

# READ-BACK PASSES, IN CU CYCLES
DEPTH16_PASS = range(387, 648)
DEPTH32_PASS = range(648, 909)
DEPTH32_GROUP_CYCLE = 650       # group g of the depth-32 pass enters the engine in this cycle + g


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


# COLORS
def rgb(red, green, blue):
    return red << 16 | green << 8 | blue


def clamp(value):
    return max(0, min(255, value))


def shift(color, red, green, blue):
    r, g, b = model.components(color)
    return rgb(clamp(r + red), clamp(g + green), clamp(b + blue))


class ColorSource:
    """Hands out colors at least `spacing` apart in SAD from every color it gave before."""

    def __init__(self, seed, spacing, low=16, high=239):
        self.rng = random.Random(seed)
        self.spacing = spacing
        self.low = low
        self.high = high
        self.used = []

    def take(self, count):
        colors = []
        while len(colors) < count:
            color = rgb(*(self.rng.randrange(self.low, self.high + 1) for _ in range(3)))
            if all(model.sad(color, other) >= self.spacing for other in self.used):
                self.used.append(color)
                colors.append(color)
        return colors


# shared by workload and after_reset, so that a predictor kept across a reset would show as reuse
POOL = ColorSource(1000, 90).take(24)


# IMAGES AND GROUPS
def block_origin(block):
    x = block & 1 | block >> 1 & 2 | block >> 2 & 4
    y = block >> 1 & 1 | block >> 2 & 2 | block >> 3 & 4
    return 4 * x, 4 * y


def groups_from_images(original, predicted):
    groups = []
    for g in range(model.GROUPS):
        x0, y0 = block_origin(g // 4)
        y = y0 + g % 4
        originals = [original[y][x0 + p] for p in range(4)]
        predictions = [predicted[y][x0 + p] for p in range(4)]
        groups.append(model.pack_group(originals, predictions))
    return groups


def groups_from_pixels(pixels, predicted):
    return [model.pack_group(pixels[4 * g:4 * g + 4], predicted[4 * g:4 * g + 4]) for g in range(len(pixels) // 4)]


def flat(color):
    return [[color] * SIZE for _ in range(SIZE)]


def screen_image(rng, background, windows, text, noise=0.0, jitter=0):
    image = flat(background)

    # WINDOWS
    for color in windows:
        width = rng.randrange(6, 20)
        height = rng.randrange(4, 14)
        left = rng.randrange(0, SIZE - width)
        top = rng.randrange(0, SIZE - height)
        for y in range(top, top + height):
            for x in range(left, left + width):
                image[y][x] = color

    # TEXT LINES
    for top in range(rng.randrange(1, 4), SIZE - 5, 8):
        color = rng.choice(text)
        for left in range(rng.randrange(0, 3), SIZE - 3, 4):
            if rng.random() < 0.2:
                continue
            for y in range(top, top + 5):
                for x in range(left, left + 3):
                    if rng.random() < 0.45:
                        image[y][x] = color

    # NOISE
    for y in range(SIZE):
        for x in range(SIZE):
            if jitter:
                image[y][x] = shift(image[y][x], *(rng.randint(-jitter, jitter) for _ in range(3)))
            if rng.random() < noise:
                image[y][x] = rgb(*(rng.randrange(256) for _ in range(3)))
    return image


def natural_images(rng, residual, texture=12, spread=2):
    base = [rng.randrange(60, 190) for _ in range(3)]
    slopes = [(rng.uniform(-1.5, 1.5), rng.uniform(-1.5, 1.5)) for _ in range(3)]
    original = flat(0)
    predicted = flat(0)
    for y in range(SIZE):
        for x in range(SIZE):
            values = [clamp(round(base[c] + slopes[c][0] * x + slopes[c][1] * y) + rng.randint(-texture, texture))
                      for c in range(3)]
            delta = rng.randint(-spread, spread)
            if residual == "correlated":
                deltas = (delta, delta, delta)
            else:
                deltas = (0, delta, 0)
            original[y][x] = rgb(*values)
            predicted[y][x] = rgb(*(clamp(v - d) for v, d in zip(values, deltas)))
    return original, predicted


def screen_groups(rng, colors, noise=0.0, jitter=0):
    background, *rest = colors
    text = rest[:2]
    windows = rest[2:]
    original = screen_image(rng, background, windows, text, noise, jitter)
    return groups_from_images(original, flat(background))


def run_pixels(rng, colors, count, longest=6):
    pixels = list(colors)
    while len(pixels) < count:
        pixels.extend([rng.choice(colors)] * rng.randrange(1, longest + 1))
    return pixels[:count]


# CASE STREAM
class Case:
    def __init__(self, name, columns, seed):
        self.name = name
        self.columns = columns
        self.rng = random.Random(seed)
        self.west = {}
        self.writes = []

    def entry(self, cycle):
        return self.west.setdefault(cycle, [0, 0, 0, 0])

    def header(self, cycle, tag, predictor_reset=False):
        entry = self.entry(cycle)
        require(not entry[0], f"{self.name}: two headers in cycle {cycle}")
        entry[0] = 1
        entry[1] = tag | int(predictor_reset) << 8

    def group(self, cycle, pix):
        entry = self.entry(cycle)
        require(not entry[2], f"{self.name}: two groups in cycle {cycle}")
        entry[2] = 1
        entry[3] = pix

    def cu(self, cycle, tag, groups, offsets=None, predictor_reset=False):
        self.header(cycle, tag, predictor_reset)
        for g, pix in enumerate(groups):
            self.group(cycle + (offsets[g] if offsets else g), pix)

    def write(self, cycle, address, data):
        for other, _, _ in self.writes:
            require(abs(cycle - other) >= WRITE_SPACING, f"{self.name}: writes at {other} and {cycle} too close")
        self.writes.append((cycle, address, data))

    def stream(self):
        return [(cycle, *self.west[cycle]) for cycle in sorted(self.west)]

    def run(self, writes=None):
        return model.Model(self.columns).run(self.stream(), self.writes if writes is None else writes)


def shadow(columns, **changes):
    registers = model.Registers(columns)
    for address, data in changes.items():
        registers.write(getattr(model, "ADDRESS_" + address.upper()), data)
    return registers.shadow()


def outcome_with(groups, predictor, settings, columns, tag=0):
    unit = model.CodingUnit(0, tag, False, settings, list(groups))
    return model.process(unit, predictor, columns)


def spread_positions(count, length=64):
    rest = count - 3
    return [0, 1, 2] + [3 + round((length - 4) * (i + 1) / rest) for i in range(rest)]


def mask(positions):
    return sum(1 << position for position in positions)


# WORKLOAD
def make_workload(columns):
    case = Case("workload", columns, 11)
    rng = case.rng
    kinds = ["screen", "screen", "correlated", "noisy", "green", "screen", "correlated", "screen",
             "noisy", "green", "screen", "correlated", "screen", "green", "noisy", "screen"]
    for number, kind in enumerate(kinds):
        cycle = number * model.SLOT
        if kind in ("correlated", "green"):
            original, predicted = natural_images(rng, kind)
            groups = groups_from_images(original, predicted)
        else:
            background = POOL[rng.randrange(3)]
            colors = [background] + rng.sample(POOL[3:6], 2) + rng.sample(POOL[6:16], rng.randrange(2, 5))
            groups = screen_groups(rng, colors, noise=0.03 if kind == "noisy" else 0.0)
        case.cu(cycle, number, groups)

    outcome = case.run()
    modes = [result.palette for result in outcome.results]
    for kind, result in zip(kinds, outcome.results):
        expected = 0 if kind in ("correlated", "green") else 1
        require(result.palette == expected, f"workload: {kind} CU {result.tag} gave mode {result.palette}")
        if kind == "correlated":
            require(result.ycgco == 1, f"workload: correlated CU {result.tag} not in YCgCo")
        if kind == "green":
            require(result.ycgco == 0, f"workload: green CU {result.tag} not in RGB")
    require(0 in modes and 1 in modes, "workload: both modes needed")
    reuse = sum(result.chain.pricings[leaf].reused for result in outcome.results if result.palette
                for leaf in result.chain.leaves)
    require(reuse > 0, "workload: no predictor reuse")
    require(any(result.escapes for result in outcome.results), "workload: no escapes")
    return case, outcome


# DEPTH-32 ROOM TESTS
# The room for the k-th new color of a group is tested against the free
# entries left after m allocations in the group before (m 0 to 4, k 0 to 3).
ROOM_COUNTS = [(1, 2, 4, 4, 4, 4, 4, 4), (3, 0, 3, 4, 4, 4, 1, 0), (1, 4, 3, 2, 0, 1, 4, 2),
               (1, 3, 4, 3, 3, 2, 4, 4), (1, 0, 4, 0, 3, 1, 3, 0), (4, 4, 3, 4, 0, 3, 1, 3)]
ROOM_CAP = 8


def room_sequences(cap):
    """ROOM_COUNTS behind groups that take the entries above ROOM_CAP four at a time.

    The counts were tuned on a cap of 8, and a room test can fail only once 7 or fewer
    entries are free, so a larger cap meets them with the same free entries."""
    extra = cap - ROOM_CAP
    fill = [4] * (extra // 4) + [extra % 4] * (extra % 4 > 0)
    return [fill + list(counts) for counts in ROOM_COUNTS]


def room_terms(cap):
    terms = set()
    for m in range(5):
        for k in range(4):
            terms.add((m, k, True))
            terms.update((m, k, False) for free in range(m, min(m + k, cap) + 1))
    return terms


def room_coverage(sequences, cap):
    terms = set()
    for counts in sequences:
        free = cap
        for count, following in zip(counts, counts[1:]):
            allocated = min(count, free)
            terms.update((allocated, k, free > allocated + k) for k in range(following))
            free -= allocated
    return terms


# WIDE LIMIT PAIRS
WIDE_LIMIT = 300


def wide_pairs(rng, count, limit):
    """A background and `count` pairs (color, near): every color is new against the background and the
    colors before it, and its near color matches it alone, with one component 128 or more away."""
    while True:
        background = rgb(*(rng.randrange(256) for _ in range(3)))
        entries = [background]
        pairs = []
        for _ in range(20000):
            if len(pairs) == count:
                break
            color = rgb(*(rng.randrange(256) for _ in range(3)))
            if any(model.sad(color, entry) <= limit for entry in entries):
                continue
            offsets = [rng.choice((-1, 1)) * rng.randint(20, 80) for _ in range(3)]
            offsets[rng.randrange(3)] = rng.choice((-1, 1)) * rng.randint(128, 200)
            near = shift(color, *offsets)
            apart = [abs(a - b) for a, b in zip(model.components(color), model.components(near))]
            if max(apart) < 128 or model.sad(near, color) > limit:
                continue
            if any(model.sad(near, entry) <= limit for entry in entries):
                continue
            entries.append(color)
            pairs.append((color, near))
        if len(pairs) == count:
            return background, pairs


# PREDICTOR CHAIN COUNT
# A node's cycles by the chain count of the specification. The input image
# is read as a head (the final palette of the node that made it) and a tail
# in separate words, two entries a word, so an odd head costs a read.
def node_cycles(head, length, new):
    reads = (head + 1) // 2 + (length - head + 1) // 2
    return 1 + reads + 2 + 1 + 1 + (new + 1) // 2 + 1


def slowest_node(columns):
    return node_cycles(1, model.PREDICTOR_SIZE, columns)


def final_size(pricing):
    return pricing.reused + len(pricing.new_colors)


def chain_heads(chain, start_head):
    """Head length of each node's input image, and of the image that the CU leaves in palette mode."""
    heads = {}
    quadrant_head = start_head
    for quadrant in range(4):
        branch_head = quadrant_head
        for k in range(4):
            number = 4 * quadrant + k
            heads[number] = branch_head
            branch_head = final_size(chain.pricings[number])
        heads[16 + quadrant] = quadrant_head
        quadrant_head = branch_head if chain.split16[quadrant] else final_size(chain.pricings[16 + quadrant])
    heads[20] = start_head
    return heads, quadrant_head if chain.split32 else final_size(chain.pricings[20])


def odd_node_size(columns):
    return columns - 1 + columns % 2


def chain_worst_cu(rng, source, columns):
    """Sixteen 8x8 nodes of the largest odd number of colors within the cap, each node's colors
    first and then repeated at random, on random predicted pixels."""
    pixels = []
    for _ in range(16):
        pixels.extend(run_pixels(rng, source.take(odd_node_size(columns)), 64, longest=1))
    predicted = [rgb(*(rng.randrange(256) for _ in range(3))) for _ in pixels]
    return groups_from_pixels(pixels, predicted)


# PALETTE
def escape_leaves(rng, fresh, columns, escape_leaves_at):
    """Sixteen 8x8 leaves of `columns` colors; the listed leaves get two escapes a group once full."""
    pixels = []
    for leaf in range(16):
        leaf_pixels = run_pixels(rng, fresh.take(columns), 64)
        if leaf in escape_leaves_at:
            for g in range((columns + 3) // 4, 16):
                escapes = fresh.take(2)
                leaf_pixels[4 * g + 1] = escapes[0]
                leaf_pixels[4 * g + 3] = escapes[1]
        pixels.extend(leaf_pixels)
    return groups_from_pixels(pixels, [GRAY] * 1024)


def make_palette(columns):
    case = Case("palette", columns, 12)
    rng = case.rng
    fresh = ColorSource(2000, 30)
    fresh.used.extend(POOL)

    # CU 0: screen content that fills the predictor a little
    case.cu(0, 0x20, screen_groups(rng, [POOL[0], POOL[3], POOL[4], POOL[6], POOL[7], POOL[8]]))

    # CU 1: sixteen 8x8 leaves of COLUMNS colors each, escapes in the last leaf
    case.cu(model.SLOT, 0x21, escape_leaves(rng, fresh, columns, (15,)))

    # CU 2: one 32x32 leaf reusing entries 0, 1, 2 and others spread over a full predictor
    settings = shadow(columns)
    start = case.run().results[-1].predictor
    require(len(start) == 64, "palette: predictor not full after CU 1")
    dr2_single = spread_positions(columns)
    colors = [start[position] for position in dr2_single]
    image = flat(colors[0])
    for y in range(SIZE):
        for x in range(SIZE):
            image[y][x] = colors[(y // 3 + x // 5) % len(colors)]
    case.cu(2 * model.SLOT, 0x22, groups_from_images(image, flat(GRAY)))

    # CU 3: sixteen 8x8 leaves, each reusing entries 0, 1, 2 and three spread entries of its own input
    start = case.run().results[-1].predictor
    reused_count = min(6, columns - 2)
    dr2_split = [0, 1, 2] + [21, 42, 63][:reused_count - 3]
    pixels = []
    predictor = start
    for leaf in range(16):
        colors = [predictor[position] for position in dr2_split] + fresh.take(columns - reused_count)
        leaf_pixels = run_pixels(rng, colors, 64)
        pixels.extend(leaf_pixels)
        node = model.cluster(leaf_pixels, settings.limit, settings.cap)
        predictor = model.price(node, predictor, settings.weights).output
    case.cu(3 * model.SLOT, 0x23, groups_from_pixels(pixels, [GRAY] * 1024))

    # CU 4: cap 0 with palette forced, every pixel an escape
    case.write(3 * model.SLOT + 400, model.ADDRESS_PALETTE_CAP, 0)
    case.write(3 * model.SLOT + 700, model.ADDRESS_CONTROL, 0x7)
    original, predicted = natural_images(rng, "correlated", texture=40, spread=60)
    case.cu(4 * model.SLOT, 0x24, groups_from_images(original, predicted))

    # CU 5: predictor reset flag on colors that the predictor holds; cap written above COLUMNS
    case.write(4 * model.SLOT + 400, model.ADDRESS_PALETTE_CAP, 0x1F)
    case.write(4 * model.SLOT + 700, model.ADDRESS_CONTROL, 0x5)
    held = case.run().results[-1].predictor
    colors = held[:columns + 4]
    pixels = []
    for leaf in range(16):
        pixels.extend(run_pixels(rng, colors[leaf % 4:leaf % 4 + columns + 1], 64))
    case.cu(5 * model.SLOT, 0x25, groups_from_pixels(pixels, [GRAY] * 1024), predictor_reset=True)

    # CU 6: noisy screen content under a wide error limit and other rate weights
    case.write(5 * model.SLOT + 400, model.ADDRESS_ERROR_LIMIT, 40)
    case.write(5 * model.SLOT + 700, model.ADDRESS_RATE_WEIGHTS, 0x010C2802)
    groups = screen_groups(rng, [POOL[1], POOL[5], POOL[3], POOL[9], POOL[10]], jitter=6)
    case.cu(6 * model.SLOT, 0x26, groups)

    # CU 7 on: single 32x32 leaves in which a color new at pixel q of one
    # group recurs, a few steps off in each component, at pixel p of the next,
    # for every pair (q, p), COLUMNS - 1 pairs a CU. Components near 0x80 make
    # the differences borrow through bit 7.
    pairs = [(q, p) for q in range(4) for p in range(4)]
    grid = [rgb(red, green, blue) for red in (0x05, 0x80, 0xF9) for green in (0x05, 0x80, 0xF9)
            for blue in (0x05, 0x80, 0xF9)]
    number = 7
    for first in range(0, len(pairs), columns - 1):
        background, *colors = [shift(color, *(rng.randint(-2, 2) for _ in range(3)))
                               for color in rng.sample(grid, columns)]
        pixels = [background] * 4
        for index, ((q, p), color) in enumerate(zip(pairs[first:first + columns - 1], colors)):
            signs = [1 if (first + index) >> bit & 1 else -1 for bit in range(3)]
            near = shift(color, *(sign * rng.randint(3, 6) for sign in signs))
            pixels.extend(color if r == q else background for r in range(4))
            pixels.extend(near if r == p else background for r in range(4))
        pixels.extend([background] * (1024 - len(pixels)))
        case.cu(number * model.SLOT, 0x20 + number, groups_from_pixels(pixels, [GRAY] * 1024))
        number += 1
    pair_cus = list(range(7, number))

    # then the number of new colors in each of the first groups, chosen so
    # that every room test of the depth-32 palette goes both ways
    room_cus = []
    sequences = room_sequences(columns)
    for counts in sequences:
        source = ColorSource(4000 + number, 50)
        pixels = []
        for g, count in enumerate(counts):
            colors = source.take(count)
            group = [None] * 4
            for position, color in zip(range(g, g + count), colors):
                group[position % 4] = color
            filler = pixels[0] if pixels else group[0]
            pixels.extend(filler if color is None else color for color in group)
        pixels.extend([pixels[0]] * (1024 - len(pixels)))
        case.cu(number * model.SLOT, 0x20 + number, groups_from_pixels(pixels, [GRAY] * 1024))
        room_cus.append(number)
        number += 1
    require(room_coverage(sequences, columns) == room_terms(columns), "palette: room tests not all covered")

    # last, the pairs again under ERROR_LIMIT 300, with one component
    # apart by 128 or more, so that the upper sum bits of the look-ahead
    # comparators decide the match
    case.write((number - 1) * model.SLOT + 400, model.ADDRESS_ERROR_LIMIT, WIDE_LIMIT)
    wide_cus = []
    for first in range(0, len(pairs), 4):
        background, wide = wide_pairs(rng, 4, WIDE_LIMIT)
        pixels = [background] * 4
        for (q, p), (color, near) in zip(pairs[first:first + 4], wide):
            pixels.extend(color if r == q else background for r in range(4))
            pixels.extend(near if r == p else background for r in range(4))
        pixels.extend([background] * (1024 - len(pixels)))
        case.cu(number * model.SLOT, 0x20 + number, groups_from_pixels(pixels, [GRAY] * 1024))
        wide_cus.append(number)
        number += 1

    # last, the slowest chain at the reset register values: the first CU
    # fills the predictor from empty, and in the second every node from the
    # 16x16 node of quadrant 0 on takes the most cycles that the chain count
    # allows
    case.write((number - 1) * model.SLOT + 400, model.ADDRESS_ERROR_LIMIT, model.RESET_LIMIT)
    case.write((number - 1) * model.SLOT + 700, model.ADDRESS_RATE_WEIGHTS, model.RESET_WEIGHTS)
    chain_source = ColorSource(6000, 20)
    chain_cus = [number, number + 1]
    for position in chain_cus:
        groups = chain_worst_cu(rng, chain_source, columns)
        case.cu(position * model.SLOT, 0x20 + position, groups, predictor_reset=position == chain_cus[0])
    number += 2

    outcome = case.run()
    results = outcome.results
    for result in results:
        require(result.palette == 1, f"palette: CU {result.tag:#x} not in palette mode")
    for number in pair_cus + room_cus + wide_cus:
        require(results[number].chain.leaves == [20], f"palette: CU {number} not one 32x32 leaf")
    for number in pair_cus:
        count = len(pairs[(columns - 1) * (number - pair_cus[0]):][:columns - 1])
        require(len(results[number].nodes[20].colors) == 1 + count, f"palette: CU {number} near colors not matched")
    for number, counts in zip(room_cus, sequences):
        node = results[number].nodes[20]
        require(len(node.colors) == min(sum(counts), columns) and node.escapes == max(0, sum(counts) - columns),
                f"palette: CU {number} allocations not as counted")

    dr1 = results[1]
    require(dr1.chain.leaves == list(range(16)), "palette: DR1 CU not split into sixteen 8x8 leaves")
    require(all(len(dr1.nodes[leaf].colors) == columns for leaf in range(16)), "palette: DR1 leaf size")
    first_escape_group = (columns + 3) // 4
    for g in range(16):
        depth8 = dr1.nodes[15].indices[4 * g:4 * g + 4]
        depth16 = dr1.nodes[19].indices[4 * (48 + g):4 * (48 + g) + 4]
        depth32 = dr1.nodes[20].indices[4 * (240 + g):4 * (240 + g) + 4]
        require(model.ESCAPE in depth16 and model.ESCAPE in depth32, f"palette: DR1 group {240 + g} escapes")
        require((model.ESCAPE in depth8) == (g >= first_escape_group), f"palette: DR1 group {240 + g} leaf escapes")

    single = results[2].chain.pricings[20]
    require(results[2].chain.leaves == [20], "palette: DR2 single leaf")
    require(single.input_length == 64 and single.flags == mask(dr2_single), "palette: DR2 single reuse flags")

    split = results[3]
    require(split.chain.leaves == list(range(16)), "palette: DR2 split leaves")
    for leaf in range(16):
        pricing = split.chain.pricings[leaf]
        require(pricing.input_length == 64 and pricing.flags == mask(dr2_split), f"palette: DR2 leaf {leaf} flags")

    require(results[4].escapes == 1024, "palette: cap 0 CU must be all escapes")
    require(results[4].predictor == results[4].start, "palette: cap 0 CU changed the predictor")
    require(results[5].start == [], "palette: reset flag ignored")
    require(any(len(results[5].nodes[n].colors) == columns for n in range(21)), "palette: cap clamp unused")
    reused = [results[5].chain.pricings[leaf].reused for leaf in results[5].chain.leaves]
    require(sum(reused) > 0 and results[5].chain.pricings[results[5].chain.leaves[0]].input_length == 0,
            "palette: reset-flag CU")

    first, second = (results[number] for number in chain_cus)
    require(first.start == [] and second.start == first.predictor, "palette: chain CUs start predictors")
    require(len(first.predictor) == model.PREDICTOR_SIZE, "palette: first chain CU leaves no full predictor")
    settings = shadow(columns)
    start_head = 0
    for result in (first, second):
        require(settings_at(case, result.cycle) == settings,
                f"palette: CU {result.tag:#x} not at the reset register values")
        require(result.palette == 1 and result.split32 == 1, f"palette: CU {result.tag:#x} not split in palette mode")
        for node in range(21):
            size = len(result.nodes[node].colors)
            expected = odd_node_size(columns) if node < 16 else settings.cap
            require(size == expected, f"palette: CU {result.tag:#x} node {node} has {size} colors")
            require(len(result.chain.pricings[node].new_colors) == size,
                    f"palette: CU {result.tag:#x} node {node} reuses")
        heads, start_head = chain_heads(result.chain, start_head)
    for node in [16] + list(range(4, 16)) + [17, 18, 19, 20]:
        pricing = second.chain.pricings[node]
        cycles = node_cycles(heads[node], pricing.input_length, len(pricing.new_colors))
        require(cycles == slowest_node(columns),
                f"palette: CU {second.tag:#x} node {node} takes {cycles} cycles by the chain count,"
                f" not {slowest_node(columns)}")
    return case, outcome


# RESIDUAL
def make_residual(columns):
    case = Case("residual", columns, 13)
    rng = case.rng
    contents = []

    def natural(kind):
        original, predicted = natural_images(rng, kind)
        return groups_from_images(original, predicted)

    contents.append(natural("correlated"))
    contents.append(natural("green"))
    contents.append(natural("correlated"))
    contents.append(natural("correlated"))
    contents.append(screen_groups(rng, [rgb(200, 200, 200), rgb(20, 20, 20), rgb(90, 90, 90), rgb(150, 150, 150)]))
    contents.append(screen_groups(rng, [POOL[2], POOL[4], POOL[5], POOL[11], POOL[12]], jitter=1))
    contents.append(natural("green"))

    # screen content with sparse noise on a prediction off by one in all three components
    colors = [rgb(200, 200, 200), rgb(20, 20, 20), rgb(90, 90, 90), rgb(150, 150, 150)]
    original = screen_image(rng, colors[0], colors[2:], colors[1::-1], noise=0.1)
    predicted = [[shift(color, *[rng.randint(-1, 1)] * 3) for color in row] for row in original]
    contents.append(groups_from_images(original, predicted))

    for number, groups in enumerate(contents):
        case.cu(number * model.SLOT, 0x30 + number, groups)

    # mid-CU writes, each of which would change its own CU if taken at once
    writes = [
        (2, model.ADDRESS_CONTROL, 0x1),
        (3, model.ADDRESS_CONTROL, 0x4),
        (4, model.ADDRESS_CONTROL, 0x5),
        (5, model.ADDRESS_ERROR_LIMIT, 0),
    ]
    for number, address, data in writes:
        case.write(number * model.SLOT + 100, address, data)

    outcome = case.run()
    results = outcome.results
    expected = [(0, 1), (0, 0), (0, 1), (0, 0), (0, 1), (1, None), (0, 0), (0, 1)]
    require(len(results) == len(expected), "residual: accepted CUs")
    for result, (palette, ycgco) in zip(results, expected):
        require(result.palette == palette and ycgco in (None, result.ycgco),
                f"residual: CU {result.tag:#x} gave mode {result.palette} domain {result.ycgco}")

    # the last CU would go in palette mode if priced against the RGB cost
    last = results[-1]
    require(last.satd_ycgco < last.pal_cost < last.satd_rgb, "residual: last CU palette cost not between the SATDs")

    registers = model.Registers(columns)
    for number, address, data in writes:
        registers.write(address, data)
        early = outcome_with(contents[number], results[number].start, registers.shadow(), columns,
                             results[number].tag)
        require(early.words != results[number].words, f"residual: write in CU {number} would not be seen")
    return case, outcome


# ERRORS
def make_errors(columns):
    case = Case("errors", columns, 14)
    rng = case.rng
    fresh = ColorSource(3000, 30)
    fresh.used.extend(POOL)
    reused = [POOL[0], POOL[3], POOL[4], POOL[6], POOL[7]]

    # groups before any header
    for cycle in range(3):
        case.group(cycle, screen_groups(rng, reused)[cycle])

    # CU 0: no group in the header cycle, gaps, three groups after the 256th
    start0 = 10
    offsets = sorted(rng.sample(range(5, 301), model.GROUPS))
    case.cu(start0, 0x40, screen_groups(rng, reused), offsets)
    for offset in (320, 321, 350):
        case.group(start0 + offset, screen_groups(rng, reused)[offset % 256])

    # early headers, one with ten groups and one a cycle before the slot ends
    case.header(start0 + 800, 0x41)
    for offset in range(10):
        case.group(start0 + 800 + offset, screen_groups(rng, reused)[offset])
    case.header(start0 + 1535, 0x42)
    case.group(start0 + 1535, screen_groups(rng, reused)[0])

    # CU 1: short, one group
    start1 = start0 + model.SLOT
    short_contents = {1: screen_groups(rng, fresh.take(6))}
    short_contents[1][0] = model.pack_group(fresh.take(4), [GRAY] * 4)
    case.cu(start1, 0x43, short_contents[1][:1])

    # CU 2: full, back to back, reusing the colors of CU 0
    start2 = start1 + model.SLOT
    case.cu(start2, 0x44, screen_groups(rng, reused))

    # CU 3: short, 40 groups, then groups after cycle 383
    start3 = start2 + model.SLOT
    short_contents[3] = screen_groups(rng, fresh.take(6))
    case.cu(start3, 0x45, short_contents[3][:40])
    for offset in (390, 391, 500):
        case.group(start3 + offset, short_contents[3][offset % 256])

    # CU 4: latest legal arrival, group g in cycle 128 + g
    start4 = start3 + model.SLOT
    case.cu(start4, 0x46, screen_groups(rng, reused), [128 + g for g in range(model.GROUPS)])

    # CU 5: natural content in bursts of 16 groups
    start5 = start4 + model.SLOT
    original, predicted = natural_images(rng, "correlated")
    offsets = [g + 7 * (g // 16) for g in range(model.GROUPS)]
    case.cu(start5, 0x47, groups_from_images(original, predicted), offsets)

    # stray groups in the depth-16 and depth-32 passes of CU 2 (palette mode)
    # and CU 5 (residual mode), drawn last so that no other CU changes
    require(400 in DEPTH16_PASS and 700 in DEPTH32_PASS, "errors: stray cycles outside the passes")
    strays = [start + offset for start in (start2, start5) for offset in (400, 700)]
    for cycle in strays:
        case.group(cycle, model.pack_group(fresh.take(4), [GRAY] * 4))

    # CU 6: an early header in its depth-32 pass, the early-header bit
    # cleared after it, and then a group that the early header discards
    start6 = start5 + model.SLOT
    case.cu(start6, 0x48, screen_groups(rng, reused))
    case.header(start6 + 700, 0x49)
    case.write(start6 + 1000, model.ADDRESS_STATUS, model.STATUS_EARLY)
    discarded = start6 + 1100
    case.group(discarded, model.pack_group(fresh.take(4), [GRAY] * 4))

    outcome = case.run()
    results = outcome.results
    without = model.Model(columns).run([line for line in case.stream() if line[0] not in strays], case.writes)
    require([result.words for result in results] == [result.words for result in without.results],
            "errors: stray groups in the passes taken")
    require([result.tag for result in results] == [0x40, 0x43, 0x44, 0x45, 0x46, 0x47, 0x48], "errors: accepted CUs")
    require([result.short for result in results] == [0, 1, 0, 1, 0, 0, 0], "errors: short CUs")
    require([result.palette for result in results] == [1, 0, 1, 0, 1, 0, 1], "errors: modes")
    require(results[2].start == results[0].predictor, "errors: predictor changed by the short CU")
    require(results[4].start == results[2].predictor, "errors: predictor changed by the short CU")
    require(outcome.status == 0x7, "errors: status")
    without_group = model.Model(columns).run([line for line in case.stream() if line[0] != discarded], case.writes)
    require(without_group.status == 0x7 & ~model.STATUS_EARLY,
            "errors: the discarded group of CU 6 sets no early-header bit")
    require([result.words for result in without_group.results] == [result.words for result in results],
            "errors: the discarded group of CU 6 taken")

    # had they been full, the short CUs would have added colors to the predictor
    for number, groups in short_contents.items():
        full = outcome_with(groups, results[number].start, shadow(columns), columns)
        require(full.palette == 1 and full.predictor != full.start, f"errors: CU {number} content")
    return case, outcome


# HEADER AND WRITE
def make_header_write(columns):
    rng = random.Random(15)
    contents = []
    for _ in range(3):
        base = screen_image(rng, POOL[1], [POOL[7], POOL[9]], [POOL[3], POOL[5]])
        jittered = [[shift(color, *(rng.randint(-1, 1) for _ in range(3))) for color in row] for row in base]
        contents.append(groups_from_images(jittered, base))
    first, second, third = contents
    write = (model.SLOT - model.REGISTER_DELAY, model.ADDRESS_ERROR_LIMIT, 0)
    late_write = (model.SLOT, model.ADDRESS_ERROR_LIMIT, 0)

    old = shadow(columns)
    new = shadow(columns, error_limit=0)
    old_first = outcome_with(first, [], old, columns, 1)
    new_first = outcome_with(first, [], new, columns, 1)
    old_second = outcome_with(second, old_first.predictor, old, columns, 2)
    new_second = outcome_with(second, old_first.predictor, new, columns, 2)
    require(old_first.words != new_first.words, "hdr_write: CU 1 does not depend on the limit")
    require(old_second.palette != new_second.palette, "hdr_write: CU 2 mode does not depend on the limit")

    # the write started in the header cycle of CU 2 is in force for CU 3
    cases = []
    for name, writes in (("hdr_write_old", [late_write]), ("hdr_write_new", [write])):
        case = Case(name, columns, 15)
        case.cu(0, 1, first)
        case.cu(model.SLOT, 2, second)
        case.cu(2 * model.SLOT, 3, third)
        case.writes = [write]
        outcome = case.run(writes)
        results = outcome.results
        with_old = outcome_with(third, results[1].predictor, old, columns, 3)
        require(results[2].palette == 0 and with_old.palette == 1, f"{name}: CU 3 mode does not show the new limit")
        cases.append((case, outcome))
    require(cases[0][1].results[1].palette == 1 and cases[1][1].results[1].palette == 0, "hdr_write: outcomes")
    require(cases[0][1].results[2].words != cases[1][1].results[2].words, "hdr_write: CU 3 does not show CU 2")
    return cases


# AFTER RESET
def make_after_reset(columns):
    case = Case("after_reset", columns, 16)
    rng = case.rng
    case.cu(0, 0x60, screen_groups(rng, [POOL[0], POOL[3], POOL[4], POOL[6], POOL[7], POOL[8]]))
    original, predicted = natural_images(rng, "correlated")
    case.cu(model.SLOT, 0x61, groups_from_images(original, predicted))
    outcome = case.run()
    results = outcome.results
    require(results[0].palette == 1 and results[1].palette == 0 and results[1].ycgco == 1, "after_reset: modes")
    return case, outcome


# PARITY
def stripes(colors):
    image = flat(colors[0])
    for y in range(SIZE):
        for x in range(SIZE):
            image[y][x] = colors[(y // 3 + x // 5) % len(colors)]
    return image


def single_leaf(colors):
    return groups_from_images(stripes(colors), flat(GRAY))


def late_near_leaf(colors, offsets):
    """A single leaf in `colors` whose last quadrant, groups 192 to 255, has each color moved by its offset."""
    image = stripes(colors)
    for y in range(SIZE // 2, SIZE):
        for x in range(SIZE // 2, SIZE):
            position = colors.index(image[y][x])
            image[y][x] = shift(image[y][x], *offsets[position])
    return groups_from_images(image, flat(GRAY))


def cluster_size(pixels, limits, cap):
    """Colors and escapes of the model's clustering with a limit of its own for each pixel."""
    colors = []
    escapes = 0
    for pixel, limit in zip(pixels, limits):
        if any(model.sad(pixel, color) <= limit for color in colors):
            continue
        if len(colors) < cap:
            colors.append(pixel)
        else:
            escapes += 1
    return len(colors), escapes


def settings_at(case, cycle):
    registers = model.Registers(case.columns)
    for write_cycle, address, data in sorted(case.writes):
        if write_cycle + model.REGISTER_DELAY <= cycle:
            registers.write(address, data)
    return registers.shadow()


NOISE_STEP = 0.0075    # share of random pixels added for each column above 8
NEAR_OFFSETS = [(6, -5, 4), (-7, 5, 6), (5, 7, -6), (-6, -6, 5)]


def noisy_screen(case, cycle, colors, noise, accept, attempts=20):
    """Screen content with random pixels for the CU in `cycle`, drawn again until `accept` holds for it
    on the predictor and settings that it meets there.

    The noise rises with the cap, so that a node still holds more colors than the cap."""
    start = case.run().results[-1].predictor
    settings = settings_at(case, cycle)
    for _ in range(attempts):
        groups = screen_groups(case.rng, colors, noise + NOISE_STEP * (case.columns - 8))
        if accept(outcome_with(groups, start, settings, case.columns)):
            return groups
    raise GenerationError(f"{case.name}: no content for the CU in cycle {cycle} in {attempts} draws")


def has_escapes(result):
    return result.palette == 1 and result.escapes > 0


def split_both_ways(result):
    leaves = result.chain.leaves
    return any(leaf < 16 for leaf in leaves) and any(16 <= leaf < 20 for leaf in leaves)


def make_parity(columns):
    case = Case("parity", columns, 17)
    rng = case.rng
    fresh = ColorSource(5000, 30)
    fresh.used.extend(POOL)
    shared = [POOL[0], POOL[3], POOL[4], POOL[6]]

    # short CUs of both parities between palette CUs with escapes
    case.cu(0, 0x80, escape_leaves(rng, fresh, columns, (5, 15)))
    case.cu(model.SLOT, 0x81, noisy_screen(case, model.SLOT, shared + [POOL[7]], 0.03, has_escapes))
    case.cu(2 * model.SLOT, 0x82, screen_groups(rng, fresh.take(6))[:40])
    contents = {3: escape_leaves(rng, fresh, columns, (0, 10))}
    case.cu(3 * model.SLOT, 0x83, contents[3])
    writes = {3: (model.ADDRESS_ERROR_LIMIT, 40)}
    case.write(3 * model.SLOT + 700, *writes[3])
    case.cu(4 * model.SLOT, 0x84, noisy_screen(case, 4 * model.SLOT, shared + [POOL[8]], 0.04, has_escapes))
    case.cu(5 * model.SLOT, 0x85, screen_groups(rng, fresh.take(6))[:100])

    # predictor reset flag, then a cap written in mid-CU
    contents[6] = escape_leaves(rng, fresh, columns, (5, 15))
    case.cu(6 * model.SLOT, 0x86, contents[6], predictor_reset=True)
    writes[6] = (model.ADDRESS_PALETTE_CAP, columns - 2)
    case.write(6 * model.SLOT + 700, *writes[6])
    case.cu(7 * model.SLOT, 0x87, noisy_screen(case, 7 * model.SLOT, shared + [POOL[9]], 0.03,
                                               lambda result: has_escapes(result) and split_both_ways(result)))

    # single 32x32 leaves, the second on the first one's predictor
    case.cu(8 * model.SLOT, 0x88, single_leaf([POOL[1], POOL[2], POOL[5], POOL[10], POOL[11]]))
    case.cu(9 * model.SLOT, 0x89, single_leaf([POOL[1], POOL[12], POOL[13], POOL[10]]))

    # a single 32x32 leaf with the error limit written back to 8 in its
    # depth-32 pass, each color moved by 15 to 18 in its last quadrant
    contents[10] = late_near_leaf([POOL[1], POOL[14], POOL[15], POOL[16]], NEAR_OFFSETS)
    case.cu(10 * model.SLOT, 0x8A, contents[10])
    writes[10] = (model.ADDRESS_ERROR_LIMIT, model.RESET_LIMIT)
    live_write = 700
    require(live_write in DEPTH32_PASS and live_write + model.REGISTER_DELAY in DEPTH32_PASS,
            "parity: CU 10 write outside the depth-32 pass")
    case.write(10 * model.SLOT + live_write, *writes[10])

    outcome = case.run()
    results = outcome.results
    require([result.short for result in results] == [0, 0, 1, 0, 0, 1, 0, 0, 0, 0, 0], "parity: short CUs")
    require(all(result.palette for result in results if not result.short), "parity: full CUs not in palette mode")
    for number in (0, 1, 3, 4, 6, 7):
        require(results[number].escapes > 0, f"parity: CU {number} has no escapes")
    require(results[3].start == results[1].predictor, "parity: predictor changed by the even short CU")
    require(results[6].start == [], "parity: reset flag ignored")
    require(split_both_ways(results[7]), "parity: CU 7 not split both ways")
    require(all(results[number].chain.leaves == [20] for number in (8, 9, 10)), "parity: single leaves")
    require(results[9].chain.pricings[20].reused > 0, "parity: CU 9 reuses nothing")

    # The engine would meet the limit of CU 10's write from a group of the
    # depth-32 pass on if it took the live register. That group follows the
    # write's service, 0 to 80 cycles after the write.
    node = results[10].nodes[20]
    pixels = [color for pix in contents[10] for color in model.unpack_group(pix)[0]]
    before = settings_at(case, 10 * model.SLOT)
    size = (len(node.colors), node.escapes)
    require(cluster_size(pixels, [before.limit] * len(pixels), before.cap) == size, "parity: CU 10 cluster size")
    for served in range(live_write, live_write + model.REGISTER_DELAY + 1):
        first = 4 * (served - DEPTH32_GROUP_CYCLE)
        limits = [before.limit] * first + [writes[10][1]] * (len(pixels) - first)
        require(cluster_size(pixels, limits, before.cap) != size,
                f"parity: a limit taken live in cycle {served} of CU 10 would not be seen")

    # each write would change its own CU if taken at once
    registers = model.Registers(columns)
    for number, (address, data) in writes.items():
        registers.write(address, data)
        early = outcome_with(contents[number], results[number].start, registers.shadow(), columns,
                             results[number].tag)
        require(early.words != results[number].words, f"parity: write in CU {number} would not be seen")
    return case, outcome


# CASE FILES
def write_case(folder, case, outcome):
    folder.mkdir(parents=True, exist_ok=True)
    west = [f"{cycle:06x}{hdr_valid:01x}{hdr:08x}{pix_valid:01x}{pix:048x}"
            for cycle, hdr_valid, hdr, pix_valid, pix in case.stream()]
    regs = [f"{cycle:06x}{address:04x}{data:08x}" for cycle, address, data in sorted(case.writes)]
    expect = [f"{side:04x}{data:032x}" for result in outcome.results for side, data in result.words]
    cus = [f"{result.cycle:06x}{len(result.words):04x}" for result in outcome.results]

    last = max([result.cycle + RUN_MARGIN for result in outcome.results] + [cycle + 1 for cycle in case.west]
               + [cycle + 2 * WRITE_SPACING for cycle, _, _ in case.writes])
    meta = [len(west), len(expect), len(cus), len(regs), last, outcome.status, outcome.cu_count]

    files = {"west.hex": west, "regs.hex": regs, "expect.hex": expect, "cus.hex": cus,
             "meta.hex": [f"{value:08x}" for value in meta]}
    size = 0
    for name, lines in files.items():
        text = "".join(line + "\n" for line in lines)
        (folder / name).write_text(text)
        size += len(text)
    return size


def summary(name, outcome, size):
    results = outcome.results
    palette = [result for result in results if result.palette]
    residual = [result for result in results if not result.palette]
    residual_ycgco = sum(result.ycgco for result in residual)
    order = " ".join(("P" if result.palette else "R") + ("y" if result.ycgco else "r") + ("s" if result.short else "")
                     for result in results)
    words = sum(len(result.words) for result in results)
    return (f"{name:14s} CUs {len(results):2d}  palette {len(palette):2d}  residual {len(residual):2d}"
            f" (ycgco {residual_ycgco}, rgb {len(residual) - residual_ycgco})  words {words:5d}"
            f"  status {outcome.status:#x}  {size / 1000:6.1f} kB  [{order}]")


def main():
    parser = argparse.ArgumentParser(description="Generate the Salmon-PAL testbench cases from the reference model.")
    parser.add_argument("--columns", type=int, default=8)
    parser.add_argument("--out", default="tests/cases")
    arguments = parser.parse_args()

    columns = arguments.columns
    out = pathlib.Path(arguments.out)
    try:
        made = [make_workload(columns), make_palette(columns), make_residual(columns), make_errors(columns)]
        made.extend(make_header_write(columns))
        made.append(make_after_reset(columns))
        made.append(make_parity(columns))
    except GenerationError as error:
        print(f"FAIL {error}")
        return 1

    total = 0
    for case, outcome in made:
        size = write_case(out / case.name, case, outcome)
        total += size
        print(summary(case.name, outcome, size))
    print(f"total {total / 1000:.1f} kB, COLUMNS {columns}, key: P palette, R residual, y YCgCo, r RGB, s short")
    return 0


if __name__ == "__main__":
    sys.exit(main())
