#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

# A file given as an argument stands in for the design file of its name, to try a patched copy. A release
# with units of its own names its design file in XCHECK_DESIGN.
python3 - "$out/files.f" "${XCHECK_DESIGN:-design.json}" "$@" <<'PY'
import json, pathlib, sys
listing, design, replacements = sys.argv[1], sys.argv[2], [pathlib.Path(name).resolve() for name in sys.argv[3:]]
by_name = {path.name: path for path in replacements}
files = json.loads(pathlib.Path(design).read_text())["files"]
unused = set(by_name) - {pathlib.Path(name).name for name in files}
if unused:
    sys.exit(f"no design file is named {', '.join(sorted(unused))}")
sources = [str(by_name.get(pathlib.Path(name).name, name)) for name in files]
sources += sorted(str(path) for path in pathlib.Path("models").glob("*.v"))
sources.append("scripts/xcheck/lnk_port_xcheck_tb.sv")
pathlib.Path(listing).write_text("\n".join(sources) + "\n")
PY
[ $? -eq 0 ] || exit 2

make --no-print-directory -f tools/xcheck.mk XCHECK_OUT="$out" xcheck
status=$?
grep -E "unknown control output|never completed|ID read|XCHECK" "$out/sim.log" | head -20
if [ $status -ne 0 ] || ! grep -q "XCHECK PASS" "$out/sim.log"; then
    echo "xcheck failed, see $out/sim.log"
    exit 1
fi
echo "xcheck passed"
