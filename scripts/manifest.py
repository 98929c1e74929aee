#!/usr/bin/env python3
"""Write the hand-off folder's manifest: every file with its size and SHA-256, and where it came from."""

import argparse
import datetime
import hashlib
import pathlib
import subprocess
import sys

NOTES = """\
Notes
-----

- The GDS holds every standard cell's layout. The SRAMs (fakeram) have no layout in the PDK, so they
  stay empty cells of their own name, to be replaced by the memories' real layouts.
- The LEF blocks M1 to M7 over the whole outline. Its VDD and VSS pins are the M8 and M9 straps of the
  supply mesh, and M8 and M9 carry nothing else.
- The timing models were written without driving cells on the ports. Their clock to output arcs carry no
  on-chip variation, so the top must apply its own derates to them (5% here), while their setup and hold
  arcs already hold it.
- The PDK has one set of extraction rules, so the SS and FF SPEF files are the same.
- The SDC of each mode names objects as the final netlist does. Its port delays count from a register clock
  pin inside the block, at the mean clock arrival of the domain.
- The reset inputs (core_rst_n, apb_rst_n, rx_rst_n0 to rx_rst_n3) are bounded in the SDC by a 500 ps
  maximum delay that ignores clock latency. The models time them against the clock at the block's port
  instead, so the top must keep that bound on its own part of the path.
"""


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def routed_database(flow_dir, name):
    """The routed database's checksum, as the final stage recorded it."""
    summary = flow_dir / "final.sum"
    if not summary.is_file():
        sys.exit(f"manifest: {summary} is missing, so the run cannot be named")
    for line in summary.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].endswith("/" + name):
            return fields[0]
    sys.exit(f"manifest: {summary} names no {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--flow-dir", required=True, type=pathlib.Path)
    parser.add_argument("--tools", required=True)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    parser.add_argument("--database", default="eco.odb", help="the routed database named in final.sum")
    options = parser.parse_args()

    files = sorted(path for path in options.folder.rglob("*")
                   if path.is_file() and path != options.output and "work" not in path.relative_to(options.folder).parts)
    if not files:
        sys.exit(f"manifest: nothing to list in {options.folder}")

    rows = [(str(path.relative_to(options.folder)), path.stat().st_size, sha256(path)) for path in files]
    name_width = max(len("File"), *(len(row[0]) for row in rows))
    size_width = max(len("Bytes"), *(len(str(row[1])) for row in rows))
    rule = f"{'=' * name_width} {'=' * size_width} {'=' * 64}"

    lines = [
        "Hand-off manifest",
        "=================",
        "",
        f"- Commit: {git('rev-parse', 'HEAD')} ({git('describe', '--always', '--dirty', '--abbrev=12')})",
        f"- Run: make handoff on the flow folder {options.flow_dir}, whose routed database {options.database} has the MD5 "
        f"{routed_database(options.flow_dir, options.database)}",
        f"- Tools: {options.tools}",
        f"- Written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
        "",
        rule,
        f"{'File':<{name_width}} {'Bytes':>{size_width}} {'SHA-256':<64}",
        rule,
    ]
    lines += [f"{name:<{name_width}} {size:>{size_width}} {digest}" for name, size, digest in rows]
    lines += [rule, "", NOTES]
    options.output.write_text("\n".join(lines))
    print(f"manifest: {len(rows)} files listed in {options.output}")


if __name__ == "__main__":
    main()
