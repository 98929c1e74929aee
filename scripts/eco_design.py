#!/usr/bin/env python3
"""Write the design file of the busy-limit ECO: the block's design file with the patched copies."""
import argparse, json, os

ap = argparse.ArgumentParser()
ap.add_argument('--design', default='design.json')
ap.add_argument('--copies', required=True, help='folder that holds the patched rtl/ and tb/')
ap.add_argument('--runs', required=True, help='bench runs, one line of plusargs each')
ap.add_argument('--out', required=True)
args = ap.parse_args()

design = json.load(open(args.design))
design['files'] = [os.path.join(args.copies, f) for f in design['files']]
design['bench']['files'] = [os.path.join(args.copies, f) for f in design['bench']['files']]
runs = [line.strip() for line in open(args.runs) if line.strip() and not line.startswith('#')]
if runs[:len(design['bench']['plusargs'])] != design['bench']['plusargs']:
    raise SystemExit('the bench runs of the ECO must begin with the runs of release 1.0')
design['bench']['plusargs'] = runs
with open(args.out, 'w') as f:
    json.dump(design, f, indent=2)
    f.write('\n')
