#!/usr/bin/env python3
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description='Writes the design description of the patched copy, with every '
                                     'path inside the copy, for the sign-off of the functional ECO.')
    parser.add_argument('source', help='folder of the patched copy, relative to the project root')
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.source, 'design.json')) as stream:
        design = json.load(stream)

    def inside(path):
        full = os.path.join(arguments.source, path)
        if not os.path.exists(full):
            sys.exit(f'FAIL: {full} does not exist')
        return full

    design['files'] = [inside(path) for path in design['files']]
    design['inc'] = [inside(path) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [inside(path) for path in bench['files']]
    bench['inc'] = [inside(path) for path in bench['inc']]
    bench['data'] = [inside(path) for path in bench['data']]
    cases = os.path.join(arguments.source, 'tests', 'cases')
    bench['plusargs'] = [f'{entry} +cases={cases}' for entry in bench['plusargs']]
    design['spec'] = inside(design['spec'])
    design['model'] = inside(design['model'])
    design['flow']['sdc'] = list(design['flow']['sdc'])

    with open(arguments.out, 'w') as stream:
        json.dump(design, stream, indent=2)
        stream.write('\n')


if __name__ == '__main__':
    main()
