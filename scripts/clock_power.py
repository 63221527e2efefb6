import argparse
import os
import re
import shlex
import subprocess

TOLERANCE = 0.005
METHOD = '''Clock power at the workload, typical corner, {voltage:.2f} V, from the power run of the sign-off command.
The tree is traced from the clock port through buffers, inverters and clock gates to the clock pins.
Level 1 is a cell driven from the port, and a clock gate takes a level like a buffer, so the cells that it
drives stand one level below it. Each tree cell counts its internal and leakage power from the power run
and the switching power of the pin capacitance that it drives. The wire row is the switching power of
the wire capacitance of the tree's nets, and each net's switching power is split between pins and wire
by the typical parasitics (half the square of the voltage times capacitance times toggle rate). The
register clock pins row is the registers' internal power in a second report of the same power in which
every register pin except the clock keeps its duty and stops toggling. Register leakage, memory and lane
power, and the port's own net (charged to its driver outside) are not counted. A gate's tree is the gate,
its copies and the buffers below it, the clock pin power of its registers and the wire of their nets.

'''
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    raise SystemExit(f'clock power: {message}')


def pairs(values, option):
    found = {}
    for value in values:
        if '=' not in value:
            fail(f'{option} {value}: expected LEVEL=VALUE')
        level, text = value.split('=', 1)
        found[level] = text
    return found


def need(path):
    if not os.path.isfile(path):
        fail(f'missing input {path}')
    return path


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f'{where}: not a number {text!r}')


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference)


def read_activity(path, plain):
    # density in transitions per second and duty by pin, then the file's own loop that applies them
    activity = {}
    with open(need(path)) as stream:
        lines = stream.read().splitlines()
    end = next((index for index, line in enumerate(lines) if line.startswith('foreach ')), None)
    if end is None or lines[-1] != '}':
        fail(f'{path}: truncated, no closing loop')
    for line_number, line in enumerate(lines[:end], 1):
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f'{path}:{line_number}: unparsed line {line!r}')
        where = f'{path}:{line_number}'
        name = re.sub(r'\\(.)', r'\1', match.group(1))
        activity[name] = (number(match.group(2), where), number(match.group(3), where))
    with open(plain, 'w') as stream:
        for name, (density, duty) in activity.items():
            stream.write(f'{name} {density!r} {duty!r}\n')
    return activity


def read_power(folder):
    table = need(os.path.join(folder, 'instances.tsv'))
    power = {}
    with open(table) as stream:
        header = stream.readline().rstrip('\n').split('\t')
        if header != ['instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w']:
            fail(f'{table}: unexpected header')
        for line_number, line in enumerate(stream, 2):
            words = line.rstrip('\n').split('\t')
            if len(words) != 6:
                fail(f'{table}:{line_number}: unparsed line {line!r}')
            where = f'{table}:{line_number}'
            power[words[0]] = [number(word, where) for word in words[2:]]
    log = need(os.path.join(folder, 'clocks.log'))
    clock_cells = set()
    periods = {}
    with open(log) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != 'SCRIPT FINISHED':
        fail(f'{log}: truncated')
    for line_number, line in enumerate(lines[:-1], 1):
        words = line.split()
        if len(words) == 3 and words[:2] == ['GROUP', 'clock']:
            clock_cells.add(words[2])
        elif len(words) == 4 and words[0] == 'CLOCK':
            periods[words[1]] = (number(words[2], f'{log}:{line_number}'), int(number(words[3], f'{log}:{line_number}')))
        elif not (len(words) == 3 and words[:2] == ['GROUP', 'sequential']):
            fail(f'{log}:{line_number}: unparsed line {line!r}')
    return power, clock_cells, periods


def run_session(timing, env, log):
    command = shlex.split(timing) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_power.tcl')]
    with open(log, 'w') as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or 'CLOCK POWER DONE' not in text:
        tail = '\n'.join(line for line in text.splitlines()[-12:])
        fail(f'session failed ({status}), see {log}\n{tail}')


