import argparse
import sys

import numpy as np

import ccmodel as cc

KINDS = ('pq', 'hlg', 'bt1886')
DIRECTIONS = ('linearize', 'gamma')
STEEP_END = 1024


def measure(kind, direction, segments):
    table = cc.fit_curve(kind, direction, segments)
    xs = np.arange(0, cc.ONE + 1)
    error = np.abs(cc.evaluate_curve_array(table, xs) - cc.exact_curve(kind, direction, xs))
    signed = cc.evaluate_curve_array(table, np.arange(-32768, 32768))
    return {
        'worst': float(error.max()),
        'at': int(error.argmax()),
        'beyond': float(error[STEEP_END:].max()),
        'monotonic': bool(np.all(np.diff(signed) >= 0)),
    }


def main():
    parser = argparse.ArgumentParser(description='Worst error of the fitted segment curves against the exact curves.')
    parser.add_argument('--segments', type=int, nargs='+', default=[8, 16, 32],
                        help='segment counts (default: 8 16 32)')
    sizes = sorted(set(parser.parse_args().segments))
    rows = []
    for kind in KINDS:
        for direction in DIRECTIONS:
            for segments in sizes:
                result = measure(kind, direction, segments)
                codes = '%.2f' % (result['worst'] / 4) if direction == 'gamma' else ''
                rows.append((kind, direction, str(segments), '%.2f' % result['worst'], str(result['at']), codes,
                             '%.2f' % result['beyond'], 'yes' if result['monotonic'] else 'NO'))

    heading = ('curve', 'direction', 'segments', 'worst LSB', 'at input', 'worst codes',
               'worst LSB from %d' % STEEP_END, 'monotonic')
    widths = [max(len(row[k]) for row in rows + [heading]) for k in range(len(heading))]
    rule = ' '.join('=' * width for width in widths)
    print('Segment curve fits, inputs 0 to 16384 (1.0 = 16384 both sides)')
    print()
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(heading, widths)).rstrip())
    print(rule)
    for row in rows:
        print(' '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    failed = [row for row in rows if row[-1] != 'yes']
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
