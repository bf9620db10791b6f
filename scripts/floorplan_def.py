#!/usr/bin/env python3
import argparse
import re
import sys


def entries(lines):
    entry = []
    for line in lines:
        entry.append(line)
        if line.rstrip().endswith(';'):
            yield entry
            entry = []
    if entry:
        raise ValueError('unterminated entry: ' + entry[0].strip())


def main():
    parser = argparse.ArgumentParser(description='Outline, rows, tracks, pins and macro places of a DEF, without cells or nets.')
    parser.add_argument('def_file')
    parser.add_argument('--macros', required=True, help='regular expression of the macro masters to keep')
    parser.add_argument('--out', required=True)
    parser.add_argument('--note', help='comment written as the first line')
    args = parser.parse_args()
    macro = re.compile(args.macros)

    with open(args.def_file) as stream:
        lines = stream.readlines()
    out = [f'# {args.note}\n'] if args.note else []
    section = None
    body = []
    kept = 0
    pins = 0
    for line in lines:
        words = line.split()
        if section is None:
            if words[:1] == ['COMPONENTS']:
                section = 'COMPONENTS'
                body = []
            elif words[:1] in (['NETS'], ['SPECIALNETS']):
                section = words[0]
            else:
                out.append(line)
                if words[:1] == ['PINS']:
                    pins = int(words[1])
            continue
        if words[:2] == ['END', section]:
            if section == 'COMPONENTS':
                chosen = [entry for entry in entries(body) if macro.fullmatch(entry[0].split()[2])]
                kept = len(chosen)
                out.append(f'COMPONENTS {kept} ;\n')
                out.extend(line for entry in chosen for line in entry)
                out.append('END COMPONENTS\n')
            section = None
            continue
        if section == 'COMPONENTS':
            body.append(line)

    if section is not None:
        sys.exit(f'{args.def_file}: section {section} has no end')
    if pins == 0:
        sys.exit(f'{args.def_file}: no pins')
    with open(args.out, 'w') as stream:
        stream.writelines(out)
    print(f'{args.out}: {pins} pins, {kept} macros')


if __name__ == '__main__':
    main()
