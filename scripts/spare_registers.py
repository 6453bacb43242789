#!/usr/bin/env python3
"""Copy of a netlist with each used spare flop named after the register that it builds.

The equivalence checker pairs registers by name, and a spare keeps its own name in the layout.
The patch file's FUNCTION column names the register; the synthesis of the same RTL gives the
full instance name that the checker expects.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('patch')
    parser.add_argument('registers', help='register table of the synthesis of the same RTL')
    parser.add_argument('output')
    args = parser.parse_args()

    synthesized = {}
    for line in open(args.registers):
        if line.startswith('#'):
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) >= 3 and fields[1] == 'kept':
            synthesized[fields[0]] = fields[2]

    renames = {}
    for number, line in enumerate(open(args.patch), 1):
        fields = line.split()
        if not fields or fields[0] != 'use' or fields[3] != 'SDFHx1':
            continue
        register = fields[4]
        if register not in synthesized:
            sys.exit(f'{args.patch}:{number}: no synthesised register {register}')
        renames[fields[2]] = synthesized[register]
    if not renames:
        sys.exit(f'{args.patch}: no spare flop is used')

    text = open(args.netlist).read()
    for spare, register in renames.items():
        pattern = re.compile(r'(\n\s*SDFHx1_ASAP7_75t_R\s+)' + re.escape(spare) + r'(\s*\()')
        text, count = pattern.subn(lambda m: m.group(1) + '\\' + register + ' ' + m.group(2).lstrip(), text)
        if count != 1:
            sys.exit(f'{args.netlist}: {spare} found {count} times')
    open(args.output, 'w').write(text)
    print(f'{len(renames)} spare flops named after their registers')


if __name__ == '__main__':
    main()