def read_session(path):
    cells, sinks, registers = {}, [], {}
    voltage = None
    with open(need(path)) as stream:
        lines = stream.read().splitlines()
    if not lines or lines[-1] != 'done':
        fail(f'{path}: truncated')
    for line_number, line in enumerate(lines[:-1], 1):
        words = line.split()
        where = f'{path}:{line_number}'
        if words[:1] == ['voltage'] and len(words) == 2:
            voltage = number(words[1], where)
        elif words[:1] == ['cell'] and len(words) == 10:
            clock, kind, name, _, driver, level, _ = words[1:8]
            pin_cap, wire_cap = (number(word, where) for word in words[8:])
            cells[name] = dict(name=name, clock=clock, kind=kind, driver=driver, level=int(level),
                               pin_cap=pin_cap, wire_cap=wire_cap)
        elif words[:1] == ['sink'] and len(words) == 7:
            sinks.append(dict(zip(('clock', 'kind', 'name', 'ref', 'pin', 'driver'), words[1:])))
        elif words[:1] == ['register'] and len(words) == 4:
            registers[words[1]] = [number(word, where) for word in words[2:]]
        else:
            fail(f'{where}: unparsed line {line!r}')
    if voltage is None:
        fail(f'{path}: no voltage')
    return voltage, cells, sinks, registers


def span(values):
    return '-'.join(str(value) for value in sorted({min(values), max(values)}))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', text)]


