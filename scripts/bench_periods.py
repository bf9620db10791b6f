import argparse
import json
import os
import re
import sys

AHB_RUN = 'run/test=ahb,seed=1,write_sweep'


# DESIGN FILE AND CONFIGURATION
# Every clock at core_clk's period (core_clk and the strobes) takes the new period, and the ahb
# run gets the write sweep if it lacks it.
def configure(args):
    with open(os.path.join('designs', args.design + '.json')) as source:
        design = json.load(source)
    core = design['clocks'][0]['period_ns']
    for clock in design['clocks']:
        if clock['period_ns'] == core:
            clock['period_ns'] = args.period
            clock['target_ns'] = args.period
    plusargs = design['bench']['plusargs']
    ahb = [i for i, entry in enumerate(plusargs) if '+test=ahb' in entry.split()]
    if len(ahb) != 1:
        sys.exit(f'designs/{args.design}.json: {len(ahb)} ahb runs, expected 1')
    if '+write_sweep' not in plusargs[ahb[0]].split():
        plusargs[ahb[0]] += ' +write_sweep'
    if args.define:
        design['bench']['defines'] = sorted(set(design['bench'].get('defines', []) + args.define))
    if args.test:
        design['bench']['plusargs'] = [entry for entry in plusargs if f'+test={args.test}' in entry.split()]
        if not design['bench']['plusargs']:
            sys.exit(f'designs/{args.design}.json: no {args.test} run')
    if args.rtl:
        for files in (design['files'], design['bench']['files']):
            for i, path in enumerate(files):
                other = os.path.join(args.rtl, os.path.basename(path))
                if path.startswith('rtl/') and os.path.isfile(other):
                    files[i] = other

    name = f'{args.name or args.design}_{args.period_text}'
    os.makedirs(args.out, exist_ok=True)
    design_path = os.path.join(args.out, name + '.json')
    with open(design_path, 'w') as target:
        json.dump(design, target, indent=2)
        target.write('\n')

    with open(os.path.join('signoff', args.design + '.toml')) as source:
        config = source.read()
    config, count = re.subn(r'^design = ".*"$', f'design = "{design_path}"', config, flags=re.M)
    if count != 1:
        sys.exit(f'signoff/{args.design}.toml: {count} design lines, expected 1')
    with open(os.path.join(args.out, name + '.toml'), 'w') as target:
        target.write(config)


# RUN RESULTS
def walltime(log):
    with open(log) as text:
        found = re.findall(r'walltime ([0-9.]+) s', text.read())
    return float(found[-1]) if found else None


def read_run(folder):
    run = {'name': os.path.basename(os.path.normpath(folder)), 'problems': []}
    path = os.path.join(folder, 'report.json')
    if not os.path.isfile(path):
        run['problems'].append(f'{path} is missing')
        return run
    with open(path) as source:
        checks = json.load(source).get('checks', {})
    for check in ('design', 'bench'):
        if check not in checks:
            run['problems'].append(f'no {check} check in {path}')
            return run
    run['design'] = checks['design']['status']
    run['items'] = {item['name']: item['status'] for item in checks['bench']['items'] if item['name'].startswith('run/')}
    if AHB_RUN not in run['items']:
        run['problems'].append(f'no {AHB_RUN} in {path}')
        return run

    log = os.path.join(folder, 'bench', AHB_RUN.replace('run/', 'run.', 1) + '.log')
    if not os.path.isfile(log):
        run['problems'].append(f'{log} is missing')
        return run
    with open(log) as text:
        lines = text.read().splitlines()
    run['mismatches'] = [line for line in lines if line.startswith('MISMATCH') and 'write sweep' in line]
    run['no_start'] = [line for line in run['mismatches'] if 'finds no start' in line]
    run['reported'] = any(line.startswith('write sweep unit') for line in lines)
    grids = [re.match(r'write sweep ran on (\d+) slot grids?, (\d+) counters crossed again', line) for line in lines]
    grids = [found for found in grids if found]
    run['grids'] = grids[0].group(1) if grids else '-'
    run['recrossed'] = grids[0].group(2) if grids else '-'

    times = [walltime(os.path.join(folder, 'bench', 'run.' + item[4:] + '.log')) for item in run['items']]
    run['ahb_seconds'] = walltime(log)
    run['all_seconds'] = None if None in times else sum(times)
    return run


