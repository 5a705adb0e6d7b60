#!/usr/bin/env python3
"""Runs one of the project's own checks and lets it miss only where signoff/pending lists its key."""
import subprocess
import sys
from pathlib import Path

PENDING = Path('signoff/pending')


def listed(key):
    if not PENDING.exists():
        return None
    for line in PENDING.read_text().splitlines():
        words = line.split(None, 1)
        if words and words[0] == key:
            return words[1] if len(words) > 1 else ''
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit('usage: open_item.py KEY COMMAND...')
    key = sys.argv[1]
    status = subprocess.call(sys.argv[2:])
    reason = listed(key)
    if status == 0 and reason is not None:
        print(f'FAIL  {key}: passes, but signoff/pending still lists it')
        return 1
    if status == 0:
        print(f'PASS  {key}')
        return 0
    if reason is None:
        print(f'FAIL  {key}: exit {status}, and signoff/pending does not list it')
        return 1
    print(f'OPEN  {key}: exit {status}, listed in signoff/pending: {reason}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
