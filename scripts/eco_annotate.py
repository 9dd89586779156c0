#!/usr/bin/env python3
"""Copy of the patched sources with the wires that eco/rectify.toml names kept
as nets, for the rectification of the functional ECO. Only this analysis
reads the copy; the patched sources themselves stay as the patch gives them."""
import argparse
import os
import re
import shutil
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('source', help='folder of the patched copy')
    parser.add_argument('--spec', required=True, help='rectification settings (eco/rectify.toml)')
    parser.add_argument('--out', required=True, help='folder of the annotated copy')
    arguments = parser.parse_args()

    with open(arguments.spec, 'rb') as stream:
        spec = tomllib.load(stream)
    if not spec.get('keep'):
        sys.exit(f'FAIL: {arguments.spec} names no wire to keep')

    shutil.rmtree(arguments.out, ignore_errors=True)
    shutil.copytree(os.path.join(arguments.source, 'rtl'), os.path.join(arguments.out, 'rtl'))
    count = 0
    for path, wires in spec['keep'].items():
        full = os.path.join(arguments.out, path)
        if not os.path.exists(full):
            sys.exit(f'FAIL: {path} is not in {arguments.source}')
        with open(full) as stream:
            text = stream.read()
        for wire in wires:
            # The declaration of the wire alone on its line, as the sources write them
            pattern = re.compile(r'^(\s*)(logic\b[^;,()]*?\b' + re.escape(wire) + r'\s*;)', re.M)
            text, found = pattern.subn(r'\1(* keep *) \2', text)
            if found != 1:
                sys.exit(f'FAIL: {found} declarations of {wire} in {path}, where one was expected')
            count += 1
        with open(full, 'w') as stream:
            stream.write(text)
    print(f'eco annotate: {count} wires kept in {arguments.out}')


if __name__ == '__main__':
    main()
