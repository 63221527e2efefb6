import argparse
import hashlib
import json
import os
import re
import shutil
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def recorded_inputs(run_dir):
    report = os.path.join(run_dir, 'report.json')
    if not os.path.isfile(report):
        raise SystemExit(f'handoff: {report} is missing: the level has no whole sign-off run')
    with open(report) as stream:
        data = json.load(stream)
    inputs = data.get('inputs')
    if not isinstance(inputs, dict) or not inputs:
        raise SystemExit(f'handoff: {report} has no inputs section')
    summary = f'run {run_dir}: {data.get("name")} verdict {data.get("verdict")}, {len(inputs)} inputs recorded'
    print('handoff: ' + summary)
    return summary, {os.path.realpath(path): digest for path, digest in inputs.items()}


def check_files(args):
    runs = []
    summaries = []
    for run in args.run:
        summary, inputs = recorded_inputs(run)
        runs.append((run, inputs))
        summaries.append(summary)
    pairs = []
    for entry in args.files:
        name, sep, source = entry.partition('=')
        if not sep or not name or not source:
            raise SystemExit(f'handoff: {entry}: expected NAME=SOURCE')
        pairs.append((name, source))
    names = {name for name, _ in pairs}
    for name in args.require:
        if name not in names:
            raise SystemExit(f'handoff: {name} is required but not handed off')
    failed = 0
    manifest = []
    for name, source in pairs:
        if not os.path.isfile(source):
            print(f'handoff: {name}: source {source} is missing')
            failed += 1
            continue
        target = source
        if args.out:
            os.makedirs(args.out, exist_ok=True)
            target = os.path.join(args.out, name)
            shutil.copyfile(source, target)
        digest = sha256(target)
        key = os.path.realpath(source)
        recorded = [(run, inputs[key]) for run, inputs in runs if key in inputs]
        if not recorded and name in args.require:
            print(f'handoff: {name}: {source} is not among the inputs of {", ".join(args.run)}')
            failed += 1
        for run, expected in recorded:
            if expected != digest:
                print(f'handoff: {name}: sha256 {digest} differs from {expected}, which {run} recorded for {source}')
                failed += 1
        state = 'as recorded by ' + ', '.join(run for run, _ in recorded) if recorded else 'not recorded by a run'
        shown = os.path.relpath(os.path.abspath(source))
        manifest.append(f'{digest}  {name}  {source if shown.startswith("..") else shown}  {state}')
    for line in manifest:
        print('handoff: ' + line)
    if failed:
        if args.out:
            for name, _ in pairs:
                if os.path.isfile(os.path.join(args.out, name)):
                    os.remove(os.path.join(args.out, name))
        raise SystemExit(f'HANDOFF FAIL: {failed} files missing or unlike the runs\' inputs')
    if args.out:
        with open(os.path.join(args.out, 'MANIFEST'), 'w') as stream:
            stream.write(''.join(line + '\n' for line in summaries + manifest))
    print(f'HANDOFF PASS: {len(pairs)} files' + (f' copied to {args.out}' if args.out else ' checked'))


def check_views(args):
    failed = 0
    for path in args.views_sdc:
        if not os.path.isfile(path):
            print(f'handoff: {path} is missing')
            failed += 1
            continue
        with open(path) as stream:
            drivers = [line for line in stream if re.match(r'\s*set_driving_cell\b', line)]
        if drivers:
            print(f'handoff: {path} has {len(drivers)} set_driving_cell lines')
            failed += 1
    for entry in args.views_log:
        corner, _, path = entry.partition('=')
        if not os.path.isfile(path):
            print(f'handoff: {path} is missing')
            failed += 1
            continue
        with open(path) as stream:
            text = stream.read()
        loaded = set(re.findall(r'^read_liberty -corner (\S+) ', text, re.M))
        if loaded != {corner}:
            print(f'handoff: {path}: corners loaded {sorted(loaded)}, expected only {corner}')
            failed += 1
        elif re.search(r'^\[ERROR|^Error', text, re.M):
            print(f'handoff: {path}: the session reported an error')
            failed += 1
        else:
            print(f'handoff: {path}: one corner loaded, {corner}')
    if failed:
        raise SystemExit(f'HANDOFF FAIL: {failed} timing view sessions not as required')
    print(f'HANDOFF PASS: {len(args.views_log)} timing view sessions with one corner each, '
          f'{len(args.views_sdc)} view constraints without set_driving_cell')


def main():
    parser = argparse.ArgumentParser(description='check and copy a level\'s handoff against the inputs that its '
                                     'whole sign-off runs recorded, or check how its timing views were written')
    parser.add_argument('--run', action='append', default=[], help='sign-off run folder with report.json')
    parser.add_argument('--out', help='handoff folder of the level; without it the files are only checked')
    parser.add_argument('--require', action='append', default=[], help='a name whose source a run must have recorded')
    parser.add_argument('--views-log', action='append', default=[], help='CORNER=LOG of one timing view session')
    parser.add_argument('--views-sdc', action='append', default=[], help='constraints the views were written from')
    parser.add_argument('files', nargs='*', help='NAME=SOURCE')
    args = parser.parse_args()
    if args.views_log or args.views_sdc:
        check_views(args)
    if args.files or args.run:
        if not args.run:
            raise SystemExit('handoff: no run given')
        check_files(args)


if __name__ == '__main__':
    sys.exit(main())
