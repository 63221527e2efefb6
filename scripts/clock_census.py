import argparse
import os
import shlex
import statistics
import subprocess
import sys

import hold_chains

MODES = ['func', 'shift', 'mbist']
CORNERS = {'slow': 'SS', 'fast': 'FF'}
UNCONSTRAINED = 1e20


def fail(message):
    raise SystemExit(f'clock census: {message}')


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
    if text in ('INF', 'inf'):
        return float('inf')
    if text in ('-INF', '-inf'):
        return float('-inf')
    try:
        return float(text)
    except ValueError:
        fail(f'{where}: not a number {text!r}')


def run_session(timing, env, log):
    command = shlex.split(timing) + [os.path.join(os.path.dirname(os.path.abspath(__file__)), 'clock_census.tcl')]
    with open(log, 'w') as stream:
        status = subprocess.run(command, env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
    with open(log) as stream:
        text = stream.read()
    if status != 0 or 'CLOCK CENSUS DONE' not in text:
        tail = '\n'.join(line for line in text.splitlines()[-12:])
        fail(f'session failed ({status}), see {log}\n{tail}')


def read_report(path, clocks, corner):
    sections = {}
    current = None
    with open(need(path)) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith('census '):
        fail(f'{path}: no header line')
    for line_number, line in enumerate(lines[1:], 2):
        words = line.split()
        where = f'{path}:{line_number}'
        if not words:
            fail(f'{where}: empty line')
        if words[0] == 'section' and len(words) >= 2:
            current = ' '.join(words[1:])
            sections[current] = []
            continue
        if current is None:
            fail(f'{where}: line outside a section')
        expected = {'sink': 5, 'cell': 3, 'net': 3, 'end': 10}.get(words[0])
        if words[0] == 'path' and len(words) in (5, 8):
            values = [words[1], number(words[2], where), words[3]] + words[4:]
            if len(words) == 8:
                values[5:] = [number(words[6], where), number(words[7], where)]
            sections[current].append(values)
        elif expected and len(words) == expected:
            sections[current].append(words)
        else:
            fail(f'{where}: unparsed line {line!r}')
    wanted = [f'tree {clock}' for clock in clocks] + ['paths ' + ('hold' if corner == 'fast' else 'setup'), 'done']
    if corner == 'fast':
        wanted.append('ends')
    for section in wanted:
        if section not in sections:
            fail(f'{path}: no section {section}')
    return sections


def spread(values):
    if not values:
        return '-', '-', '-', '-'
    return len(values), min(values), sum(values) / len(values), max(values)


def tree_figures(section, path):
    sinks = {'register': [], 'macro': [], 'lane': []}
    depths = {'register': [], 'macro': [], 'lane': []}
    for _, kind, name, depth, arrival in (row for row in section if row[0] == 'sink'):
        value = number(arrival, path)
        if abs(value) > UNCONSTRAINED:
            fail(f'{path}: no clock arrival at {name}')
        sinks[kind].append(value)
        depths[kind].append(int(depth))
    kinds = {'buffer': 0, 'inverter': 0, 'gate': 0}
    cells = []
    for _, kind, name in (row for row in section if row[0] == 'cell'):
        kinds[kind] += 1
        cells.append(name)
    wire = sum(number(row[2], path) for row in section if row[0] == 'net')
    nets = sum(1 for row in section if row[0] == 'net')
    if not sinks['register']:
        fail(f'{path}: no register clock pin')
    return sinks, depths, kinds, cells, wire, nets


def read_power(folder):
    table = need(os.path.join(folder, 'instances.tsv'))
    groups = need(os.path.join(folder, 'clocks.log'))
    power = {}
    with open(table) as stream:
        header = stream.readline().split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1].strip() != 'total_w':
            fail(f'{table}: unexpected header')
        for line in stream:
            words = line.rstrip('\n').split('\t')
            if len(words) != len(header):
                fail(f'{table}: unparsed line {line!r}')
            power[words[0]] = float(words[-1])
    clock_cells = set()
    with open(groups) as stream:
        for line in stream:
            if line.startswith('GROUP clock '):
                clock_cells.add(line.split()[2])
    if not clock_cells:
        fail(f'{groups}: no clock group')
    missing = [name for name in clock_cells if name not in power]
    if missing:
        fail(f'{table}: no power for clock cell {missing[0]}')
    return power, sum(power[name] for name in clock_cells), len(clock_cells)


