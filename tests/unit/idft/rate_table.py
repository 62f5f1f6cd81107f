"""Cycle table from the rate runs: for each lane count a back-to-back log and a
log of passes sent alone, given in pairs."""
import re
import sys

import idft_golden as golden


def intervals(path):
    found = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'RATE size (\d+) pass \d+ in \d+ out \d+ interval (\d+)', line)
            if match:
                found.setdefault(int(match.group(1)), []).append(int(match.group(2)))
    return {z: values[-1] for z, values in found.items()}


def alone(path):
    found = {}
    with open(path) as f:
        for line in f:
            match = re.match(r'ALONE size (\d+) load (\d+) wait (\d+) drain (\d+)', line)
            if match:
                found[int(match.group(1))] = tuple(int(g) for g in match.groups()[1:])
    return found


def main():
    paths = sys.argv[1:]
    lanes = [re.search(r'_(\d+)\.log$', p).group(1) for p in paths[0::2]]
    rates = [intervals(p) for p in paths[0::2]]
    phases = [alone(p) for p in paths[1::2]]
    print('size  M     ' + ''.join('  L=%s wait interval' % n for n in lanes))
    for z in range(34):
        total = golden.factors(z)[0]
        row = '%-5d %-5d ' % (z, total)
        for rate, phase in zip(rates, phases):
            wait = phase.get(z, (0, 0, 0))[1]
            row += '  %8d %8s' % (wait, rate.get(z, '-'))
        print(row)


if __name__ == '__main__':
    main()