# RULES
# A passing run passes every check and bench run. In a run that must fail in the sweep, only the
# ahb run fails, and it fails on counter words or requests that the sweep checked, not on a start
# that it could not find.
def judge(run, sweep_fails):
    problems = list(run['problems'])
    if problems:
        return problems
    if run['design'] != 'pass':
        problems.append(f'design {run["design"]}')
    others = [name for name, status in run['items'].items() if name != AHB_RUN and status != 'pass']
    if others:
        problems.append('failed ' + ', '.join(others))
    if not run['reported']:
        problems.append('the write sweep printed no results')
    if run['no_start']:
        problems.append(f'{len(run["no_start"])} cases found no start')
    if sweep_fails:
        if run['items'][AHB_RUN] == 'pass':
            problems.append('the ahb run passed')
        if len(run['mismatches']) == len(run['no_start']):
            problems.append('no write sweep MISMATCH line')
    else:
        if run['items'][AHB_RUN] != 'pass' or run['mismatches']:
            problems.append(f'the ahb run gave {run["items"][AHB_RUN]} with {len(run["mismatches"])} MISMATCH lines')
    return problems


def seconds(value):
    return '-' if value is None else f'{value:.1f}'


def summary(args):
    rows = []
    failed = 0
    for folder, sweep_fails in [(folder, False) for folder in args.passes] + [(folder, True) for folder in args.sweep_fails]:
        run = read_run(folder)
        problems = judge(run, sweep_fails)
        failed += bool(problems)
        items = run.get('items', {})
        rows.append([run['name'], 'sweep fails' if sweep_fails else 'passes',
                     f'{sum(status == "pass" for status in items.values())} of {len(items)}',
                     str(len(run.get('mismatches', []))), run.get('grids', '-'), run.get('recrossed', '-'),
                     seconds(run.get('ahb_seconds')), seconds(run.get('all_seconds')),
                     '; '.join(problems) if problems else 'as expected'])

    heading = ['run', 'expected', 'runs passed', 'sweep MISMATCH', 'slot grids', 'crossed again', 'ahb run s', 'all runs s',
               'result']
    widths = [max(len(row[i]) for row in rows + [heading]) for i in range(len(heading))]
    lines = ['  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [heading] + rows]
    lines.append(f'PERIODS {"FAIL" if failed else "PASS"}: {len(rows) - failed} of {len(rows)} runs as expected')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    if args.out:
        with open(args.out, 'w') as target:
            target.write(text)
    return 1 if failed else 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest='command', required=True)
making = commands.add_parser('configure', help='design file and configuration of a release at another period')
making.add_argument('design', help='name in designs/ and signoff/')
making.add_argument('period_text', metavar='period', help='core_clk period in ns')
making.add_argument('--out', required=True)
making.add_argument('--rtl', help='folder whose files replace those of the same name in rtl/')
making.add_argument('--name', help='name of the run, in place of the design name')
making.add_argument('--define', action='append', default=[], help='macro defined for the bench')
making.add_argument('--test', help='keep only the runs of this test')
judging = commands.add_parser('summary', help='judge the runs')
judging.add_argument('--passes', nargs='*', default=[], help='run folders that must pass')
judging.add_argument('--sweep-fails', nargs='*', default=[], help='run folders that must fail in the write sweep')
judging.add_argument('--out')
args = parser.parse_args()

if args.command == 'configure':
    args.period = float(args.period_text)
    configure(args)
else:
    if not args.passes and not args.sweep_fails:
        sys.exit('no runs to judge')
    sys.exit(summary(args))
