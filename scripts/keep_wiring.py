import argparse
import sys

# NETS
# Each net's text in a DEF's NETS section, from its '- name' line to the line that ends in ';'.
def read_nets(path):
    head, nets, order, tail = [], {}, [], []
    part = head
    name = None
    with open(path) as source:
        for line in source:
            if part is head:
                head.append(line)
                if line.startswith('NETS '):
                    part = nets
                continue
            if part is tail:
                tail.append(line)
                continue
            if line.startswith('END NETS'):
                if name is not None:
                    sys.exit(f'{path}: net {name} does not end before END NETS')
                tail.append(line)
                part = tail
                continue
            stripped = line.strip()
            if name is None:
                if not stripped.startswith('- '):
                    sys.exit(f'{path}: unparsed line in NETS: {line.rstrip()}')
                name = stripped.split()[1]
                if name in nets:
                    sys.exit(f'{path}: net {name} twice')
                nets[name] = []
                order.append(name)
            nets[name].append(line)
            if stripped.endswith(';'):
                name = None
    if part is not tail:
        sys.exit(f'{path}: no complete NETS section')
    return head, nets, order, tail


def connections(lines):
    text = ''.join(lines)
    return text.split('+ ROUTED')[0].split('+ USE')[0]


parser = argparse.ArgumentParser()
parser.add_argument('start')
parser.add_argument('routed')
parser.add_argument('changed')
parser.add_argument('--markers', nargs='*', default=[])
parser.add_argument('--out', required=True)
parser.add_argument('--kept', required=True)
args = parser.parse_args()

_, start_nets, _, _ = read_nets(args.start)
head, routed_nets, order, tail = read_nets(args.routed)
with open(args.changed) as source:
    changed = set(source.read().split())
if not changed:
    sys.exit(f'{args.changed}: no nets')

# MARKERS
# A net beside a marker of an earlier round keeps the wiring that the router gave it.
beside = set()
for path in args.markers:
    with open(path) as source:
        for line in source:
            if line.strip().startswith('srcs:'):
                beside.update(item[4:] for item in line.split() if item.startswith('net:'))
changed |= beside
missing = sorted(changed - set(routed_nets))
if missing:
    sys.exit(f'changed nets missing from the routed design: {" ".join(missing[:5])}')

# WIRING
# A net off the change list keeps its pins, so it takes back the wiring that it had at the start.
kept = 0
for name in order:
    if name in changed:
        continue
    if name not in start_nets:
        sys.exit(f'net {name} is new but not on the change list')
    if connections(start_nets[name]) != connections(routed_nets[name]):
        sys.exit(f'net {name} changed its pins but is not on the change list')
    if start_nets[name] != routed_nets[name]:
        routed_nets[name] = start_nets[name]
        kept += 1

with open(args.out, 'w') as out:
    out.writelines(head)
    for name in order:
        out.writelines(routed_nets[name])
    out.writelines(tail)
with open(args.kept, 'w') as out:
    out.write('\n'.join(sorted(changed)) + '\n')
print(f'wiring: {len(changed)} nets as routed ({len(beside)} beside earlier markers), '
      f'{kept} others given back their wiring from the start')
