#!/usr/bin/env python3
import json
import re
import sys
from decimal import Decimal, ROUND_HALF_UP
from pathlib import Path

INPUT_GROUPS = ['west', 'north_in', 'scan_in', 'resets']
OUTPUT_GROUPS = ['east', 'north_out', 'scan_out']
CORNERS = ['SS', 'FF']
CLOCKS = ['core_clk', 'reg_clk']
PORT_REGISTER_LIMIT_PS = 30.0
READBACK_LIMIT_PS = 5.0


class Missing(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise Missing(f'no {path}')
    return path.read_text(errors='replace')


def need(pattern, text, path, what):
    match = re.search(pattern, text, re.M)
    if not match:
        raise Missing(f'{path}: no line for {what}')
    return match


def ps(value_ns, places='0.01'):
    value = Decimal(repr(value_ns)) * 1000
    return f'{value.quantize(Decimal(places), rounding=ROUND_HALF_UP):+}'


def one_place(value):
    return f'{Decimal(repr(value)).quantize(Decimal("0.1"), rounding=ROUND_HALF_UP)}'


# Each port group with the two figures that the read-back gives for it
def group_kinds():
    for group in INPUT_GROUPS + OUTPUT_GROUPS:
        for kind in (['setup', 'hold'] if group in INPUT_GROUPS else ['late', 'early']):
            yield group, kind


# READ-BACK
def readback(block, lines):
    path = block / 'handoff' / 'readback.rpt'
    text = read_text(path)

    instances = need(r'^netlist: (\d+) instances', text, path, 'netlist instances')
    lines.append(f'netlist view instances: {int(instances.group(1)):,}')

    misses = re.findall(r'^miss: (.*)$', text, re.M)
    differences = {}
    for group, kind in group_kinds():
        match = need(rf'^{group}\s+{kind}\s+(\d+)\s+([+-]\d+\.\d)\s+(\S+)\s+([+-]\d+\.\d)\s+(\S+)(\s+\(known\))?\s*$',
                     text, path, f'difference {group} {kind}')
        differences[group, kind] = {
            'ports': int(match.group(1)),
            'SS': (float(match.group(2)), match.group(3)),
            'FF': (float(match.group(4)), match.group(5)),
            'known': bool(match.group(6)),
        }

    compared = sum(row['ports'] for row in differences.values() if not row['known']) * len(CORNERS)
    worst = max(abs(row[corner][0]) for row in differences.values() if not row['known'] for corner in CORNERS)
    lines.append(f'read-back port figures compared at SS and FF: {compared:,}')
    lines.append(f'read-back misses: {len(misses)}')
    lines.append(f'read-back worst compared difference: {worst:.1f} ps (limit {READBACK_LIMIT_PS} ps)')
    for (group, kind), row in differences.items():
        tag = ', known' if row['known'] else ''
        figures = ', '.join(f'{corner} {row[corner][0]:+.1f} ({row[corner][1]})' for corner in CORNERS)
        lines.append(f'read-back difference {group} {kind}: {figures}, {row["ports"]} ports{tag}')
    for corner in CORNERS:
        early = max(differences[group, 'early'][corner][0] for group in OUTPUT_GROUPS)
        lines.append(f'earliest output before the views, all outputs {corner}: {early:+.1f} ps')
        east_scan = max(differences[group, 'early'][corner][0] for group in ['east', 'scan_out'])
        lines.append(f'earliest output before the views, east and scan {corner}: {east_scan:.1f} ps')
        north = differences['north_out', 'early'][corner][0]
        lines.append(f'earliest output before the views, north {corner}: {north:.1f} ps')
        lenience = differences['resets', 'setup'][corner][0]
        lines.append(f'reset arcs more lenient than the bound {corner}: {lenience:.1f} ps')

    # Derates
    shifts = {}
    for group, kind in group_kinds():
        match = need(rf'^{group}\s+{kind}\s+SS\s+([+-]\d+\.\d)\s+FF\s+([+-]\d+\.\d)\s*$',
                     text, path, f'derate shift {group} {kind}')
        shifts[group, kind] = {'SS': float(match.group(1)), 'FF': float(match.group(2))}
        lines.append(f'derate shift {group} {kind}: SS {match.group(1)}, FF {match.group(2)} ps')
    for corner in CORNERS:
        inputs = max(abs(shift[corner]) for (group, kind), shift in shifts.items() if group in INPUT_GROUPS)
        outputs = max(abs(shift[corner]) for (group, kind), shift in shifts.items() if group in OUTPUT_GROUPS)
        lines.append(f'derate shift, largest on inputs {corner}: {inputs:.1f} ps')
        lines.append(f'derate shift, largest on outputs {corner}: {outputs:.1f} ps')

    # Own figures
    number = r'(-?\d+\.\d)'
    reset_path = {}
    insertion = {}
    for corner in CORNERS:
        for group in INPUT_GROUPS:
            match = need(rf'^{corner} {group}\s+setup\s+{number} to\s+{number}\s+hold\s+(none|{number} to\s+{number})\s*$',
                         text, path, f'{corner} {group} setup and hold')
            hold = 'none' if match.group(3) == 'none' else f'{match.group(4)} to {match.group(5)}'
            lines.append(f'own figure {corner} {group}: setup {match.group(1)} to {match.group(2)}, hold {hold} ps')
            if group == 'resets':
                reset_path[corner] = float(match.group(2))
        for group in OUTPUT_GROUPS:
            match = need(rf'^{corner} {group}\s+clock-to-output\s+{number} to\s+{number}\s*$',
                         text, path, f'{corner} {group} clock-to-output')
            lines.append(f'own figure {corner} {group}: clock-to-output {match.group(1)} to {match.group(2)} ps')
        for clock in CLOCKS:
            match = need(rf'^{corner} {clock}\s+insertion delay {number} mean, {number} to {number} over (\d+) registers\s*$',
                         text, path, f'{corner} {clock} insertion delay')
            insertion[corner, clock] = int(match.group(4))
            lines.append(f'insertion delay {corner} {clock}: {match.group(1)} ps mean, '
                         f'{match.group(2)} to {match.group(3)}, {match.group(4)} registers')
    if insertion['SS', 'reg_clk'] != insertion['FF', 'reg_clk']:
        raise Missing(f'{path}: reg_clk register counts differ between SS and FF')
    lines.append(f'reg_clk registers: {insertion["SS", "reg_clk"]}')
    return reset_path


# RESET BOUND
def reset_bound(block, reset_path, lines):
    path = block / 'handoff' / 'salmon_pal_func.sdc'
    text = re.sub(r'\\\n\s*', ' ', read_text(path))
    bounds = [float(value) for value in
              re.findall(r'^set_max_delay .*-from \[get_ports \{rst_(?:core|reg)_n\}\].* (\d+(?:\.\d+)?)\s*$', text, re.M)]
    if not bounds:
        raise Missing(f'{path}: no set_max_delay line from rst_core_n or rst_reg_n')
    bound = min(bounds)
    lines.append(f'reset bound, pin to synchronizers: {bound:.0f} ps')
    lines.append(f'reset budget left above the pin SS: {bound - reset_path["SS"]:.1f} ps')


# SCAN CHAINS
def scan_chains(block, lines):
    path = block / 'scan_chains_final.txt'
    text = read_text(path)
    chains = {}
    reg_clk_flops = 0
    for line in text.splitlines()[1:]:
        fields = line.split()
        if len(fields) != 5:
            continue
        chain, position, instance, master, clock = fields
        if re.match(r'(DLL|DHL)', master):
            continue
        chains[int(chain)] = chains.get(int(chain), 0) + 1
        if clock == 'reg_clk':
            reg_clk_flops += 1
    if not chains:
        raise Missing(f'{path}: no chain lines')
    lines.append(f'scan chains: {len(chains)}')
    lines.append(f'scan flops per chain: {min(chains.values())} to {max(chains.values())}')
    lines.append(f'scan flops in all: {sum(chains.values()):,}')
    lines.append(f'reg_clk scan flops: {reg_clk_flops}')


# PORT REGISTERS
def port_registers(block, lines):
    folders = [block / 'own_checks' / 'clean' / 'port_registers', block / 'own_checks' / 'port_registers']
    found = [folder for folder in folders if (folder / 'SS.log').is_file()]
    if not found:
        raise Missing('no port register logs in ' + ' or '.join(str(folder) for folder in folders))
    folder = max(found, key=lambda folder: (folder / 'SS.log').stat().st_mtime)
    lines.append(f'port register logs: {folder.relative_to(block.parent)}')
    counts = {}
    furthest = (0.0, '', '', '')
    for corner in ['SS', 'TT', 'FF']:
        path = folder / f'{corner}.log'
        text = read_text(path)
        need(r'^DONE$', text, path, 'DONE (the corner did not run through)')
        for clock in CLOCKS:
            mean = need(rf'^CLOCK {clock} mean (\S+) registers (\d+)$', text, path, f'CLOCK {clock}')
            offsets = [(float(offset), name) for offset, name in
                       re.findall(rf'^PORT {clock} (\S+) (\S+)$', text, re.M)]
            if not offsets:
                raise Missing(f'{path}: no PORT {clock} lines')
            counts.setdefault(clock, set()).add(len(offsets))
            outside = [item for item in offsets if abs(item[0]) > PORT_REGISTER_LIMIT_PS]
            early = min(offsets)
            late = max(offsets)
            lines.append(f'port registers {corner} {clock}: {len(offsets)}, mean {float(mean.group(1)):.1f} ps over '
                         f'{mean.group(2)} registers, {early[0]:+.1f} to {late[0]:+.1f} ps, '
                         f'{len(outside)} beyond {PORT_REGISTER_LIMIT_PS:.0f} ps')
            for offset, name in sorted(outside):
                lines.append(f'port register beyond the limit {corner} {clock}: {offset:+.1f} ps {name}')
            for offset, name in (early, late):
                if abs(offset) > abs(furthest[0]):
                    furthest = (offset, corner, clock, name)
    for clock in CLOCKS:
        lines.append(f'port registers {clock}: {" or ".join(str(count) for count in sorted(counts[clock]))}')
    offset, corner, clock, name = furthest
    direction = 'late' if offset > 0 else 'early'
    lines.append(f'port register furthest from its mean: {abs(offset):.1f} ps {direction}, {corner} {clock} ({name})')


# LEF
def abstract(block, lines):
    candidates = [block / 'handoff' / 'salmon_pal.lef', block / 'salmon_pal.lef']
    path = next((candidate for candidate in candidates if candidate.is_file()), None)
    if path is None:
        raise Missing('no ' + ' or '.join(str(candidate) for candidate in candidates))
    text = path.read_text()
    size = need(r'^\s*SIZE (\S+) BY (\S+) ;', text, path, 'SIZE')
    width = float(size.group(1))
    height = float(size.group(2))
    edges = {}
    straps = {}
    for name, body in re.findall(r'^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$', text, re.M | re.S):
        rects = [(layer, tuple(map(float, box.split())))
                 for layer, boxes in re.findall(r'LAYER (\S+) ;((?:\s*RECT [^;]+;)+)', body)
                 for box in re.findall(r'RECT ([^;]+);', boxes)]
        if not rects:
            raise Missing(f'{path}: no RECT for pin {name}')
        if re.search(r'USE (POWER|GROUND)', body):
            straps[name] = rects
            continue
        layer, (x0, y0, x1, y1) = rects[0]
        if x0 <= 0:
            edge, position = 'west', (y0 + y1) / 2
        elif x1 >= width:
            edge, position = 'east', (y0 + y1) / 2
        elif y1 >= height:
            edge, position = 'north', (x0 + x1) / 2
        else:
            edge, position = 'south', (x0 + x1) / 2
        edges.setdefault(edge, []).append((position, layer, name))
    for edge in ['west', 'east', 'north', 'south']:
        if edge not in edges:
            raise Missing(f'{path}: no signal pin on the {edge} edge')
        pins = sorted(edges[edge])
        layers = ', '.join(sorted({layer for _, layer, _ in pins}))
        lines.append(f'pins {edge}: {len(pins)} on {layers}, {one_place(pins[0][0])} to {one_place(pins[-1][0])} um, '
                     f'first {pins[0][2]}, last {pins[-1][2]}')
    for net in ['VDD', 'VSS']:
        if net not in straps:
            raise Missing(f'{path}: no PIN {net}')
        boxes = sorted(box for layer, box in straps[net] if layer == 'M9')
        if not boxes:
            raise Missing(f'{path}: no M9 RECT for {net}')
        widths = sorted({round(box[2] - box[0], 3) for box in boxes})
        pitches = sorted({round(second[0] - first[0], 3) for first, second in zip(boxes, boxes[1:])})
        spans = sorted({(box[1], box[3]) for box in boxes})
        lines.append(f'straps {net} on M9: {len(boxes)}, width {" or ".join(f"{value:g}" for value in widths)} um, '
                     f'pitch {" or ".join(f"{value:g}" for value in pitches)} um, '
                     f'first at {boxes[0][0]:.2f} um from the west edge, '
                     f'{" or ".join(f"{low:.2f} to {high:.2f}" for low, high in spans)} um from the south')


# SIGN-OFF
def signoff(build, lines):
    path = build / 'signoff' / 'salmon_pal' / 'report.json'
    if not path.is_file():
        raise Missing(f'no {path}')
    report = json.loads(path.read_text())
    figures = report.get('figures', {})

    def figure(key):
        if key not in figures or figures[key] is None:
            raise Missing(f'{path}: no figure {key}')
        return figures[key]

    lines.append(f'sign-off setup slack func SS: {ps(figure("setup_slack_func_SS_ns"))} ps')
    for corner in CORNERS:
        lines.append(f'sign-off hold slack func {corner}: {ps(figure(f"hold_slack_func_{corner}_ns"))} ps')
    lines.append(f'sign-off setup slack shift SS: {ps(figure("setup_slack_shift_SS_ns") / 1000)} ns')
    for corner in CORNERS:
        lines.append(f'sign-off hold slack shift {corner}: {ps(figure(f"hold_slack_shift_{corner}_ns"))} ps')
    for clock in CLOCKS:
        for corner in CORNERS:
            arrival = ps(figure(f'clock_arrival_{clock}_func_{corner}_ns'), '0.1').lstrip('+')
            lines.append(f'sign-off mean clock arrival {clock} {corner}: {arrival} ps')

    items = report.get('checks', {}).get('ir', {}).get('items', [])
    for net in ['VDD', 'VSS']:
        text = next((item.get('text', '') for item in items if item.get('name') == f'drop/{net}'), '')
        match = re.match(r'([\d.]+) %', text)
        if not match:
            raise Missing(f'{path}: no ir item drop/{net}')
        drop = Decimal(match.group(1)).quantize(Decimal('0.01'), rounding=ROUND_HALF_UP)
        lines.append(f'IR drop {net}: {drop}%, leaving {Decimal(3) - drop}% of the 3% limit')


# PARASITICS
def same_apart_from_date(first, second):
    with first.open('rb') as one, second.open('rb') as other:
        while True:
            line = one.readline()
            line_other = other.readline()
            if not line.startswith(b'*DATE') or not line_other.startswith(b'*DATE'):
                if line != line_other:
                    return False
            if not line or line.startswith(b'*DATE'):
                break
        while True:
            block = one.read(1 << 22)
            if block != other.read(1 << 22):
                return False
            if not block:
                return True


def parasitics(build, block, lines):
    final = block / '6_final.spef'
    if not final.is_file():
        raise Missing(f'no {final}')
    for corner in ['SS', 'TT', 'FF']:
        path = build / 'signoff' / 'salmon_pal' / 'parasitics' / f'{corner}.spef'
        if not path.is_file():
            raise Missing(f'no {path}')
        lines.append(f'sign-off SPEF {corner} equal to 6_final.spef apart from *DATE: '
                     f'{"yes" if same_apart_from_date(path, final) else "no"}')


def main():
    build = Path(sys.argv[1] if len(sys.argv) > 1 else 'build')
    block = build / 'salmon_pal'
    lines = []
    problems = []

    try:
        reset_path = readback(block, lines)
    except Missing as problem:
        problems.append(str(problem))
        reset_path = None
    steps = [lambda: scan_chains(block, lines), lambda: abstract(block, lines), lambda: port_registers(block, lines),
             lambda: signoff(build, lines), lambda: parasitics(build, block, lines)]
    if reset_path is not None:
        steps.insert(0, lambda: reset_bound(block, reset_path, lines))
    else:
        problems.append('reset budget not derived, since it needs the read-back')
    for step in steps:
        try:
            step()
        except Missing as problem:
            problems.append(str(problem))
        except (ValueError, KeyError, json.JSONDecodeError) as error:
            problems.append(f'unreadable input: {error}')

    if problems:
        for problem in problems:
            print(f'integration figures: {problem}', file=sys.stderr)
        sys.exit(1)
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