def chain_rule(row, where):
    # a pin misses hold without its chain when, for a rise or fall at the pin, the worst hold slack
    # minus the chain's delay (early arrival at the pin less that at the chain's first input) is negative
    slack_rise, slack_fall, end_rise, end_fall, root_rise, root_fall = (number(value, where) for value in row[4:10])
    worst = None
    delay = None
    for slack, end, root in ((slack_rise, end_rise, root_rise), (slack_fall, end_fall, root_fall)):
        if abs(slack) > UNCONSTRAINED or abs(end) > UNCONSTRAINED or abs(root) > UNCONSTRAINED:
            continue
        without = slack - (end - root)
        if worst is None or without < worst:
            worst, delay = without, end - root
    return worst, delay


def combination(modes):
    return '+'.join(mode for mode in MODES if mode in modes) or 'none'


def census_level(args, level, results, out):
    clocks = args.clocks[level].split()
    chains_path = os.path.join(args.work, level, 'chains.txt')
    os.makedirs(os.path.dirname(chains_path), exist_ok=True)
    netlist = need(os.path.join(results, '6_final.v'))
    ports, _, instances = hold_chains.read_netlist(netlist, level)
    holds, chains = hold_chains.find_chains(ports, instances)
    with open(chains_path, 'w') as stream:
        for index, (root, buffers, ends) in enumerate(chains):
            for kind, pin, depth in ends:
                stream.write(f'end {index} {kind} {depth} {len(buffers)} {root}/A {pin}\n')

    reports = {}
    for mode in MODES:
        sdc = need(args.sdc.format(level=level, mode=mode))
        for corner, tag in CORNERS.items():
            env = dict(os.environ)
            env.update(MODE=mode, CORNER=corner, SDC=sdc, CHAINS=chains_path, PATHS=str(args.paths), CLOCKS=' '.join(clocks),
                       DEF=need(os.path.join(results, '6_final.def')),
                       SPEF=need(args.spef.format(level=level, tag=tag)),
                       BLOCK_LEFS=' '.join(need(path) for path in args.lefs.get(level, '').split()),
                       BLOCK_LIBS=' '.join(need(path.format(corner=corner)) for path in args.libs.get(level, '').split()),
                       REPORT=os.path.join(args.work, level, f'{mode}.{corner}.rpt'))
            run_session(args.timing, env, os.path.join(args.work, level, f'{mode}.{corner}.log'))
            reports[(mode, corner)] = read_report(env['REPORT'], clocks, corner)
            print(f'clock census {level} {mode} {corner}: done')

    write = out.write
    write(f'\n== {level}\n\n')

    # hold buffers by the class of their chain's end pin
    write(f'hold buffers {len(holds)}, chains {len(chains)}, end pins {sum(len(ends) for _, _, ends in chains)}\n')
    fanout = [chain for chain in chains if len(chain[2]) > 1]
    mixed = [chain for chain in fanout if len({kind for kind, _, _ in chain[2]}) > 1]
    write(f'chains that fan out: {len(fanout)}, {len(mixed)} of them to pins of more than one class\n')
    mixtures = {}
    for _, _, chain_ends in mixed:
        key = '+'.join(kind for kind in hold_chains.CLASSES if kind in {end[0] for end in chain_ends})
        mixtures[key] = mixtures.get(key, 0) + 1
    for key, count in sorted(mixtures.items()):
        write(f'  {key}: {count}\n')
    by_class = {kind: [0, 0, 0] for kind in hold_chains.CLASSES}
    for root, buffers, ends in chains:
        kind = hold_chains.chain_class(ends)
        by_class[kind][0] += len(buffers)
        by_class[kind][1] += 1
    for _, _, ends in chains:
        for kind, _, _ in ends:
            by_class[kind][2] += 1
    write(f'\n{"class":<12} {"buffers":>8} {"chains":>7} {"end pins":>9}\n')
    for kind in hold_chains.CLASSES:
        write(f'{kind:<12} {by_class[kind][0]:>8} {by_class[kind][1]:>7} {by_class[kind][2]:>9}\n')

    # modes in which each end pin misses hold at FF without its chain
    ends = [(index, kind, pin) for index, (root, buffers, chain_ends) in enumerate(chains) for kind, pin, _ in chain_ends]
    misses = {}
    delays = {}
    unconstrained = {mode: 0 for mode in MODES}
    for mode in MODES:
        rows = reports[(mode, 'fast')]['ends']
        if len(rows) != len(ends):
            fail(f'{level} {mode} fast: {len(rows)} end pins timed of {len(ends)}')
        for (index, kind, pin), row in zip(ends, rows):
            if row[2] != pin or int(row[1]) != index:
                fail(f'{level} {mode} fast: end pin {row[2]} out of order, expected {pin}')
            without, delay = chain_rule(row, f'{level} {mode} fast {pin}')
            if without is None:
                unconstrained[mode] += 1
            if without is not None and without < 0:
                misses.setdefault((index, pin), set()).add(mode)
            if delay is not None:
                delays.setdefault((index, pin), delay)
    write('\nend pins and chains that miss hold at FF without the chain, by modes\n')
    write(f'{"modes":<18} {"end pins":>9} {"chains":>7} {"buffers":>8}   end pins by class\n')
    chain_modes = {}
    for (index, pin), modes in misses.items():
        chain_modes.setdefault(index, set()).update(modes)
    rows = {}
    for index, kind, pin in ends:
        row = rows.setdefault(combination(misses.get((index, pin), set())), [{}, 0, 0])
        row[0][kind] = row[0].get(kind, 0) + 1
    for index, (root, buffers, chain_ends) in enumerate(chains):
        row = rows.setdefault(combination(chain_modes.get(index, set())), [{}, 0, 0])
        row[1] += 1
        row[2] += len(buffers)
    for key in sorted(rows, key=lambda text: (text == 'none', text)):
        classes, count, buffers = rows[key]
        text = ', '.join(f'{kind} {members}' for kind, members in sorted(classes.items(), key=lambda item: -item[1]))
        write(f'{key:<18} {sum(classes.values()):>9} {count:>7} {buffers:>8}   {text}\n')
    for mode in MODES:
        pins = sum(1 for modes in misses.values() if mode in modes)
        write(f'mode {mode}: {pins} end pins, {sum(1 for modes in chain_modes.values() if mode in modes)} chains miss, '
              f'{unconstrained[mode]} end pins without a hold check\n')
    if delays:
        values = sorted(delays.values())
        write(f'chain delay at FF, ps: min {values[0]:.1f}, median {statistics.median(values):.1f}, max {values[-1]:.1f}\n')

    # clock trees from the functional mode's sessions
    power, group_power, group_cells = read_power(args.power.format(level=level))
    write('\nclock trees, late rising arrival in ps, func mode\n')
    write(f'{"clock":<11} {"corner":<6} {"sinks":<9} {"count":>6} {"min":>7} {"mean":>7} {"max":>7} {"skew":>6} {"levels":>7}\n')
    structure = {}
    for clock in clocks:
        for corner, tag in CORNERS.items():
            path = os.path.join(args.work, level, f'func.{corner}.rpt')
            sinks, depths, kinds, cells, wire, nets = tree_figures(reports[('func', corner)][f'tree {clock}'], path)
            structure[clock] = (depths, kinds, cells, wire, nets)
            for kind in ('register', 'macro', 'lane'):
                count, low, mean, high = spread(sinks[kind])
                if count == '-':
                    continue
                skew = f'{high - low:6.1f}' if kind == 'register' else f'{"-":>6}'
                levels = f'{min(depths[kind])}-{max(depths[kind])}'
                write(f'{clock:<11} {tag:<6} {kind:<9} {count:>6} {low:7.1f} {mean:7.1f} {high:7.1f} {skew} {levels:>7}\n')
    write(f'\n{"clock":<11} {"buffers":>8} {"inverters":>10} {"gates":>6} {"nets":>5} {"wire um":>9} {"power mW":>9}\n')
    for clock in clocks:
        depths, kinds, cells, wire, nets = structure[clock]
        missing = [name for name in cells if name.replace('\\', '') not in power]
        if missing:
            fail(f'{level}: no power for clock tree cell {missing[0]}')
        watts = sum(power[name.replace('\\', '')] for name in cells)
        write(f'{clock:<11} {kinds["buffer"]:>8} {kinds["inverter"]:>10} {kinds["gate"]:>6} '
              f'{nets:>5} {wire:9.1f} {watts * 1e3:9.3f}\n')
    write(f'clock group of the power run: {group_cells} cells, {group_power * 1e3:.3f} mW\n')

    # launch clock path shared with capture, over the launch clock arrival
    write(f'\nshared clock path of the worst {args.paths} paths: common delay over launch clock arrival\n')
    write(f'{"check":<6} {"corner":<6} {"mode":<6} {"paths":>6} {"unclocked":>10} {"no common":>10} {"min":>6} {"median":>7} {"max":>6}\n')
    for check, corner in (('hold', 'fast'), ('setup', 'slow')):
        for mode in MODES:
            rows = reports[(mode, corner)][f'paths {check}']
            clocked = [row for row in rows if len(row) == 7]
            if any(row[6] <= 0 for row in clocked):
                fail(f'{level} {mode} {corner}: a path without launch clock arrival')
            shares = [row[5] / row[6] for row in clocked]
            separate = sum(1 for row in clocked if row[4] == 'none')
            figures = f'{min(shares):6.3f} {statistics.median(shares):7.3f} {max(shares):6.3f}' if shares else f'{"-":>6} {"-":>7} {"-":>6}'
            write(f'{check:<6} {CORNERS[corner]:<6} {mode:<6} {len(rows):>6} {len(rows) - len(clocked):>10} {separate:>10} {figures}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timing', required=True)
    parser.add_argument('--level', action='append', required=True, help='LEVEL=RESULTS')
    parser.add_argument('--clocks', action='append', required=True, help='LEVEL=CLOCKS')
    parser.add_argument('--lefs', action='append', default=[], help='LEVEL=LEFS')
    parser.add_argument('--libs', action='append', default=[], help='LEVEL=LIBS with {corner}')
    parser.add_argument('--sdc', required=True, help='with {level} and {mode}')
    parser.add_argument('--spef', required=True, help='with {level} and {tag}')
    parser.add_argument('--power', required=True, help='with {level}')
    parser.add_argument('--paths', type=int, default=200)
    parser.add_argument('--work', required=True)
    args = parser.parse_args()
    args.clocks = pairs(args.clocks, '--clocks')
    args.lefs = pairs(args.lefs, '--lefs')
    args.libs = pairs(args.libs, '--libs')
    levels = pairs(args.level, '--level')
    os.makedirs(args.work, exist_ok=True)
    census = os.path.join(args.work, 'census.txt')
    with open(census + '.part', 'w') as out:
        for level, results in levels.items():
            if level not in args.clocks:
                fail(f'no --clocks for {level}')
            census_level(args, level, results, out)
    os.replace(census + '.part', census)
    with open(census) as stream:
        sys.stdout.write(stream.read())
    print('CLOCK CENSUS DONE')


if __name__ == '__main__':
    main()
