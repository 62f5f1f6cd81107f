"""Golden IDFT against numpy, and the bank schedule against the golden IDFT."""
import random
import sys

import numpy as np

import idft_golden as golden
import idft_schedule as schedule

# rounding of every butterfly and twiddle output, summed over the stages
ERROR_BOUND = 3.0


def main():
    rng = random.Random(7)
    failures = 0
    for z in range(34):
        total = golden.factors(z)[0]
        x = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(total)]
        y = golden.idft(x, z)
        reference = np.fft.ifft(np.array([a + 1j * b for a, b in x])) * total
        reference = reference / 2 ** golden.total_shift(z)
        error = float(np.max(np.abs(np.array([a + 1j * b for a, b in y]) - reference)))
        lanes = 1 + z % 3
        banked, cycles = schedule.run(x, z, lanes, slot=z % 2)
        same = banked == y
        if error > ERROR_BOUND or not same:
            failures += 1
        print('size %2d M %4d error %.2f banked %s transform %d cycles at %d lanes'
              % (z, total, error, 'same' if same else 'DIFFERENT', cycles, lanes))
    print('%d passed, %d failed' % (34 - failures, failures))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
