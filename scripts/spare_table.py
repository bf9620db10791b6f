#!/usr/bin/env python3
import argparse
import re
import sys

SPARE = re.compile(r'^\s*- (spare_\d+_\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')


def main():
    parser = argparse.ArgumentParser(description='Name, master, place and orientation of every spare cell of a DEF.')
    parser.add_argument('def_file')
    parser.add_argument('--out', required=True)
    parser.add_argument('--note', help='comment written as the first line')
    args = parser.parse_args()

    rows = []
    with open(args.def_file) as stream:
        for line in stream:
            match = SPARE.match(line)
            if match:
                rows.append('\t'.join(match.groups()))
    if not rows:
        sys.exit(f'{args.def_file}: no spare cells')
    clusters = {row.split('_')[1] for row in rows}
    with open(args.out, 'w') as stream:
        if args.note:
            stream.write(f'# {args.note}\n')
        stream.write('# name\tmaster\tx\ty\torientation\n')
        stream.writelines(row + '\n' for row in rows)
    print(f'{args.out}: {len(rows)} spare cells in {len(clusters)} clusters')


if __name__ == '__main__':
    main()
