#!/usr/bin/env python3
"""Table of the setup slack of listed paths stage by stage, with each
stage's gap to detailed routing.

stage_gap.py --routed route place=place.tsv cts=cts.tsv ... route=route.tsv

Each file is the output of scripts/stage_slack.tcl for one stage, over the
same list of paths. Prints a reStructuredText table: one row a path (its
endpoint), the mean of the paths, each stage's own worst slack, and the
mean and standard deviation of (stage slack - routed slack) over the paths.
A file that lacks a path, or a path that a file does not list, is an error.
"""
import argparse
import statistics
import sys


def read(path):
    rows, worst = {}, None
    with open(path) as f:
        for line in f:
            parts = line.rstrip('\n').split('\t')
            if len(parts) != 4:
                sys.exit(f'stage_gap: {path}: unparsed line {line!r}')
            end, start, slack, _ = parts
            if end == 'worst':
                worst = float(slack)
            else:
                rows[(end, start)] = float(slack)
    if worst is None:
        sys.exit(f'stage_gap: {path}: no worst slack line')
    return rows, worst


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('--routed', required=True)
    ap.add_argument('stages', nargs='+', help='NAME=FILE')
    args = ap.parse_args()
    names, data = [], {}
    for item in args.stages:
        name, _, path = item.partition('=')
        names.append(name)
        data[name] = read(path)
    if args.routed not in data:
        sys.exit('stage_gap: the routed stage is not listed')
    keys = list(data[names[0]][0])
    for name in names:
        if set(data[name][0]) != set(keys):
            sys.exit(f'stage_gap: {name} lists other paths')
    label = lambda key: '``%s``' % key[0].replace('$_DFF_P_/D', '').replace('$_DFFE_PP_/D', '')
    width = max(len(label(k)) for k in keys + [('stage gap to routed, sd',)])
    cols = [max(8, len(n)) for n in names]
    rule = ' '.join(['=' * width] + ['=' * c for c in cols])
    out = [rule, ' '.join(['Endpoint'.ljust(width)] + [n.ljust(c) for n, c in zip(names, cols)]), rule]
    for key in keys:
        out.append(' '.join([label(key).ljust(width)] +
                            [('%.1f' % data[n][0][key]).ljust(c) for n, c in zip(names, cols)]))
    def row(title, values):
        out.append(' '.join([title.ljust(width)] + [v.ljust(c) for v, c in zip(values, cols)]))
    row('mean', ['%.1f' % statistics.mean(data[n][0].values()) for n in names])
    row("stage's own worst slack", ['%.1f' % data[n][1] for n in names])
    routed = data[args.routed][0]
    gaps = {n: [data[n][0][k] - routed[k] for k in keys] for n in names}
    row('gap to routed, mean', ['%+.1f' % statistics.mean(gaps[n]) for n in names])
    row('gap to routed, sd', ['%.1f' % statistics.pstdev(gaps[n]) for n in names])
    out.append(rule)
    print('\n'.join(out))


if __name__ == '__main__':
    main()