def table(write, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    write(rule + '\n')
    write('  '.join(f'{text:<{width}}' for text, width in zip(header, widths)).rstrip() + '\n')
    write(rule + '\n')
    for row in rows:
        write('  '.join(f'{text:<{width}}' if column == 0 else f'{text:>{width}}'
                        for column, (text, width) in enumerate(zip(row, widths))).rstrip() + '\n')
    write(rule + '\n\n')


def mw(watts):
    return f'{watts * 1e3:.4f}'


def measure_level(args, level, results, summary, gate_rows):
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)
    clocks = args.clocks[level].split()
    activity = read_activity(args.activity.format(level=level), os.path.join(work, 'activity.txt'))
    power, clock_cells, periods = read_power(args.power.format(level=level))

    env = dict(os.environ)
    env.update(CLOCKS=' '.join(clocks), DEF=need(os.path.join(results, '6_final.def')),
               SPEF=need(args.spef.format(level=level)), PORTS=need(os.path.join(args.power.format(level=level), 'ports.sdc')),
               ACTIVITY=os.path.join(work, 'activity.txt'), REPORT=os.path.join(work, 'session.rpt'),
               BLOCK_LEFS=' '.join(need(path) for path in args.lefs.get(level, '').split()),
               BLOCK_LIBS=' '.join(need(path) for path in args.libs.get(level, '').split()))
    run_session(args.timing, env, os.path.join(work, 'session.log'))
    voltage, cells, sinks, registers = read_session(env['REPORT'])

    # the tree against the power run's clock group, and every figure present
    names = set(cells)
    if names != clock_cells:
        extra = sorted(names - clock_cells)[:3] + sorted(clock_cells - names)[:3]
        fail(f'{level}: tree cells differ from the clock group of the power run: {extra}')
    for name in list(cells) + list(registers):
        if name not in power:
            fail(f'{level}: no power for {name} in instances.tsv')
    for clock in clocks:
        if clock not in periods:
            fail(f'{level}: no clock {clock} in clocks.log')
        if clock not in activity or not close(activity[clock][0], 2 / periods[clock][0]):
            fail(f'{level}: clock port {clock} has no activity at its period of {periods[clock][0] * 1e9:.3f} ns')
        sink_cells = {sink['name'] for sink in sinks if sink['clock'] == clock}
        if len(sink_cells) != periods[clock][1]:
            fail(f'{level}: {len(sink_cells)} cells clocked by {clock}, the power run counts {periods[clock][1]}')

    # cell power from the power run, its switching split by the output net's pin and wire capacitance
    for name, cell in cells.items():
        output = 'GCLK' if cell['kind'] == 'gate' else 'Y'
        key = f'{name}.{output}'
        if key not in activity:
            fail(f'{level}: no activity for {key}')
        density = activity[key][0]
        internal, switching, leakage, total = power[name]
        cell['internal'], cell['leakage'], cell['total'] = internal, leakage, total
        cell['pin'] = 0.5 * voltage ** 2 * density * cell['pin_cap']
        cell['wire'] = 0.5 * voltage ** 2 * density * cell['wire_cap']
        cell['own'] = internal + leakage + cell['pin']

    # register clock pins: internal power with every other pin of the register held still
    clock_part = {}
    for sink in sinks:
        if sink['kind'] != 'register':
            continue
        baseline, part = registers[sink['name']]
        if f'{sink["name"]}.CLK' not in activity:
            fail(f'{level}: no activity for {sink["name"]}.CLK')
        toggling = activity[f'{sink["name"]}.CLK'][0] > 0
        if part < -1e-12 or part > max(baseline, 0) * (1 + TOLERANCE) + 1e-12 or (toggling and part <= 0):
            fail(f'{level}: clock pin power {part} of {sink["name"]} out of range (internal {baseline})')
        clock_part[sink['name']] = part

    # the session must reproduce the power run before its second report is trusted
    session = sum(values[0] for values in registers.values())
    signoff = sum(power[name][0] for name in registers)
    if not close(session, signoff):
        fail(f'{level}: register internal power {session * 1e3:.4f} mW differs from the power run, {signoff * 1e3:.4f} mW')

    write_lines = []
    write = write_lines.append
    write(f'{level}\n{"=" * len(level)}\n\n')
    write(METHOD.format(voltage=voltage))

    level_total = 0.0
    for clock in clocks:
        tree = {name: cell for name, cell in cells.items() if cell['clock'] == clock}
        clocked = [sink for sink in sinks if sink['clock'] == clock]
        pins = [sink for sink in clocked if sink['kind'] == 'register']
        total = sum(cell['total'] for cell in tree.values()) + sum(clock_part[sink['name']] for sink in pins)

        # split by part, buffers by level
        rows = []
        gates = [cell for cell in tree.values() if cell['kind'] == 'gate']
        gate_levels = [cell['level'] for cell in gates]
        parts = []
        if gates:
            parts.append(('clock gates', gates))
        for tree_level in sorted({cell['level'] for cell in tree.values() if cell['kind'] != 'gate'}):
            parts.append((f'buffers, level {tree_level}', [cell for cell in tree.values()
                                                           if cell['kind'] != 'gate' and cell['level'] == tree_level]))
        parts_sum = 0.0
        for label, members in parts:
            internal = sum(cell['internal'] for cell in members)
            pin = sum(cell['pin'] for cell in members)
            leakage = sum(cell['leakage'] for cell in members)
            rows.append([label, len(members), mw(internal), mw(pin), mw(leakage), mw(internal + pin + leakage)])
            summary.append([level, clock, label, len(members), internal + pin + leakage])
            parts_sum += internal + pin + leakage
        register_power = sum(clock_part[sink['name']] for sink in pins)
        rows.append(['register clock pins', len(pins), mw(register_power), '-', '-', mw(register_power)])
        summary.append([level, clock, 'register clock pins', len(pins), register_power])
        wire = sum(cell['wire'] for cell in tree.values())
        rows.append(['wire', len(tree), '-', mw(wire), '-', mw(wire)])
        summary.append([level, clock, 'wire', len(tree), wire])
        parts_sum += register_power + wire
        rows.append(['total', '', '', '', '', mw(parts_sum)])
        summary.append([level, clock, 'total', len(tree), parts_sum])
        if not close(parts_sum, total):
            fail(f'{level} {clock}: parts sum to {parts_sum * 1e3:.4f} mW, clock network total {total * 1e3:.4f} mW')
        level_total += parts_sum
        switching = sum(power[name][1] for name in tree)
        computed = sum(cell['pin'] + cell['wire'] for cell in tree.values())

        write(f'{clock}\n{"-" * len(clock)}\n\n')
        macros = sum(1 for sink in clocked if sink['kind'] == 'macro')
        lanes = sum(1 for sink in clocked if sink['kind'] == 'lane')
        write(f'The tree has {len(tree)} cells and drives {len(pins)} register clock pins, {macros} memory clock pins '
              f'and {lanes} lane clock pins.')
        if gate_levels:
            write(f' Clock gates stand at level {span(gate_levels)}.')
        write(f' The clock network total from the power run is {total * 1e3:.4f} mW and the parts sum to '
              f'{parts_sum * 1e3:.4f} mW. The tree cells\' switching power there is {switching * 1e3:.4f} mW, '
              f'against {computed * 1e3:.4f} mW from capacitance and toggle rate.\n\n')
        table(write, ['part', 'cells', 'internal mW', 'pin load mW', 'leakage mW', 'total mW'], rows)

        # each clock gate of the RTL with its copies and the tree below it
        children = {}
        for name, cell in tree.items():
            children.setdefault(cell['driver'], []).append(name)
        below_sinks = {}
        for sink in pins:
            below_sinks.setdefault(sink['driver'], []).append(sink['name'])
        groups = {}
        for cell in sorted(gates, key=lambda cell: cell['level']):
            groups.setdefault(re.sub(r'_copy\d+$', '', cell['name']), []).append(cell['name'])
        rows = []
        gated_power = 0.0
        for base, instances in sorted(groups.items(), key=lambda item: natural(item[0])):
            enable = f'{base}.ENA'
            if enable not in activity:
                fail(f'{level}: no enable activity for clock gate {base} ({enable})')
            duty = activity[enable][1]
            for name in instances:
                if f'{name}.ENA' not in activity:
                    fail(f'{level}: no enable activity for clock gate copy {name}')
                if abs(activity[f'{name}.ENA'][1] - duty) > 1e-3:
                    fail(f'{level}: enable duty of {name} differs from that of {base}')
            buffers, nested, flops = [], [], []
            stack = list(instances)
            while stack:
                name = stack.pop()
                flops += below_sinks.get(name, [])
                for child in children.get(name, []):
                    if tree[child]['kind'] == 'gate':
                        nested.append(child)
                    else:
                        buffers.append(child)
                        stack.append(child)
            if nested:
                fail(f'{level}: clock gate {base} drives another clock gate {nested[0]}')
            gate_power = sum(tree[name]['own'] for name in instances)
            buffer_power = sum(tree[name]['own'] for name in buffers)
            pin_power = sum(clock_part[name] for name in flops)
            wire_power = sum(tree[name]['wire'] for name in instances + buffers)
            tree_power = gate_power + buffer_power + pin_power + wire_power
            gated_power += pin_power
            level_text = span([tree[name]['level'] for name in instances])
            rows.append([base, level_text, len(instances) - 1, len(buffers), len(flops), f'{duty:.4f}',
                         mw(gate_power), mw(buffer_power), mw(pin_power), mw(wire_power), mw(tree_power)])
            gate_rows.append([level, clock, base, level_text, len(instances) - 1, len(buffers), len(flops), duty,
                              gate_power, buffer_power, pin_power, wire_power, tree_power])
        if rows:
            gated = sum(row[4] for row in rows)
            ungated = register_power - gated_power
            write(f'The RTL has {len(rows)} clock gates, {len(gates)} cells with their copies, and {gated} of the '
                  f'{len(pins)} register clock pins are behind them. The other {len(pins) - gated} take '
                  f'{ungated * 1e3:.4f} mW at their clock pins.\n\n')
            table(write, ['gate', 'level', 'copies', 'buffers', 'registers', 'enable duty', 'gates mW', 'buffers mW',
                          'clock pins mW', 'wire mW', 'tree mW'], rows)

    with open(os.path.join(args.work, f'{level}.rst'), 'w') as stream:
        stream.write(''.join(write_lines))
    return level_total, len(cells), len(clock_part)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timing', required=True)
    parser.add_argument('--level', action='append', required=True, help='LEVEL=RESULTS')
    parser.add_argument('--clocks', action='append', required=True, help='LEVEL=CLOCKS')
    parser.add_argument('--lefs', action='append', default=[], help='LEVEL=LEFS')
    parser.add_argument('--libs', action='append', default=[], help='LEVEL=LIBS')
    parser.add_argument('--spef', required=True, help='with {level}')
    parser.add_argument('--power', required=True, help='with {level}')
    parser.add_argument('--activity', required=True, help='with {level}')
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    args.clocks = pairs(args.clocks, '--clocks')
    args.lefs = pairs(args.lefs, '--lefs')
    args.libs = pairs(args.libs, '--libs')
    levels = pairs(args.level, '--level')
    os.makedirs(args.work, exist_ok=True)

    summary, gate_rows, lines = [], [], []
    for level, results in levels.items():
        if level not in args.clocks:
            fail(f'no --clocks for {level}')
        total, cells, pins = measure_level(args, level, results, summary, gate_rows)
        parts = {}
        for row in summary:
            if row[0] == level and row[2] != 'total':
                key = 'buffers' if row[2].startswith('buffers') else row[2]
                parts[key] = parts.get(key, 0.0) + row[4]
        text = ', '.join(f'{key} {value * 1e3:.3f}' for key, value in parts.items())
        lines.append(f'clock power {level}: {total * 1e3:.3f} mW ({text}), {cells} tree cells, {pins} register clock pins')

    with open(os.path.join(args.work, 'summary.tsv'), 'w') as stream:
        stream.write('level\tclock\tpart\tcells\tpower_mw\n')
        for level, clock, part, count, watts in summary:
            stream.write(f'{level}\t{clock}\t{part}\t{count}\t{watts * 1e3:.6f}\n')
    with open(os.path.join(args.work, 'gates.tsv'), 'w') as stream:
        stream.write('level\tclock\tgate\ttree_level\tcopies\tbuffers\tregisters\tenable_duty\t'
                     'gates_mw\tbuffers_mw\tclock_pins_mw\twire_mw\ttree_mw\n')
        for row in gate_rows:
            stream.write('\t'.join(str(value) for value in row[:7]) + f'\t{row[7]:.6f}\t'
                         + '\t'.join(f'{value * 1e3:.6f}' for value in row[8:]) + '\n')
    for line in lines:
        print(line)


if __name__ == '__main__':
    main()
