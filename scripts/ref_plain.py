#!/usr/bin/env python3
"""Writes each register of a word-level reference netlist whose asynchronous reset is tied inactive as a plain
register.

A word-level $adff whose ARST pin is held at the level opposite its ARST_POLARITY can never reset, so a $dff
with the same clock, clock polarity, width, data and output behaves the same in every state. The RTL gives such
a register where a synchronizer without a reset is an instance of lnk_sync with rst_n tied to 1 (the APB
request synchronizer), and synthesis writes it as a plain flop. The rewrite lets the proof of the synthesized
netlist against the reference pair the two as registers of one kind.

Every $adff of the input must be read, rewritten or kept as it is; any other form stops the script with an
error, so that nothing passes unread. A register whose reset is a net, or tied active, stays an $adff.

usage: ref_plain.py IN.v OUT.v
"""
import re
import sys

ANY_ADFF = re.compile(r"\\\$adff\b")
CELL = re.compile(
    r"\\\$adff\s+#\(\s*\.ARST_POLARITY\(1'h(?P<pol>[01])\),\s*\.ARST_VALUE\([^()]*\),\s*"
    r"\.CLK_POLARITY\((?P<clkpol>1'h[01])\),\s*\.WIDTH\((?P<width>[^()]*)\)\s*\)\s*(?P<name>\S+)\s*\(\s*"
    r"\.ARST\((?P<arst>[^()]*)\),\s*\.CLK\((?P<clk>[^()]*)\),\s*\.D\((?P<d>[^()]*)\),\s*\.Q\((?P<q>[^()]*)\)\s*\);")


def rewrite(text):
    """Returns the rewritten text, the registers rewritten and the $adff cells read."""
    rewritten = []
    read = 0

    def plain(match):
        nonlocal read
        read += 1
        inactive = "1'h0" if match['pol'] == '1' else "1'h1"
        if match['arst'].strip() != inactive:
            return match.group(0)
        rewritten.append(match['name'])
        return (f"\\$dff  #(\n    .CLK_POLARITY({match['clkpol']}),\n    .WIDTH({match['width']})\n"
                f"  ) {match['name']} (\n    .CLK({match['clk']}),\n    .D({match['d']}),\n    .Q({match['q']})\n  );")

    return CELL.sub(plain, text), rewritten, read


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    with open(sys.argv[1]) as handle:
        text = handle.read()
    total = len(ANY_ADFF.findall(text))
    out, rewritten, read = rewrite(text)
    if read != total:
        sys.exit(f'ref_plain: {total - read} of {total} $adff cells are in a form that this script does not read')
    with open(sys.argv[2], 'w') as handle:
        handle.write(out)
    print(f'ref_plain: {len(rewritten)} of {total} $adff cells have their reset tied inactive and are written as '
          f'$dff: {" ".join(rewritten) if rewritten else "none"}')


if __name__ == '__main__':
    main()
