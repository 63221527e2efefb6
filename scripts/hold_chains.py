import argparse
import re
import sys

CLASSES = ['scan_input', 'data_input', 'scan_enable', 'macro_input', 'lane_input', 'output_port', 'other']
MACROS = ('fakeram7_64x256', 'fakeregfile_128x64', 'fakeram_256x64')
FLOP = re.compile(r'^(SDF|DFF)')
TOKEN = re.compile(r"\\\S+\s|[\w$.'\[\]]+|[(){},;:]|\S")


def fail(message):
    raise SystemExit(f'hold chains: {message}')


def plain(name):
    return name[1:].strip() if name.startswith('\\') else name


def tokens(text):
    text = re.sub(r'//[^\n]*|/\*.*?\*/', ' ', text, flags=re.S)
    return [token.strip() if not token.startswith('\\') else plain(token) for token in TOKEN.findall(text + ' ')]


def expand(words):
    # a connection: one net, one bit of a bus net, a constant or a concatenation, most significant first
    if words and words[0] == '{':
        if words[-1] != '}':
            fail(f'unclosed concatenation {" ".join(words)}')
        nets = []
        for word in words[1:-1]:
            if word != ',':
                nets.append(word)
        return nets
    if len(words) == 1:
        return words
    if not words:
        return []
    fail(f'unparsed connection {" ".join(words)}')


def read_netlist(path, top):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f'no netlist {path}: {error.strerror}')
    start = re.search(r'^module\s+%s\b' % re.escape(top), text, re.M)
    if not start:
        fail(f'{path} has no module {top}')
    body = text[text.index(';', start.end()) + 1:text.index('endmodule', start.end())]
    ports = {}
    buses = {}
    instances = []
    for statement in body.split(';'):
        words = tokens(statement)
        if not words:
            continue
        if words[0] in ('input', 'output', 'inout', 'wire'):
            width = re.match(r'\[(\d+):(\d+)\]', ''.join(words[1:6]))
            names = [word for word in words[1:] if word not in (',', '[', ']', ':') and not re.fullmatch(r'\[?\d+:?\d*\]?', word)]
            for name in names:
                bits = [name] if not width else [f'{name}[{bit}]' for bit in range(min(map(int, width.groups())), max(map(int, width.groups())) + 1)]
                if words[0] != 'wire':
                    for bit in bits:
                        ports[bit] = words[0]
                if width:
                    buses[name] = bits
            continue
        if words[0] == 'assign':
            fail(f'assign statements are not handled: {" ".join(words)}')
        if len(words) < 4 or words[2] != '(' or words[-1] != ')':
            fail(f'unparsed statement {" ".join(words)[:120]}')
        ref, name = words[0], words[1]
        connections = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ',':
                position += 1
                continue
            if not words[position].startswith('.') or words[position + 1] != '(':
                fail(f'{name}: unparsed pin list at {" ".join(words[position:position + 4])}')
            depth = 0
            end = position + 1
            while True:
                if words[end] == '(':
                    depth += 1
                elif words[end] == ')':
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            connections[words[position][1:]] = expand(words[position + 2:end])
            position = end + 1
        instances.append((ref, name, connections))
    return ports, buses, instances


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f'{pin}[{len(nets) - 1 - index}]', net) for index, net in enumerate(nets)]


def classify(ref, pin, is_hold):
    if is_hold:
        return 'hold'
    if ref == 'spmv_lane':
        return 'lane_input'
    if ref in MACROS:
        return 'macro_input'
    base = pin.split('[')[0]
    if base == 'SE':
        return 'scan_enable'
    if FLOP.match(ref) and base == 'SI':
        return 'scan_input'
    if FLOP.match(ref) and base == 'D':
        return 'data_input'
    return 'other'


def find_chains(ports, instances):
    holds = {}
    loads = {}
    drivers = {}
    for ref, name, connections in instances:
        hold = name.startswith('hold')
        if hold and (set(connections) != {'A', 'Y'} or len(connections['A']) != 1 or len(connections['Y']) != 1):
            fail(f'hold buffer {name} ({ref}) is not a one-input buffer with pins A and Y')
        for pin, nets in connections.items():
            for bit, net in pin_bits(pin, nets):
                if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if hold and pin == 'Y':
                    drivers[net] = name
                else:
                    loads.setdefault(net, []).append((ref, name, bit, hold))
        if hold:
            holds[name] = (ref, connections['A'][0], connections['Y'][0])
    if not holds:
        fail('no hold buffer in the netlist')

    roots = [name for name, (_, input_net, _) in holds.items() if input_net not in drivers]
    chains = []
    reached = set()
    for root in sorted(roots):
        buffers = []
        ends = []
        stack = [(root, 1)]
        while stack:
            name, depth = stack.pop()
            if name in reached:
                fail(f'hold buffer {name} is reached twice')
            reached.add(name)
            buffers.append(name)
            output = holds[name][2]
            found = loads.get(output, [])
            if ports.get(output) == 'output':
                ends.append(('output_port', output, depth))
            elif not found:
                fail(f'hold buffer {name} drives net {output}, which has no load')
            for ref, load, pin, hold in found:
                kind = classify(ref, pin, hold)
                if kind == 'hold':
                    if pin != 'A':
                        fail(f'hold buffer {load} is loaded on pin {pin}')
                    stack.append((load, depth + 1))
                else:
                    ends.append((kind, f'{load}/{pin}', depth))
        chains.append((root, buffers, ends))
    missed = sorted(set(holds) - reached)
    if missed:
        fail(f'{len(missed)} hold buffers in a loop, first {missed[0]}')
    return holds, chains


def chain_class(ends):
    # a chain that fans out to pins of several classes is counted once, in the first of CLASSES that it reaches
    kinds = {kind for kind, _, _ in ends}
    return next(kind for kind in CLASSES if kind in kinds)


def write_chains(args):
    ports, _, instances = read_netlist(args.netlist, args.top)
    holds, chains = find_chains(ports, instances)
    with open(args.out, 'w') as stream:
        for index, (root, buffers, ends) in enumerate(chains):
            for kind, pin, depth in ends:
                stream.write(f'end {index} {kind} {depth} {len(buffers)} {root}/A {pin}\n')
        stream.write(f'total {len(holds)} {len(chains)}\n')
    print(f'hold chains {args.top}: {len(holds)} buffers in {len(chains)} chains, '
          f'{sum(len(ends) for _, _, ends in chains)} end pins')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    write_chains(parser.parse_args())


if __name__ == '__main__':
    main()
