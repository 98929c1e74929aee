#!/usr/bin/env python3
"""Write the design file of a patched release: the block's design file with the patched copies."""
import argparse, json, os

ap = argparse.ArgumentParser()
ap.add_argument('--design', default='design.json')
ap.add_argument('--copies', required=True, help='folder that holds the patched rtl/ and tb/')
ap.add_argument('--runs', required=True, help='bench runs, one line of plusargs each')
ap.add_argument('--keep', action='append', default=[], help='bench runs of an earlier release that must all stay in')
ap.add_argument('--seconds', type=int, help='bench time of these runs, where it differs from the design file')
ap.add_argument('--out', required=True)
args = ap.parse_args()

design = json.load(open(args.design))
design['files'] = [os.path.join(args.copies, f) for f in design['files']]
design['bench']['files'] = [os.path.join(args.copies, f) for f in design['bench']['files']]
runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith('#')]


# A run's tests, each with its seed and the other plusargs: +test=a+b runs a, then b with the next seed.
def tests_of(run):
    options = dict(word[1:].split('=', 1) for word in run.split())
    names = options.pop('test', 'workload').split('+')
    seed = int(options.pop('seed', '1'))
    return [(name, seed + index, options) for index, name in enumerate(names)]


# The ECO may join runs of release 1.0 and add state to them, but each of them must still run with its
# own seed and plusargs, and the workload run stays first. The sign-off design check allows twelve runs.
released = design['bench']['plusargs']
if len(runs) > 12:
    raise SystemExit(f'the bench of the ECO has {len(runs)} runs, twelve at most')
if runs[0] != released[0]:
    raise SystemExit(f'the first bench run of the ECO must be {released[0]!r}')
run_tests = [test for run in runs for test in tests_of(run)]


def covered(name, seed, options):
    return any(name == other_name and seed == other_seed and options.items() <= other_options.items()
               for other_name, other_seed, other_options in run_tests)


for run in released:
    for name, seed, options in tests_of(run):
        if not covered(name, seed, options):
            raise SystemExit(f'release 1.0 run {run!r} is not in the bench runs of the ECO')
for path in args.keep:
    for run in [line.strip() for line in open(path) if line.strip() and not line.startswith('#')]:
        for name, seed, options in tests_of(run):
            if not covered(name, seed, options):
                raise SystemExit(f'run {run!r} of {path} ({name}, seed {seed}) is not in the bench runs')
design['bench']['plusargs'] = runs
if args.seconds is not None:
    design['bench']['seconds'] = args.seconds
with open(args.out, 'w') as f:
    json.dump(design, f, indent=2)
    f.write('\n')
