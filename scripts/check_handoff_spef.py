"""Hand-off SPEF against sign-off's extraction of the same corner, line by line."""

import itertools
import sys


def lines(path):
    with open(path) as spef:
        divider = None
        for line in spef:
            if line.startswith('*DIVIDER'):
                divider = line.split()[1]
                continue
            if line.startswith('*DATE'):
                continue
            if divider is None and not line.startswith('*'):
                raise ValueError(f'{path} has no *DIVIDER line in its header')
            # A name holding the divider as a plain character escapes it
            yield line.replace('\\' + divider, divider) if divider else line


def main():
    ours, theirs = sys.argv[1], sys.argv[2]
    differences = 0
    count = 0
    for count, (mine, other) in enumerate(itertools.zip_longest(lines(ours), lines(theirs)), 1):
        if mine != other:
            differences += 1
            if differences <= 3:
                print(f'FAIL line {count}: {(mine or "end of file").strip()[:80]} | {(other or "end of file").strip()[:80]}')
    if count == 0:
        print(f'FAIL {ours} is empty')
        return 1
    if differences:
        print(f'FAIL {ours}: {differences} of {count} lines differ from {theirs}')
        return 1
    print(f'PASS {ours}: {count} lines as in {theirs}, date and divider aside')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f'FAIL {error}')
        sys.exit(1)
